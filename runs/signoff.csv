name,figure,value
zokor_bss,bench_cycles_per_line,8
zokor_bss,bench_trigger_latency,9
zokor_bss,cell_area_um2,546947
zokor_bss,core_area_um2,4.00461e+06
zokor_bss,die_area_um2,4.09205e+06
zokor_bss,excepted_endpoints,21546
zokor_bss,exceptions,13
zokor_bss,hold_slack_ns,-0.033036
zokor_bss,max_delays_ns,53.333
zokor_bss,mdot_per_s,600.015
zokor_bss,period_ns,13.333
zokor_bss,power_mw,131.291
zokor_bss,setup_slack_ns,0.025663
zokor_bss,synth_cells,29543
zokor_bss,timed_endpoints,36650
zokor_bss,wire_length_um,3.57209e+06
zokor_bss_narrow,bench_cycles_per_line,8
zokor_bss_narrow,bench_trigger_latency,9
zokor_bss_narrow,cell_area_um2,532421
zokor_bss_narrow,core_area_um2,3.88333e+06
zokor_bss_narrow,die_area_um2,3.96923e+06
zokor_bss_narrow,excepted_endpoints,21546
zokor_bss_narrow,exceptions,13
zokor_bss_narrow,hold_slack_ns,-0.005364
zokor_bss_narrow,max_delays_ns,53.333
zokor_bss_narrow,mdot_per_s,600.015
zokor_bss_narrow,period_ns,13.333
zokor_bss_narrow,power_mw,130.656
zokor_bss_narrow,setup_slack_ns,-0.033003
zokor_bss_narrow,synth_cells,29543
zokor_bss_narrow,timed_endpoints,36650
zokor_bss_narrow,wire_length_um,3.46819e+06
