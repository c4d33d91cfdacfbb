source [file join [file dirname [info script]] scan_chains.tcl]

proc give_up { message } {
  puts "CHECK FAIL floorplan: $message"
  exit 1
}

proc verdict { group passed text } {
  global failed_groups
  puts [format "%-12s %-4s %s" $group [expr { $passed ? "ok" : "FAIL" }] $text]
  if { !$passed && $group ni $failed_groups } {
    lappend failed_groups $group
  }
}

proc note { group text } {
  puts [format "%-12s %-4s %s" $group "" $text]
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

proc area_um2 { box } {
  return [expr { [um [expr { [$box xMax] - [$box xMin] }]] * [um [expr { [$box yMax] - [$box yMin] }]] }]
}

proc overlaps { box x0 y0 x1 y1 } {
  return [expr { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 }]
}

proc gap_um { a b } {
  set dx [expr { max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) }]
  set dy [expr { max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) }]
  return [um [expr { max($dx, $dy) }]]
}

proc setting { file pattern } {
  if { ![file readable $file] } {
    give_up "$file not found"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if { ![regexp -line $pattern $text -> value] } {
    give_up "no line matching '$pattern' in $file"
  }
  return $value
}

proc macro_edge { inst pattern } {
  set outline [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if { ![string match $pattern [[$iterm getMTerm] getName]] } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set distance [dict create W [expr { $x - [$outline xMin] }] E [expr { [$outline xMax] - $x }] \
      S [expr { $y - [$outline yMin] }] N [expr { [$outline yMax] - $y }]]
    lappend edges [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  }
  return [join [lsort -unique $edges] ""]
}

proc bits { name width } {
  set names {}
  for { set index 0 } { $index < $width } { incr index } {
    lappend names "$name\[$index\]"
  }
  return $names
}

proc row_area { block } {
  set area 0.0
  foreach row [$block getRows] {
    set area [expr { $area + [area_um2 [$row getBBox]] }]
  }
  return $area
}

# Macros are the block masters with signal pins, which leaves out the kit's
# decap_12 filler that its LEF also calls a block.
proc macros_of { block } {
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "BLOCK" } {
      continue
    }
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } {
        lappend macros $inst
        break
      }
    }
  }
  return $macros
}

# Returns the standard-cell area, the placeable area and the area of every
# instance, in um2.
proc areas { block } {
  set macros [macros_of $block]
  set cells 0.0
  set everything 0.0
  foreach inst [$block getInsts] {
    set area [area_um2 [$inst getBBox]]
    set everything [expr { $everything + $area }]
    set master [$inst getMaster]
    set filler [expr { [$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap|lpflow_decapkapwr)_} [$master getName]] }]
    if { $inst ni $macros && !$filler } {
      set cells [expr { $cells + $area }]
    }
  }

  # Union of the macros and hard blockages inside the core, by slabs in x
  set core [$block getCoreArea]
  set boxes {}
  foreach inst $macros {
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend boxes [$blockage getBBox]
    }
  }
  set clipped {}
  set edges [list [$core xMin] [$core xMax]]
  foreach box $boxes {
    set x0 [expr { max([$box xMin], [$core xMin]) }]
    set x1 [expr { min([$box xMax], [$core xMax]) }]
    set y0 [expr { max([$box yMin], [$core yMin]) }]
    set y1 [expr { min([$box yMax], [$core yMax]) }]
    if { $x1 > $x0 && $y1 > $y0 } {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend edges $x0 $x1
    }
  }
  set edges [lsort -integer -unique $edges]
  set blocked 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if { $x0 <= $left && $x1 >= $right } {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr { max($y0, $top) }]
      if { $y1 > $y0 } {
        incr covered [expr { $y1 - $y0 }]
        set top $y1
      }
    }
    set blocked [expr { $blocked + [um [expr { $right - $left }]] * [um $covered] }]
  }
  set placeable [expr { [area_um2 $core] - $blocked }]
  return [list $cells $placeable $everything]
}

