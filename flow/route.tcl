# ANTENNAS
# The SRAM input pins carry antenna gate area only in the run-time LEF, and a
# single diode per pin was not enough there, hence the ratio margin. The
# nets at the SRAM pins are held from repair since the tree stage. Diodes may
# join them, so the hold ends for the repair and starts again after it.
set sram_nets [get_nets -quiet {sram_address_* sram_control_* sram_tie_*}]
unset_dont_touch $sram_nets
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
set_dont_touch $sram_nets

# REPAIR AFTER THE DIODES
# The diodes load nets that repair_design has already seen, and they cost the
# first full pass 1,968 slew misses and 2.4 ns on its worst path. The
# estimator keeps the nets that the diode insertion invalidated until an
# estimate from placement clears them, and the next repair stops with
# EST-0104 otherwise. The global-route estimate then replaces it.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance

# The stock step wrote the guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
