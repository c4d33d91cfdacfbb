proc give_up { message } {
  puts "CHECK FAIL narrow-pins: $message"
  exit 1
}

proc verdict { group passed text } {
  global failed_groups
  puts [format "%-8s %-4s %s" $group [expr { $passed ? "ok" : "FAIL" }] $text]
  if { !$passed && $group ni $failed_groups } {
    lappend failed_groups $group
  }
}

proc open_block { variable } {
  if { ![info exists ::env($variable)] || ![file readable $::env($variable)] } {
    give_up "$variable does not name a database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set block [[$db getChip] getBlock]
  puts [format "%-8s %s" [string tolower [lindex [split $variable _] 0]] $::env($variable)]
  return $block
}

proc um { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

# Each placed box of a port as {layer xMin yMin xMax yMax}
proc pin_shapes { bterm } {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] in { NONE UNPLACED } } {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc side_of { die shape } {
  lassign $shape layer x0 y0 x1 y1
  if { $y0 == [$die yMin] } {
    return south
  } elseif { $y1 == [$die yMax] } {
    return north
  } elseif { $x0 == [$die xMin] } {
    return west
  } elseif { $x1 == [$die xMax] } {
    return east
  }
  return none
}

set base [open_block BASE_ODB]
set narrow [open_block NARROW_ODB]
set failed_groups {}

# OUTLINE
# The east edge moves west by at least 3% of the base die width. The narrow
# core is a whole number of sites, so the move may exceed that by less than
# one site.
set base_die [$base getDieArea]
set narrow_die [$narrow getDieArea]
set planned [expr { 0.03 * [um $base [$base_die dx]] }]
set moved [um $base [expr { [$base_die xMax] - [$narrow_die xMax] }]]
set site [um $narrow [[[lindex [$narrow getRows] 0] getSite] getWidth]]
set same_edges [expr { [$base_die xMin] == [$narrow_die xMin] && [$base_die yMin] == [$narrow_die yMin] \
  && [$base_die yMax] == [$narrow_die yMax] }]
verdict outline [expr { $same_edges && $moved >= $planned - 1e-6 && $moved < $planned + $site }] [format \
  "east edge %.2f um west of the base's, at least %.2f um and less than one site more, south, west and north edges %s" \
  $moved $planned [expr { $same_edges ? "unchanged" : "moved" }]]

# PORTS
set base_ports {}
foreach bterm [$base getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } } {
    lappend base_ports [$bterm getName]
  }
}
set narrow_ports {}
foreach bterm [$narrow getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } } {
    lappend narrow_ports [$bterm getName]
  }
}
if { [llength $base_ports] == 0 } {
  give_up "the base database has no signal ports"
}
set missing [lmap name $base_ports {
  if { $name in $narrow_ports } {
    continue
  }
  set name
}]
set added [lmap name $narrow_ports {
  if { $name in $base_ports } {
    continue
  }
  set name
}]
verdict ports [expr { [llength $missing] == 0 && [llength $added] == 0 }] \
  "[llength $base_ports] in the base, [llength $missing] missing and [llength $added] added in the narrow outline"
foreach name [lrange [concat $missing $added] 0 9] {
  puts [format "%-8s      %s" ports $name]
}

# PINS
# South, west and north pins keep their shapes exactly. An east pin keeps its
# layer, height and size, with its outer edge on the new east edge.
set counts [dict create south 0 west 0 north 0 east 0]
set problems [dict create south {} west {} north {} east {} ports {}]
foreach name $base_ports {
  set before [pin_shapes [$base findBTerm $name]]
  if { [llength $before] == 0 } {
    dict lappend problems ports "$name is not placed in the base"
    continue
  }
  set side [side_of $base_die [lindex $before 0]]
  if { $side eq "none" } {
    dict lappend problems ports "$name is not on the base's die edge"
    continue
  }
  dict incr counts $side
  if { $name ni $narrow_ports } {
    continue
  }
  set after [pin_shapes [$narrow findBTerm $name]]
  if { $side ne "east" } {
    if { $after ne $before } {
      dict lappend problems $side "$name at {$after}, base {$before}"
    }
    continue
  }
  if { [llength $after] != [llength $before] } {
    dict lappend problems east "$name has [llength $after] shapes, base [llength $before]"
    continue
  }
  foreach old $before new $after {
    lassign $old old_layer old_x0 old_y0 old_x1 old_y1
    lassign $new new_layer new_x0 new_y0 new_x1 new_y1
    if { $new_layer ne $old_layer || $new_y0 != $old_y0 || $new_y1 != $old_y1 \
      || $new_x1 != [$narrow_die xMax] || $new_x1 - $new_x0 != $old_x1 - $old_x0 } {
      dict lappend problems east "$name at {$new}, base {$old}, east edge at [$narrow_die xMax]"
    }
  }
}
verdict ports [expr { [llength [dict get $problems ports]] == 0 }] "every base pin placed on a die edge"
foreach problem [lrange [dict get $problems ports] 0 9] {
  puts [format "%-8s      %s" ports $problem]
}
foreach side { south west north east } {
  set rule [expr { $side eq "east" ? "on the new edge at the base's heights" : "with the base's shapes" }]
  verdict $side [expr { [llength [dict get $problems $side]] == 0 }] \
    "[expr { [dict get $counts $side] - [llength [dict get $problems $side]] }] of [dict get $counts $side] pins $rule"
  foreach problem [lrange [dict get $problems $side] 0 9] {
    puts [format "%-8s      %s" $side $problem]
  }
}

# VERDICT
if { [llength $failed_groups] > 0 } {
  puts "CHECK FAIL narrow-pins: [join $failed_groups {, }]"
  exit 1
}
puts "CHECK PASS narrow-pins"
