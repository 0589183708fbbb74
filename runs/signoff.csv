name,figure,value
fecamp_hle,bench_section_cycles,2586.8
fecamp_hle,bench_section_cycles_deep_tree,2582.6
fecamp_hle,bench_section_cycles_near_raw,2576.1
fecamp_hle,bench_section_cycles_overflow,2582
fecamp_hle,bench_section_cycles_slow_limit,2586.8
fecamp_hle,bench_section_cycles_workload,2576.2
fecamp_hle,bench_workload_end_ns,24186
fecamp_hle,cell_area_um2,11667.1
fecamp_hle,core_area_um2,49360
fecamp_hle,die_area_um2,51314.6
fecamp_hle,excepted_endpoints,12
fecamp_hle,exceptions,8
fecamp_hle,hold_slack_ns,0.010326
fecamp_hle,macro_power_release_window_mw,59.9662
fecamp_hle,max_delays_ns,11
fecamp_hle,period_ns,1
fecamp_hle,power_mw,71.0893
fecamp_hle,setup_slack_ns,0.006925
fecamp_hle,standard_cell_power_mw,11.0906
fecamp_hle,synth_cells,74631
fecamp_hle,timed_endpoints,101612
fecamp_hle,wire_length_um,635938
