# ANTENNAS
# The SRAM input pins carry antenna gate area only in the run-time LEF, and a
# single diode per pin was not enough there, hence the ratio margin.
# The SRAM driver nets are held from repair since the tree stage. Diodes may
# join them, so the hold on the nets ends here.
unset_dont_touch [get_nets sram_address_*]
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
