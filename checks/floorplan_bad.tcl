read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" } {
    lappend names [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort -dictionary $names] 0]]

switch $::env(FAULT) {
  macro {
    # MACRO TURNED
    set x [[$macro getBBox] xMin]
    set y [[$macro getBBox] yMin]
    $macro setPlacementStatus PLACED
    $macro setOrient R90
    $macro setLocation $x $y
    $macro setPlacementStatus LOCKED
    puts "[$macro getName] turned to R90"
  }
  orient {
    # MIDDLE-ROW MACRO READING NORTH
    set heights [lsort -integer -unique [lmap name $names { [[$block findInst $name] getBBox] yMin }]]
    foreach name [lsort -dictionary $names] {
      set macro [$block findInst $name]
      if { [[$macro getBBox] yMin] == [lindex $heights 1] } {
        break
      }
    }
    set x [[$macro getBBox] xMin]
    set y [[$macro getBBox] yMin]
    $macro setPlacementStatus PLACED
    $macro setOrient R0
    $macro setLocation $x $y
    $macro setPlacementStatus LOCKED
    puts "[$macro getName] mirrored to R0"
  }
  rows {
    # NO ROWS ALONG A READ EDGE
    set box [$macro getBBox]
    set pin [[$macro findITerm {dout1[0]}] getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set distances [dict create N [expr { [$box yMax] - $y }] S [expr { $y - [$box yMin] }] \
      E [expr { [$box xMax] - $x }] W [expr { $x - [$box xMin] }]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set depth [expr { 40 * $micron }]
    set bands [dict create \
      N [list [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $depth }]] \
      S [list [$box xMin] [expr { [$box yMin] - $depth }] [$box xMax] [$box yMin]] \
      E [list [$box xMax] [$box yMin] [expr { [$box xMax] + $depth }] [$box yMax]] \
      W [list [expr { [$box xMin] - $depth }] [$box yMin] [$box xMin] [$box yMax]]]
    lassign [dict get $bands $side] x0 y0 x1 y1
    set destroyed 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0 } {
        odb::dbRow_destroy $row
        incr destroyed
      }
    }
    puts "$destroyed rows within 40 um of the $side edge of [$macro getName] destroyed"
  }
  pin {
    # PIN ON THE NORTH EDGE
    set die [$block getDieArea]
    set x [expr { double([$die xMin] + [$die xMax]) / 2 / $micron }]
    place_pin -pin_name {beat_tdata[5]} -layer met2 -location [list $x [expr { double([$die yMax]) / $micron }]] \
      -pin_size { 0.28 1.0 } -force_to_die_boundary
    puts "beat_tdata\[5\] moved to the north edge"
  }
  halo {
    # CELL IN A MACRO HALO
    set box [$macro getBBox]
    set moved NULL
    foreach inst [$block getInsts] {
      if { [string match *__buf_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED" } {
        set moved $inst
        break
      }
    }
    if { $moved eq "NULL" } {
      error "no placed buffer to move"
    }
    $moved setLocation [expr { [$box xMax] + 2 * $micron }] [expr { [$box yMin] + 100 * $micron }]
    puts "[$moved getName] moved 2 um beside [$macro getName]"
  }
  supply {
    # CELL WITH A LOOSE SUPPLY PIN
    # The stored connection rules would join it again, so they go too.
    foreach rule [$block getGlobalConnects] {
      odb::dbGlobalConnect_destroy $rule
    }
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm VPWR]
      if { $iterm ne "NULL" } {
        break
      }
    }
    $iterm disconnect
    puts "[[$iterm getInst] getName]/VPWR disconnected"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(BAD_ODB)
