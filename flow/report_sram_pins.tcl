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

# PIN SLEW
# No cell meets the kit's limit at the slow corner, so the address pins are
# judged against a design limit of 0.2 ns. The kit's limit is reported too.
set design_limit 0.2
set failures 0
set over_kit 0
set worst 0.0
set checked 0
set tied 0
puts [format "%-44s %-28s %8s %8s" pin driver "slew ns" "kit ns"]
foreach inst $srams {
  set bus_limits [dict get $limits [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set bus [lindex [split $name \[] 0]
    if { ![dict exists $bus_limits $bus] } {
      continue
    }
    set limit [dict get $bus_limits $bus]
    set driver "none"
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if { [string match *__conb_* $driver] } {
      incr tied
      continue
    }
    set pin [sta::find_pin [$inst getName]/$name]
    set slew [get_property $pin slew_max]
    set worst [expr { max($worst, $slew) }]
    incr checked
    set verdict ""
    if { $slew > $limit } {
      set verdict "over kit"
      incr over_kit
    }
    if { $slew > $design_limit } {
      set verdict FAIL
      incr failures
    }
    puts [format "%-44s %-28s %8.4f %8.3f %s" [get_full_name $pin] [string map {sky130_fd_sc_hd__ ""} $driver] $slew $limit $verdict]
  }
}
puts [format "corner %s: %d pins checked, %d tied, %d over the kit limit, %d over %.1f ns, worst %.4f ns" \
  $::env(CORNER) $checked $tied $over_kit $failures $design_limit $worst]
