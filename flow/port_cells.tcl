source [file join [file dirname [info script]] sites.tcl]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# REGISTER PORT IN THE SPINE
# The read-channel strips are the rows nearest the west pins. In the narrow
# outline placement put 81 register port cells there, 26 of them at the
# lower mouth of the west upper channel, and their wires to the spine
# overflowed global routing there (165 overflows, 74 gcells). The base
# placement left 21 in the strips and routed without overflow. Every
# register port cell outside the spine rows therefore moves to the nearest
# spine row, and detailed placement legalizes it there.
set strip_width [expr { 100 * $units }]
set ::spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] - [$box xMin] >= $strip_width } {
    lappend ::spine_rows $box
  }
}

proc in_spine { x y } {
  foreach box $::spine_rows {
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if { ![string match port.* [$inst getName]] } {
    continue
  }
  lassign [center [$inst getBBox]] x y
  if { [in_spine $x $y] } {
    continue
  }
  set best ""
  set best_distance inf
  foreach box $::spine_rows {
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth]) }]
    set distance [expr { abs($row_x - $x) + abs([$box yMin] - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [list $row_x [$box yMin]]
    }
  }
  $inst setLocation {*}$best
  incr moved
}
puts "register port cells moved into the spine: $moved"

source [file join [file dirname [info script]] scan_stitch.tcl]
