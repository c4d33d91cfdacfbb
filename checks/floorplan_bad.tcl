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
    # MACRO TURNED THE WRONG WAY
    # A mirrored turn keeps the footprint, so only the facing is wrong.
    set x [[$macro getBBox] xMin]
    set y [[$macro getBBox] yMin]
    set orient [dict get { R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270 } [$macro getOrient]]
    $macro setPlacementStatus PLACED
    $macro setOrient $orient
    $macro setLocation $x $y
    $macro setPlacementStatus LOCKED
    puts "[$macro getName] turned to $orient"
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