# INPUTS
foreach variable { FLOORPLAN_ODB PLACED_ODB } {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    give_up "$variable does not name a database"
  }
}
set flow_config [expr { [info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk" }]
set channels_tcl [expr { [info exists ::env(CHANNELS_TCL)] ? $::env(CHANNELS_TCL) : "flow/channels.tcl" }]
set halo [setting $channels_tcl {^set halo ([0-9.]+)}]
set max_layer [setting $flow_config {^export MAX_ROUTING_LAYER *\??= *(\S+)}]

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failed_groups {}
puts "floorplan    $::env(FLOORPLAN_ODB)"
puts "placed       $::env(PLACED_ODB)"

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr { double([$die dx]) / [$die dy] }]
set rectangle [[$block getDieAreaPolygon] isRect]
verdict outline [expr { $rectangle && $ratio >= 1.5 && $ratio <= 1.7 }] [format \
  "die %.2f x %.2f um, width over height %.3f, %s" [um [$die dx]] [um [$die dy]] $ratio \
  [expr { $rectangle ? "a rectangle" : "not a rectangle" }]]
note outline [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]

# UTILIZATION
# The placeable area is the row area, which is the core less the macros,
# their halos and the hard channels, cut to whole sites. The target binds at
# the floorplan. Placement repair adds buffers, so the placed figure is
# reported only.
lassign [areas $floorplan] cells placeable everything
set row_cover [row_area $floorplan]
set utilization [expr { 100.0 * $cells / $row_cover }]
verdict utilization [expr { $utilization >= 41.5 && $utilization <= 42.5 }] [format \
  "%.2f %% at the floorplan (%.0f um2 of cells over %.0f um2 of rows), target 41.5 to 42.5 %%" \
  $utilization $cells $row_cover]
note utilization [format "%.2f %% over the core less macros and hard blockages (%.0f um2), not judged" \
  [expr { 100.0 * $cells / $placeable }] $placeable]
note utilization [format "ORFS utilization %.1f %% at the floorplan (every instance over the core)" \
  [expr { 100.0 * $everything / [area_um2 [$floorplan getCoreArea]] }]]
lassign [areas $block] cells placeable everything
note utilization [format "%.2f %% placed (%.0f um2 of cells), not judged" \
  [expr { 100.0 * $cells / [row_area $block] }] $cells]
note utilization [format "ORFS utilization %.1f %% placed" [expr { 100.0 * $everything / [area_um2 $core] }]]

# KEEP-OUTS
set macros [macros_of $block]
set halo_dbu [expr { round($halo * [$tech getDbUnitsPerMicron]) }]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs halo [$inst getName] [expr { [$box xMin] - $halo_dbu }] [expr { [$box yMin] - $halo_dbu }] \
    [expr { [$box xMax] + $halo_dbu }] [expr { [$box yMax] + $halo_dbu }]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] } {
    lappend keep_outs channel "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set intruders [dict create halo {} channel {}]
foreach inst [$block getInsts] {
  if { $inst in $macros || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" } {
    continue
  }
  set box [$inst getBBox]
  foreach { kind owner x0 y0 x1 y1 } $keep_outs {
    if { [overlaps $box $x0 $y0 $x1 $y1] } {
      dict lappend intruders $kind "[$inst getName] ([[$inst getMaster] getName]) [expr { $owner ne "" ? "near $owner" : "" }]"
      break
    }
  }
}
set rows_inside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach { kind owner x0 y0 x1 y1 } $keep_outs {
    if { [overlaps $box $x0 $y0 $x1 $y1] } {
      incr rows_inside
      break
    }
  }
}
set in_halos [llength [dict get $intruders halo]]
set in_channels [llength [dict get $intruders channel]]
verdict keep-outs [expr { $in_halos == 0 && $in_channels == 0 && $rows_inside == 0 }] \
  "$in_halos cells within $halo um of a macro, $in_channels cells and $rows_inside rows in halos or hard channels"
foreach name [lrange [concat [dict get $intruders halo] [dict get $intruders channel]] 0 9] {
  note keep-outs $name
}

# MACROS
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set masters [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]]
verdict macros [expr { [llength $macros] == 8 && $masters eq $sram }] \
  "[llength $macros] macros of [join $masters {, }]"
set columns [lsort -integer -unique [lmap inst $macros { [$inst getBBox] xMin }]]
set rows [lsort -integer -unique [lmap inst $macros { [$inst getBBox] yMin }]]
set arranged [expr { [llength $columns] == 4 && [llength $rows] == 2 }]
verdict macros $arranged "[llength $columns] columns and [llength $rows] rows, planned 4 and 2"

