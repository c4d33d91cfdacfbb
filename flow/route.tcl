# ANTENNAS
# The SRAM input pins carry antenna gate area only in the run-time LEF, and a
# single diode per pin was not enough there, hence the ratio margin. The
# nets at the SRAM pins are held from repair since the tree stage. Diodes may
# join them, so the hold ends for the antenna repair and starts again after it.
set sram_nets [get_nets -quiet {sram_address_* sram_control_* sram_tie_*}]
unset_dont_touch $sram_nets
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
set_dont_touch $sram_nets

# REPAIR AFTER THE DIODES
# The diodes load nets that no repair has seen, and in the first full pass
# they cost 1,968 slew misses and 2.4 ns on the worst path. The stock repair
# before the diodes is skipped (SKIP_INCREMENTAL_REPAIR), and the design is
# repaired here instead, with a fifth of each slew and capacitance limit left
# free for the routed wires. The resizer routes its own changes, and the
# moves of each legalization are routed incrementally. A full route after
# the first repair overflowed on 351 edges, where the incremental one keeps
# the routes that the diodes were placed for.
# The estimator keeps the nets that an edit invalidated until an estimate
# from placement clears them, and the next repair stops with EST-0104
# otherwise, so each global-route estimate follows one from placement.
proc legalize_and_route { report } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
legalize_and_route congestion_after_repair_design.rpt
repair_timing_helper
legalize_and_route congestion_after_repair_timing.rpt

# The repair's new wires get a last antenna round, which places its diodes
# and routes them itself.
unset_dont_touch $sram_nets
repair_antennas -iterations 2 -ratio_margin 30
set_dont_touch $sram_nets
check_placement -verbose
estimate_parasitics -placement
estimate_parasitics -global_routing

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance

# The stock step wrote the guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
