proc um_to_dbu { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc dbu_to_um { value } {
  return [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

proc snap { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

# The top edge of each SRAM goes 0.8 um above a multiple of 6.9 um, an offset
# at which this macro is known to route on sky130hd (2.5 and 3.6 um overflow).
proc sram_bottom_at_least { y height } {
  set top [expr { ceil(($y + $height - 0.8) / 6.9) * 6.9 + 0.8 }]
  return [expr { $top - $height }]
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
set sram_width [dbu_to_um [$master getWidth]]
set sram_height [dbu_to_um [$master getHeight]]

# COLUMNS
# Both column channels are sized for the narrow outline. The east edge
# channel takes the rest of the core width, so the base differs from the
# narrow outline only there.
set edge_channel 40.0
set column_channel 172.0
set x_west [snap [expr { $core_llx + $edge_channel }] 0.46]
set x_centre [snap [expr { $x_west + $sram_width + $column_channel }] 0.46]
set x_east [snap [expr { $x_centre + $sram_width + $column_channel }] 0.46]
set east_channel [expr { $core_urx - $x_east - $sram_width }]
if { $east_channel < $edge_channel } {
  error "core width leaves an east edge channel of $east_channel um, below $edge_channel um"
}

# ROWS OF SRAMS
set south_channel 45.0
set lower_channel 105.0
set upper_channel 105.0
set north_channel 40.0
set y_south [sram_bottom_at_least [expr { $core_lly + $south_channel }] $sram_height]
set y_middle [sram_bottom_at_least [expr { $y_south + $sram_height + $lower_channel }] $sram_height]
set y_north [sram_bottom_at_least [expr { $y_middle + $sram_height + $upper_channel }] $sram_height]
set north_left [expr { $core_ury - $y_north - $sram_height }]
if { $north_left < $north_channel } {
  error "core height leaves a north channel of $north_left um, below $north_channel um"
}

# SRAM PLACEMENT
# In its own frame the macro has its write port (din0) on the bottom edge,
# its read data (dout1) on the top edge, the port 0 control on the left edge
# and the port 1 address on the right edge. The south row reads upward and
# the middle row downward, so five read edges share the channel beside the
# logic. The north row writes downward into the channel that the middle
# row writes upward into. West and east columns face their port 0 control
# to the die edge. Group g goes to position g of this list.
set positions [list \
  $x_west $y_south R0 \
  $x_east $y_south MY \
  $x_west $y_middle MX \
  $x_centre $y_middle MX \
  $x_east $y_middle R180 \
  $x_west $y_north R0 \
  $x_centre $y_north R0 \
  $x_east $y_north MY]
foreach name $sram_names { x y orient } $positions {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "SRAM %s at (%.2f, %.2f) %s" $name [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] $orient]
}

# PINS
# South pins spread under the logic region between the west and east
# columns. West pins come in at the heights of the channels that lead to the
# logic, and the east pins at the height of the lower channel, which both
# outlines keep.
set halo 10.0
set logic_west [expr { $x_west + $sram_width + $halo }]
set logic_east [expr { $x_east - $halo }]
set met2_pin { 0.28 1.0 }
set met3_pin { 1.0 0.3 }
set met2_pitch 0.46
set met3_pitch 0.68

set south_ports [concat \
  [bus_bits stripe_tdata*] stripe_tvalid stripe_tlast stripe_tready \
  [bus_bits beat_tdata*] beat_tvalid beat_tlast beat_tready]
set pitch [expr { floor(($logic_east - $logic_west) / [llength $south_ports] / $met2_pitch) * $met2_pitch }]
set x [expr { ($logic_west + $logic_east - $pitch * ([llength $south_ports] - 1)) / 2 }]
place_edge_pins $south_ports met2 $met2_pin [snap $x $met2_pitch] 0 $pitch 0

set pitch [expr { 2 * $met3_pitch }]
set south_centre [expr { ($core_lly + $y_south) / 2 }]
set lower_centre [expr { ($y_south + $sram_height + $y_middle) / 2 }]
set west_groups [list \
  $south_centre [bus_bits reg_wdata*] \
  $lower_centre [concat core_clk reg_clk rst_n reg_rst_n line_trig scan_en \
    [bus_bits scan_in*] [bus_bits scan_out*] reg_req reg_we [bus_bits reg_addr*] \
    reg_ack [bus_bits reg_rdata*]]]
foreach { centre ports } $west_groups {
  set y [expr { $centre - $pitch * ([llength $ports] - 1) / 2 }]
  place_edge_pins $ports met3 $met3_pin 0 [snap $y $met3_pitch] 0 $pitch
}

set east_ports [concat pt_line_start [bus_bits pt_fault*]]
set y [expr { $lower_centre - $pitch * ([llength $east_ports] - 1) / 2 }]
place_edge_pins $east_ports met3 $met3_pin $die_urx [snap $y $met3_pitch] 0 $pitch
