name,figure,value
fecamp_hle,bench_section_cycles,2505
fecamp_hle,cell_area_um2,11626
fecamp_hle,core_area_um2,49360
fecamp_hle,die_area_um2,51314.6
fecamp_hle,excepted_endpoints,12
fecamp_hle,exceptions,8
fecamp_hle,hold_slack_ns,0.003904
fecamp_hle,max_delays_ns,11
fecamp_hle,period_ns,1
fecamp_hle,power_mw,73.1998
fecamp_hle,setup_slack_ns,0.003099
fecamp_hle,synth_cells,75494
fecamp_hle,timed_endpoints,99816
fecamp_hle,wire_length_um,635892