# Inner macros face din0 to the spine and dout1 to the channel shared with
# their outer column. Outer macros face din0 to the die edge. The write
# control end faces the outer horizontal channel of the macro's row.
set roles { "outer west" W E "inner west" E W "inner east" W E "outer east" E W }
foreach name [lsort -dictionary [lmap inst $macros { $inst getName }]] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set problems {}
  if { [$inst getOrient] ni { R90 R270 MXR90 MYR90 } } {
    lappend problems "not turned"
  }
  if { [$inst getPlacementStatus] ne "LOCKED" } {
    lappend problems [string tolower [$inst getPlacementStatus]]
  }
  set core_gap [um [expr { min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax], \
    [$box yMin] - [$core yMin], [$core yMax] - [$box yMax]) }]]
  set macro_gap inf
  foreach other $macros {
    if { $other ne $inst } {
      set macro_gap [expr { min($macro_gap, [gap_um $box [$other getBBox]]) }]
    }
  }
  if { $core_gap < $halo } {
    lappend problems "closer than $halo um to the core edge"
  }
  if { $macro_gap < $halo } {
    lappend problems "closer than $halo um to another macro"
  }
  set write [macro_edge $inst din0*]
  set read [macro_edge $inst dout1*]
  set control [macro_edge $inst csb0]
  set role "unplanned place"
  if { $arranged } {
    lassign [lrange $roles [expr { 3 * [lsearch $columns [$box xMin]] }] end] role want_write want_read
    set want_control [expr { [lsearch $rows [$box yMin]] == 0 ? "S" : "N" }]
    if { $write ne $want_write } {
      lappend problems "din0 faces $write, planned $want_write"
    }
    if { $read ne $want_read } {
      lappend problems "dout1 faces $read, planned $want_read"
    }
    if { $control ne $want_control } {
      lappend problems "csb0 faces $control, planned $want_control"
    }
  }
  verdict macros [expr { [llength $problems] == 0 }] [format "%-28s %-5s %-10s din0 %s dout1 %s csb0 %s, gaps %.1f um to the core, %.1f um to a macro%s" \
    [$inst getName] [$inst getOrient] $role $write $read $control $core_gap $macro_gap \
    [expr { [llength $problems] ? ": [join $problems {, }]" : "" }]]
}

# PINS
set south [concat [bits stripe_tdata 32] stripe_tvalid stripe_tlast stripe_tready \
  [bits beat_tdata 64] beat_tvalid beat_tlast beat_tready]
set west [concat core_clk reg_clk rst_n reg_rst_n line_trig scan_en [bits scan_in 8] [bits scan_out 8] \
  reg_req reg_we [bits reg_addr 12] [bits reg_wdata 32] reg_ack [bits reg_rdata 32]]
set east [concat pt_line_start [bits pt_fault 5]]
set planned [dict create S $south W $west E $east N {}]
set layers [dict create S met2 W met3 E met3 N none]
set found [dict create S {} W {} E {} N {}]
set pin_problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] in { NONE UNPLACED } } {
      continue
    }
    foreach box [$bpin getBoxes] {
      set placed 1
      if { [$box yMin] == [$die yMin] } {
        set side S
        set position [expr { [$box xMin] + [$box xMax] }]
      } elseif { [$box yMax] == [$die yMax] } {
        set side N
        set position [expr { [$box xMin] + [$box xMax] }]
      } elseif { [$box xMin] == [$die xMin] } {
        set side W
        set position [expr { [$box yMin] + [$box yMax] }]
      } elseif { [$box xMax] == [$die xMax] } {
        set side E
        set position [expr { [$box yMin] + [$box yMax] }]
      } else {
        lappend pin_problems "$name is not on the die edge"
        continue
      }
      dict lappend found $side [list $name $position]
      set layer [[$box getTechLayer] getName]
      if { $name ni [dict get $planned $side] } {
        lappend pin_problems "$name is on the $side edge"
      } elseif { $layer ne [dict get $layers $side] } {
        lappend pin_problems "$name is on $layer, planned [dict get $layers $side]"
      }
    }
  }
  if { !$placed } {
    lappend pin_problems "$name is not placed"
  }
}
foreach side { S W E } {
  set names [lmap pin [dict get $found $side] { lindex $pin 0 }]
  foreach name [dict get $planned $side] {
    if { $name ni $names } {
      lappend pin_problems "$name is missing from the $side edge"
    }
  }
}
set order [lmap pin [lsort -integer -index 1 [dict get $found S]] { lindex $pin 0 }]
if { $order ne $south } {
  set index 0
  while { $index < [llength $south] && [lindex $order $index] eq [lindex $south $index] } {
    incr index
  }
  lappend pin_problems "south pin $index from the west is [lindex $order $index], planned [lindex $south $index]"
}
verdict pins [expr { [llength $pin_problems] == 0 }] [format "%d south, %d west, %d east, %d north" \
  [llength [dict get $found S]] [llength [dict get $found W]] [llength [dict get $found E]] [llength [dict get $found N]]]
