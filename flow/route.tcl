# REPAIR
# The stock repair of this stage is skipped (SKIP_INCREMENTAL_REPAIR): with
# the slew and capacitance margins below, its incremental route after
# legalization had not finished after 10 minutes, against 16 s in the first
# full pass. Each repair here is legalized and routed again in full instead.
# The estimator keeps the nets that an edit invalidated until an estimate
# from placement clears them, and the next repair stops with EST-0104
# otherwise, so each global-route estimate follows one from placement.
proc legalize_and_route { report } {
  detailed_placement
  check_placement -verbose
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# The antenna diodes come after this repair and load its nets. In the first
# full pass they left 1,968 slew and 117 capacitance misses at ss, so the
# repair leaves half of each slew limit and a third of each capacitance limit
# free for them. A repair after the diodes stalled in its incremental route,
# and a full route after it overflowed on 351 edges.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -slew_margin 50 -cap_margin 30 -verbose
legalize_and_route congestion_after_repair_design.rpt
repair_timing_helper
legalize_and_route congestion_after_repair_timing.rpt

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
estimate_parasitics -placement
estimate_parasitics -global_routing

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance

# The stock step wrote the guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
