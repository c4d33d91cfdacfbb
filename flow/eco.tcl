set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS FROM THE ROUTED WIRES
# The kit's OpenRCX rules at max and min give the slow and fast corners. The
# platform's technology LEF has no cut resistances, so they are taken from
# the kit's own.
set technology_lef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer ""
foreach line [split [read $technology_lef] \n] {
  regexp {^LAYER (\S+)} $line -> layer
  if { [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms] && $layer in {mcon via via2 via3 via4} } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $technology_lef

proc extract_corners {} {
  foreach { corner rules } { slow max fast min } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/5_3_eco_$corner.spef
  }
  foreach corner { slow fast } {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_$corner.spef
  }
}
extract_corners

proc eco_report { title } {
  puts "ECO $title"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_3_eco_$title.rpt
}
eco_report before

# CELLS BEFORE THE ECO
# Every cell that the repair leaves as it was is locked through legalization,
# so that only new and resized cells move.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The SRAM pin nets keep the drivers that sram_drivers.tcl placed. The clock
# wires stay as routed, so no register or clock gate is resized or moved.
# The wire length limit keeps most long-wire buffering out, whose buffers
# landed over the SRAMs and were legalized up to 950 um away.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] global_route.tcl]
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__*df* */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__*dlclkp*}]

# The platform's dont-use list is not loaded in this step. Without it the
# resizer chose probe_p_8, whose output pin has no shape on a routing layer
# (GRT-0029).
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
# The reroute and the antenna diodes after this repair cost the release 1.1
# build 0.21 ns of setup (+0.052 ns here, -0.159 ns at sign-off), hence the
# setup margin. Slew and capacitance margins of 40% and 20% found 1,653 slew
# misses in place of 332, and the 4,000 new and resized cells made the
# incremental global route stop with GRT-0232, so they stay at 10%.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 5000
repair_timing -setup -setup_margin 0.25 -repair_tns 100
# The reroute below moves hold slack too. In release 1.0 the scan input of
# crossbar.select_active[148] left this repair at +0.080 ns and reached
# sign-off at -0.067 ns at ff, so the margin covers 0.15 ns.
repair_timing -hold -hold_margin 0.15
eco_report repaired

# LEGALIZATION
# Cells that a round leaves as they were are locked through legalization, so
# that only its new and resized cells move. Buffers that land over an SRAM
# are legalized far away, so the moves are listed. Taking such buffers out
# again left merged global routes behind (GRT-0265).
source [file join [file dirname [info script]] padding.tcl]
proc legalize_round { masters } {
  set changed {}
  set locked {}
  set origin [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
      dict set origin $name [$inst getLocation]
    }
  }
  puts "ECO [llength $changed] cells new or resized"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $changed {
    lassign [dict get $origin [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr { (abs($new_x - $x) + abs($new_y - $y)) / 1000.0 }]
    if { $moved > 20 } {
      puts [format "ECO %s %s moved %.1f um" [$inst getName] [[$inst getMaster] getName] $moved]
    }
  }
}

proc masters_now {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
legalize_round $masters_before

# SECOND ROUND ON THE LEGALIZED CELLS
# The first round sees its new nets through wire-load models (EST-0027). On
# the routed database of commit 213cb8e, 62 of its cells were legalized more
# than 50 um away, among them clkbuf_1 wire repeaters that then drove 500 to
# 700 um to a single SRAM data pin (3.5 ns of slew at ss on placement
# parasitics, 8.6 ns in sign-off). A second repair on placement parasitics of
# the legalized cells sizes them up, and its own cells are legalized in turn.
set masters_mid [masters_now]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 5000
legalize_round $masters_mid
report_check_types -max_slew -max_capacitance
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}

# REROUTE THE TOUCHED NETS
# The nets of every new or resized cell lose their wires, since their pins
# changed or moved.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } continue
    dict set touched [$net getName] $net
  }
}

