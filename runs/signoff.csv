name,figure,value
fecamp_hle,bench_section_cycles,2505
fecamp_hle,cell_area_um2,11669.7
fecamp_hle,core_area_um2,49360
fecamp_hle,die_area_um2,51314.6
fecamp_hle,excepted_endpoints,12
fecamp_hle,exceptions,8
fecamp_hle,hold_slack_ns,0.009804
fecamp_hle,max_delays_ns,11
fecamp_hle,period_ns,1
fecamp_hle,power_mw,70.3491
fecamp_hle,setup_slack_ns,0.002602
fecamp_hle,standard_cell_power_mw,10.3857
fecamp_hle,synth_cells,74596
fecamp_hle,timed_endpoints,100267
fecamp_hle,wire_length_um,643461
