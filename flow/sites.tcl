# Nearest row site to a point in DBU, as { x y orient distance }
proc nearest_site { x y } {
  set best { 0 0 R0 inf }
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set site_x [expr { min(max($x, [$box xMin]), [$box xMax] - 16 * $site) }]
    set site_x [expr { [$box xMin] + ($site_x - [$box xMin]) / $site * $site }]
    set distance [expr { abs($site_x - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $distance < [lindex $best 3] } {
      set best [list $site_x [$box yMin] [$row getOrient] $distance]
    }
  }
  return $best
}

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# New cell at the nearest row site to a point in DBU
proc place_cell { master name x y } {
  lassign [nearest_site $x $y] site_x site_y orient distance
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  return [list $inst $distance]
}

# Occupied row spans, by row y in DBU
proc occupy { y x0 x1 } {
  dict lappend ::occupied $y [list $x0 $x1]
}

# A tie cell keeps one free site (0.46 um) on each side (padding.tcl), so its span
# counts that wide.
proc map_occupancy {} {
  set ::occupied [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] eq "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    set pad [expr { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? 460 : 0 }]
    occupy [$box yMin] [expr { [$box xMin] - $pad }] [expr { [$box xMax] + $pad }]
  }
}

proc is_free { y x0 x1 } {
  if { ![dict exists $::occupied $y] } {
    return 1
  }
  foreach span [dict get $::occupied $y] {
    lassign $span a b
    if { $x0 < $b && $a < $x1 } {
      return 0
    }
  }
  return 1
}

# Free row site of a width nearest to a point, within a reach, all in DBU
proc free_site { x y width reach } {
  set best {}
  set best_distance inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if { abs($row_y - $y) > $reach } {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr { min(max($x, [$box xMin]), [$box xMax] - $width) }]
    set start [expr { [$box xMin] + ($start - [$box xMin]) / $site * $site }]
    for { set step 0 } { $step * $site <= $reach } { incr step } {
      foreach site_x [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        if { $site_x < [$box xMin] || $site_x + $width > [$box xMax] } {
          continue
        }
        set distance [expr { abs($site_x + $width / 2 - $x) + abs($row_y - $y) }]
        if { $distance < $best_distance && [is_free $row_y $site_x [expr { $site_x + $width }]] } {
          set best_distance $distance
          set best [list $site_x $row_y [$row getOrient] $distance]
        }
      }
      if { $best_distance < $step * $site } {
        break
      }
    }
  }
  return $best
}