# DIODES ON THE TOUCHED NETS
# The reroute takes new paths for these nets. In release 1.4 it left 300 nets
# over an antenna limit, and each repair_antennas round after it ran the
# detailed router over the whole block for about an hour. The ratio is wire
# area over the gate area of the whole net, so a net is at risk when its
# wire is long for its gates. Each gate pin of a touched net whose pins span
# more than 100 um per gate gets a diode beside it before the route, unless
# one of the net's diodes stands within 20 um. One diode_2 raises the met1 to
# met4 limit of its gates from 400 to about 2,770, which covers about 1.1 mm
# of met3 into a 0.126 um2 gate.
source [file join [file dirname [info script]] sites.tcl]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set span_limit [expr { 100 * $units }]
set diode_reach [expr { 20 * $units }]
map_occupancy
set diode_count 0
set diode_nets 0
set missed 0
dict for {name net} $touched {
  if { [$net isDoNotTouch] } {
    continue
  }
  set xs {}
  set ys {}
  set gates {}
  set diodes {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
    if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
      lappend diodes [list $x $y]
    } elseif { [$iterm isInputSignal] } {
      lappend gates [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [center [$bterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $gates] == 0 || $span <= $span_limit * [llength $gates] } {
    continue
  }
  set added 0
  foreach gate $gates {
    lassign $gate x y
    set covered 0
    foreach diode $diodes {
      lassign $diode diode_x diode_y
      if { abs($diode_x - $x) + abs($diode_y - $y) <= $diode_reach } {
        set covered 1
        break
      }
    }
    if { $covered } {
      continue
    }
    set site [free_site $x $y [$diode_master getWidth] [expr { 40 * $units }]]
    if { $site eq "" } {
      incr missed
      continue
    }
    lassign $site site_x site_y orient
    set diode [odb::dbInst_create $block $diode_master eco_diode_$diode_count]
    $diode setOrient $orient
    $diode setLocation $site_x $site_y
    $diode setPlacementStatus PLACED
    occupy $site_y $site_x [expr { $site_x + [$diode_master getWidth] }]
    [$diode findITerm DIODE] connect $net
    lappend diodes [list $site_x $site_y]
    incr diode_count
    incr added
  }
  if { $added > 0 } {
    incr diode_nets
  }
}
global_connect
puts "ECO $diode_count diodes on $diode_nets touched nets, $missed gate pins without a free site within 40 um"

dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $touched] nets rerouted"

# The cell pins are on li1, below the lowest routing layer, so global routing
# needs the detailed router's access points of the new and moved cells.
pin_access
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# ANTENNAS ON THE ROUTED WIRES
# After each repair_antennas round the detailed router starts again over the
# whole block (release 1.4: 52,606 violations at its first pass, about an
# hour), so the number of rounds is set in the flow configuration. The ratio
# margin of 30% leaves a net that the next route moves some room under its
# limit.
set sram_nets [get_nets -quiet {sram_address_* sram_control_* sram_tie_*}]
unset_dont_touch $sram_nets
for { set round 0 } { $round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0 } { incr round } {
  puts "ECO antenna round $round"
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
set_dont_touch $sram_nets

# DETAILED ROUTE TO A CLEAN RESULT
# Each detailed route above stops after its set passes. In release 1.2 the
# last one ended at 20 (base) and 47 (narrow) violations, which reached
# sign-off. A detailed route on the
# routed wires starts from those violations only (narrow: 45, then 6 after
# six passes), so it runs again while any is left, at most four times.
proc router_violations { report } {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
# In release 1.3 these routes went from 179 up to 255 by 19 each time, so
# the loop stops as soon as a route leaves no fewer violations than before.
set left [router_violations $drc_report]
for { set round 0 } { $round < 4 && $left > 0 } { incr round } {
  puts "ECO detailed route again on $left violations"
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set before $left
  set left [router_violations $drc_report]
  if { $left >= $before } {
    puts "ECO router not converging ($before, then $left violations): stopped"
    break
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log

# The extraction drops the router's patch wires, so none is run after
# detailed routing. Without the patches the release build met 2,142 met3
# minimum-area violations in sign-off and in the kit's deck.

# PLACEMENT STATE FOR THE FILL CELLS
# The fill-cell step runs in the same OpenROAD process, and its
# filler_placement reuses the cell list that the detailed placer read at its
# last call. Cells added after that call got fill cells on top of them
# (release 1.3: all 1,956 scripted diodes, DPL-0033). check_placement reads
# the database again, and stops the step here on any placement fault.
check_placement -verbose
