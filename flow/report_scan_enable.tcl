read_liberty $::env(CELL_LIBERTY)
read_liberty $::env(SRAM_LIBERTY)
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(MODE_SDC)

# PATHS FROM SCAN_EN
# Every SCE pin of a scan flop and clock gate is an endpoint of scan_en. The
# worst path of each kind to each clock is shown with its slack, and the
# count of paths, one for each endpoint and launching clock.
puts "corner $::env(CORNER), mode shift"
foreach kind { max min } {
  foreach clock { core_clk reg_clk } {
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $kind \
      -group_path_count 100000 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      puts "scan_en $kind $clock: no path found"
      exit 1
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set failing 0
    foreach path $paths {
      if { [get_property $path slack] < 0 } {
        incr failing
      }
    }
    puts [format "scan_en %s %-8s %6d paths, worst slack %+.3f ns at %s, %d below 0" $kind $clock [llength $paths] \
      $slack [get_full_name [get_property $worst endpoint]] $failing]
    report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $kind -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
  }
}
