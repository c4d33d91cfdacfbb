name,figure,value
zokor_bss,bench_cycles_per_line,8
zokor_bss,bench_trigger_latency,9
zokor_bss,cell_area_um2,532110
zokor_bss,core_area_um2,4.00461e+06
zokor_bss,die_area_um2,4.09205e+06
zokor_bss,excepted_endpoints,336
zokor_bss,exceptions,12
zokor_bss,hold_slack_ns,-0.045085
zokor_bss,max_delays_ns,13.333
zokor_bss,mdot_per_s,600.015
zokor_bss,period_ns,13.333
zokor_bss,power_mw,130.807
zokor_bss,setup_slack_ns,-0.290868
zokor_bss,synth_cells,29656
zokor_bss,timed_endpoints,29580
zokor_bss,wire_length_um,3.29454e+06
zokor_bss_narrow,bench_cycles_per_line,8
zokor_bss_narrow,bench_trigger_latency,9
zokor_bss_narrow,cell_area_um2,535477
zokor_bss_narrow,core_area_um2,3.88477e+06
zokor_bss_narrow,die_area_um2,3.97025e+06
zokor_bss_narrow,excepted_endpoints,336
zokor_bss_narrow,exceptions,12
zokor_bss_narrow,hold_slack_ns,-0.082889
zokor_bss_narrow,max_delays_ns,13.333
zokor_bss_narrow,mdot_per_s,600.015
zokor_bss_narrow,period_ns,13.333
zokor_bss_narrow,power_mw,131.086
zokor_bss_narrow,setup_slack_ns,-0.042981
zokor_bss_narrow,synth_cells,29656
zokor_bss_narrow,timed_endpoints,29580
zokor_bss_narrow,wire_length_um,3.34471e+06