foreach problem [lrange $pin_problems 0 9] {
  note pins $problem
}

# SCAN FLOPS
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] eq "BLOCK" || [string match *dlclkp* $name] } {
    continue
  }
  if { [$master isSequential] || [regexp {__(s?e?df|dl[xr])} $name] } {
    lappend flops $inst
    if { ![regexp {__s(e)?df} $name] } {
      lappend plain "[$inst getName] ($name)"
    }
  }
}
verdict scan [expr { [llength $plain] == 0 && [llength $flops] > 0 }] \
  "[expr { [llength $flops] - [llength $plain] }] of [llength $flops] flops are scan flops"
foreach name [lrange $plain 0 9] {
  note scan $name
}

# CHAINS
set chains_judged 0
set scan_inputs [scan_ports $block in]
set stitched 0
foreach flop $flops {
  set scan_data [$flop findITerm SCD]
  if { $scan_data ne "NULL" && [$scan_data getNet] ne "NULL" } {
    set stitched 1
    break
  }
}
if { !$stitched } {
  note chains "no scan data input is connected, so the chains are not stitched yet and are not judged"
} else {
  set chains_judged 1
  set chained 0
  set lengths {}
  if { [llength $scan_inputs] != 8 } {
    verdict chains 0 "[llength $scan_inputs] scan inputs, planned 8"
  }
  set index 0
  foreach bterm $scan_inputs {
    if { [catch { trace_chain $bterm } chain] } {
      verdict chains 0 $chain
      incr index
      continue
    }
    set members [dict get $chain flops]
    set last [lindex $members end]
    set roots [lsort -unique [lmap flop $members {
      set root [clock_root $flop]
      expr { $root eq "" ? "no clock port" : $root }
    }]]
    set want [expr { $index == 7 ? "reg_clk" : "core_clk" }]
    set problems {}
    if { [dict get $chain out] ne "scan_out\[$index\]" } {
      lappend problems "ends at [dict get $chain out]"
    }
    if { $roots ne $want } {
      lappend problems "clocked by [join $roots { and }], planned $want"
    }
    if { [is_sync_first_stage $last] } {
      lappend problems "ends on the synchronizer stage [$last getName]"
    }
    verdict chains [expr { [llength $problems] == 0 }] [format "chain %d %5d flops on %s%s" $index \
      [llength $members] [join $roots { and }] [expr { [llength $problems] ? ": [join $problems {, }]" : "" }]]
    incr chained [llength $members]
    if { $index < 7 } {
      lappend lengths [llength $members]
    }
    incr index
  }
  if { [llength $lengths] > 0 } {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict chains [expr { 10 * ($longest - $shortest) <= $longest }] \
      "chains 0 to 6 hold $shortest to $longest flops, allowed spread one flop in ten"
  }
  verdict chains [expr { $chained == [llength $flops] }] "$chained of [llength $flops] flops on a chain"
}

# ROUTING LAYERS
set level [$block getMaxRoutingLayer]
set recorded [expr { $level > 0 ? [[$tech findRoutingLayer $level] getName] : "none" }]
verdict routing [expr { $max_layer eq "met4" && $recorded eq "met4" }] \
  "MAX_ROUTING_LAYER $max_layer in $flow_config, top routing layer $recorded in the database"

# SUPPLIES
# Repair buffers join their supplies only when the flow's connection rules are applied again, so the
# rules stored in the database are applied first. Every supply pin of every instance must then be on a net.
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr { [llength $loose] == 0 }] \
  "[llength $loose] supply pins on no net[expr { [llength $loose] ? ", first [lindex $loose 0]" : "" }]"

# VERDICT
if { [llength $failed_groups] > 0 } {
  puts "CHECK FAIL floorplan: [join $failed_groups {, }]"
  exit 1
}
if { !$chains_judged } {
  puts "CHECK PASS floorplan (chains not stitched yet, not judged)"
} else {
  puts "CHECK PASS floorplan"
}
