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

# The diodes invalidate the parasitics of their nets, and the estimator
# keeps them listed until an estimate from placement clears them, so that a
# later repair would stop with EST-0104. A repair after the diodes is not
# run here: its incremental route stalled for over 15 minutes, and a full
# route after the repair overflowed (351 edges after the diodes, 379 before
# them with slew and capacitance margins of 50% and 30%).
estimate_parasitics -placement
estimate_parasitics -global_routing

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance

# The stock step wrote the guides before this hook.
write_guides $::env(RESULTS_DIR)/route.guide
