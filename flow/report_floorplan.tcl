proc dbu_to_um { value } {
  return [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

proc area_um2 { box } {
  return [expr { [dbu_to_um [expr { [$box xMax] - [$box xMin] }]] * [dbu_to_um [expr { [$box yMax] - [$box yMin] }]] }]
}

proc edge_of { inst iterm_name } {
  set outline [$inst getBBox]
  set box [[$inst findITerm $iterm_name] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distance [dict create \
    W [expr { $x - [$outline xMin] }] \
    E [expr { [$outline xMax] - $x }] \
    S [expr { $y - [$outline yMin] }] \
    N [expr { [$outline yMax] - $y }]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set failures 0

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + [area_um2 [$inst getBBox]] }]
    lappend srams $inst
    continue
  }
  if { [string match *__fill_* $name] || [string match *decap* $name] } {
    continue
  }
  set cell_area [expr { $cell_area + [area_um2 [$inst getBBox]] }]
  if { [$master isSequential] && ![string match *dlclkp* $name] } {
    incr flops
    if { [regexp {__s(e)?df} $name] } {
      incr scan_flops
    }
  }
}
set placeable 0.0
foreach row [$block getRows] {
  set placeable [expr { $placeable + [area_um2 [$row getBBox]] }]
}
set core_area [area_um2 [$block getCoreArea]]
set die_area [area_um2 [$block getDieArea]]

puts [format "core                %.2f x %.2f um" [dbu_to_um [[$block getCoreArea] dx]] [dbu_to_um [[$block getCoreArea] dy]]]
puts [format "die                 %.2f x %.2f um" [dbu_to_um [[$block getDieArea] dx]] [dbu_to_um [[$block getDieArea] dy]]]
puts [format "standard cells      %.0f um2" $cell_area]
puts [format "placeable area      %.0f um2" $placeable]
puts [format "utilization         %.1f %% of the placeable area" [expr { 100 * $cell_area / $placeable }]]
puts [format "core less macros    %.1f %%" [expr { 100 * $cell_area / ($core_area - $macro_area) }]]
puts [format "core with macros    %.1f %%" [expr { 100 * ($cell_area + $macro_area) / $core_area }]]
puts [format "scan flops          %d of %d" $scan_flops $flops]
if { $scan_flops != $flops } {
  puts "FAIL: [expr { $flops - $scan_flops }] flops are not scan flops"
  incr failures
}

# SRAM ORIENTATION
# The write port (din0) of an inner column faces the spine, that of an outer
# column faces the die edge, and both columns of a side face their read
# ports (dout1) to each other.
set centre [expr { ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2 }]
set columns [lsort -integer -unique [lmap inst $srams { [$inst getBBox] xMin }]]
foreach inst $srams {
  set x [[$inst getBBox] xMin]
  set column [lsearch $columns $x]
  set west [expr { $column < 2 }]
  set inner [expr { $column == 1 || $column == 2 }]
  set write [edge_of $inst din0\[0\]]
  set read [edge_of $inst dout1\[0\]]
  set towards_spine [expr { $west ? "E" : "W" }]
  set away [expr { $west ? "W" : "E" }]
  set want_write [expr { $inner ? $towards_spine : $away }]
  set want_read [expr { $inner ? $away : $towards_spine }]
  set verdict ok
  if { $write ne $want_write || $read ne $want_read } {
    set verdict FAIL
    incr failures
  }
  puts [format "%-40s %-6s write %s read %s %s" [$inst getName] [$inst getOrient] $write $read $verdict]
}

# SRAM SUPPLIES
# Every supply pin of every SRAM must touch a via from the met5 straps.
set vias {}
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      if { [[$via getTopLayer] getName] eq "met5" } {
        lappend vias [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst $srams {
  set outline [$inst getBBox]
  foreach pin { vccd1 vssd1 } {
    set iterm [$inst findITerm $pin]
    set net [[$iterm getNet] getName]
    set count 0
    foreach via $vias {
      lassign $via via_net x0 y0 x1 y1
      if { $via_net eq $net && $x0 >= [$outline xMin] && $x1 <= [$outline xMax] \
        && $y0 >= [$outline yMin] && $y1 <= [$outline yMax] } {
        incr count
      }
    }
    set verdict ok
    if { $count == 0 } {
      set verdict FAIL
      incr failures
    }
    puts [format "%-40s %-6s %-4s %5d vias to met5 %s" [$inst getName] $pin $net $count $verdict]
  }
}

# PINS
set sides [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set die [$block getDieArea]
      if { [$box yMin] == [$die yMin] } {
        set side S
      } elseif { [$box yMax] == [$die yMax] } {
        set side N
      } elseif { [$box xMin] == [$die xMin] } {
        set side W
      } else {
        set side E
      }
      dict lappend sides $side [$bterm getName]
    }
  }
}
foreach side { S W E N } {
  puts [format "pins %s %4d" $side [expr { [dict exists $sides $side] ? [llength [dict get $sides $side]] : 0 }]]
}
if { [dict exists $sides N] } {
  puts "FAIL: pins on the north edge"
  incr failures
}

if { $failures > 0 } {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
