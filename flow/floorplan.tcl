proc um_to_dbu { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc dbu_to_um { value } {
  return [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

# SRAM edges go 0.8 um above a multiple of 6.9 um, an offset at which this
# macro is known to route on sky130hd (2.5 and 3.6 um overflow). The macro is
# 99 steps tall, so both edges land on that phase.
proc sram_row_above { y } {
  return [expr { ceil(($y - 0.8) / 6.9) * 6.9 + 0.8 }]
}

proc sram_row_below { y } {
  return [expr { floor(($y - 0.8) / 6.9) * 6.9 + 0.8 }]
}

proc edge_of { inst box } {
  set outline [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distance [dict create \
    W [expr { $x - [$outline xMin] }] \
    E [expr { [$outline xMax] - $x }] \
    S [expr { $y - [$outline yMin] }] \
    N [expr { [$outline yMax] - $y }]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

# Try each turned orientation and keep the one that puts the write port
# (din0) and the write control (csb0) on the requested edges.
proc turn_sram { inst x y write_edge control_edge } {
  foreach orient { R90 R270 MXR90 MYR90 } {
    $inst setOrient $orient
    $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
    set write [edge_of $inst [[$inst findITerm din0\[0\]] getBBox]]
    set control [edge_of $inst [[$inst findITerm csb0] getBBox]]
    if { $write eq $write_edge && $control eq $control_edge } {
      $inst setPlacementStatus LOCKED
      return $orient
    }
  }
  error "no orientation of [$inst getName] puts din0 $write_edge and csb0 $control_edge"
}

proc place_edge_pins { ports layer size x y dx dy } {
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size $size -force_to_die_boundary
    set x [expr { $x + $dx }]
    set y [expr { $y + $dy }]
  }
}

proc bus_bits { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [dbu_to_um [$core xMin]]
set core_lly [dbu_to_um [$core yMin]]
set core_urx [dbu_to_um [$core xMax]]
set core_ury [dbu_to_um [$core yMax]]
set die [$block getDieArea]
set die_urx [dbu_to_um [$die xMax]]

# SRAMS
set sram_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend sram_names [$inst getName]
  }
}
set sram_names [lsort -dictionary $sram_names]
if { [llength $sram_names] != 8 } {
  error "expected 8 SRAMs, found [llength $sram_names]"
}
set master [[$block findInst [lindex $sram_names 0]] getMaster]
set sram_width [dbu_to_um [$master getHeight]]
set sram_height [dbu_to_um [$master getWidth]]

# COLUMNS
# The east edge channel takes what the core width leaves, so the narrow
# outline differs from the base only there.
set edge_channel 20.0
set read_channel 60.0
set spine_width 648.0
set x_outer_west [expr { $core_llx + $edge_channel }]
set x_inner_west [expr { $x_outer_west + $sram_width + $read_channel }]
set spine_llx [expr { $x_inner_west + $sram_width }]
set spine_urx [expr { $spine_llx + $spine_width }]
set x_inner_east $spine_urx
set x_outer_east [expr { $x_inner_east + $sram_width + $read_channel }]
set east_channel [expr { $core_urx - $x_outer_east - $sram_width }]
if { $east_channel < $edge_channel } {
  error "core width leaves an east channel of $east_channel um, below $edge_channel um"
}

# ROWS OF SRAMS
set south_channel 65.0
set north_channel 65.0
set y_south [sram_row_above [expr { $core_lly + $south_channel }]]
set y_north [sram_row_below [expr { $core_ury - $north_channel - $sram_height }]]
set middle_channel [expr { $y_north - $y_south - $sram_height }]
if { $middle_channel < 60.0 } {
  error "core height leaves $middle_channel um between SRAM rows, below 60 um"
}

# SRAM PLACEMENT
# Inner macros face their write edge to the spine, and every macro faces its
# read edge to the channel that an inner column shares with its outer column.
# The write control end faces the outer horizontal channel of its row.
set slots [list \
  $x_outer_west $y_south W S \
  $x_inner_west $y_south E S \
  $x_inner_east $y_south W S \
  $x_outer_east $y_south E S \
  $x_outer_west $y_north W N \
  $x_inner_west $y_north E N \
  $x_inner_east $y_north W N \
  $x_outer_east $y_north E N]
foreach name $sram_names { x y write_edge control_edge } $slots {
  set orient [turn_sram [$block findInst $name] $x $y $write_edge $control_edge]
  puts [format "SRAM %s at (%.2f, %.2f) %s" $name $x $y $orient]
}

# PINS
# South pins spread over the spine less its halos, and west and east pins
# sit in the row-free channels that lead to the spine.
set halo 10.0
set spine_west [expr { $spine_llx + $halo }]
set spine_east [expr { $spine_urx - $halo }]
set y_south_top [expr { $y_south + $sram_height }]
set y_north_top [expr { $y_north + $sram_height }]
set met2_pin { 0.28 1.0 }
set met3_pin { 1.0 0.3 }
set met2_pitch 0.46
set met3_pitch 0.68

set south_ports [concat \
  [bus_bits stripe_tdata*] stripe_tvalid stripe_tlast stripe_tready \
  [bus_bits beat_tdata*] beat_tvalid beat_tlast beat_tready]
set pitch [expr { floor(($spine_east - $spine_west) / [llength $south_ports] / $met2_pitch) * $met2_pitch }]
set x [expr { ($spine_west + $spine_east - $pitch * ([llength $south_ports] - 1)) / 2 }]
place_edge_pins $south_ports met2 $met2_pin $x 0 $pitch 0

set pitch [expr { 2 * $met3_pitch }]
set west_groups [list \
  [expr { ($core_lly + $y_south) / 2 }] \
    [concat reg_ack [bus_bits reg_rdata*] line_trig] \
  [expr { ($y_south_top + $y_north) / 2 }] \
    [concat core_clk reg_clk rst_n reg_rst_n scan_en [bus_bits scan_in*] [bus_bits scan_out*] \
      reg_req reg_we [bus_bits reg_addr*]] \
  [expr { ($y_north_top + $core_ury) / 2 }] \
    [bus_bits reg_wdata*]]
foreach { centre ports } $west_groups {
  set y [expr { $centre - $pitch * ([llength $ports] - 1) / 2 }]
  place_edge_pins $ports met3 $met3_pin 0 $y 0 $pitch
}

set east_ports [concat pt_line_start [bus_bits pt_fault*]]
set y [expr { ($core_lly + $y_south) / 2 - $pitch * ([llength $east_ports] - 1) / 2 }]
place_edge_pins $east_ports met3 $met3_pin $die_urx $y 0 $pitch
