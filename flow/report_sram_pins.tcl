read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# KIT LIMITS
# The flow reads a copy of the SRAM view without the pin slew limit. This
# report reads the kit's view and takes each bus's max_transition from it.
set srams {}
set limits [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  lappend srams $inst
  if { [dict exists $limits $master] } {
    continue
  }
  set view $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
  read_liberty $view
  set file [open $view]
  set bus ""
  dict set limits $master {}
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*bus\((\w+)\)} $line -> name] } {
      set bus $name
    } elseif { [regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> value] && $bus ne "" } {
      dict set limits $master $bus $value
    }
  }
  close $file
}

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" } {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# PIN SLEW AND DRIVER DISTANCE
# Every address, write mask and control pin must be driven by a cell whose
# centre lies within 20 um of the pin, and the address and write mask pins
# must meet the kit's slew limit.
set reach 20.0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set slew_misses 0
set far 0
set worst 0.0
set farthest 0.0
set checked 0
set tied 0
puts [format "%-44s %-16s %8s %8s %8s" pin driver "slew ns" "kit ns" "um"]
foreach inst $srams {
  set bus_limits [dict get $limits [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set bus [lindex [split $name \[] 0]
    if { ![dict exists $bus_limits $bus] && $name ni { csb0 csb1 web0 } } {
      continue
    }
    set driver "none"
    set distance inf
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set cell [[$other getInst] getBBox]
        set pin_box [$iterm getBBox]
        set dx [expr { abs(([$cell xMin] + [$cell xMax]) - ([$pin_box xMin] + [$pin_box xMax])) / 2.0 }]
        set dy [expr { abs(([$cell yMin] + [$cell yMax]) - ([$pin_box yMin] + [$pin_box yMax])) / 2.0 }]
        set distance [expr { hypot($dx, $dy) / $units }]
        set driver [string map {sky130_fd_sc_hd__ ""} [[[$other getInst] getMaster] getName]]
      }
    }
    set farthest [expr { max($farthest, $distance) }]
    set verdict ""
    if { $distance > $reach } {
      set verdict "FAIL far"
      incr far
    }
    set pin [sta::find_pin [$inst getName]/$name]
    set slew [get_property $pin slew_max]
    set limit [expr { [dict exists $bus_limits $bus] ? [dict get $bus_limits $bus] : "" }]
    if { [string match conb_* $driver] } {
      incr tied
    } elseif { $limit ne "" } {
      set worst [expr { max($worst, $slew) }]
      incr checked
      if { $slew > $limit } {
        set verdict [string trim "$verdict FAIL slew"]
        incr slew_misses
      }
    }
    puts [format "%-44s %-16s %8.4f %8s %8.1f %s" [get_full_name $pin] $driver $slew $limit $distance $verdict]
  }
}
puts [format "corner %s: %d address and mask pins checked, %d tied, %d over the kit limit (worst %.4f ns), %d drivers over %.0f um (farthest %.1f um)" \
  $::env(CORNER) $checked $tied $slew_misses $worst $far $reach $farthest]
if { $checked == 0 } {
  puts "FAIL: no SRAM pin was checked"
  exit 1
}
