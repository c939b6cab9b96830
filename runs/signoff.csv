name,figure,value
crx_top,bench_symbol_cycles,2367
crx_top,cell_area_um2,736319
crx_top,core_area_um2,6.11067e+06
crx_top,die_area_um2,6.21784e+06
crx_top,die_aspect,1.4941
crx_top,excepted_endpoints,28616
crx_top,exceptions,18
crx_top,hold_slack_ns,0.058778
crx_top,max_delays_ns,13.333
crx_top,period_ns,13.333
crx_top,power_mw,120.988
crx_top,setup_slack_ns,0
crx_top,synth_cells,67480
crx_top,timed_endpoints,60577
crx_top,wire_length_um,2.88912e+06
crx_top_1_1,bench_symbol_cycles,2367
crx_top_1_1,cell_area_um2,736606
crx_top_1_1,core_area_um2,6.11067e+06
crx_top_1_1,die_area_um2,6.21784e+06
crx_top_1_1,die_aspect,1.4941
crx_top_1_1,excepted_endpoints,28616
crx_top_1_1,exceptions,18
crx_top_1_1,hold_slack_ns,0.058144
crx_top_1_1,max_delays_ns,13.333
crx_top_1_1,period_ns,13.333
crx_top_1_1,power_mw,120.992
crx_top_1_1,setup_slack_ns,0
crx_top_1_1,synth_cells,67177
crx_top_1_1,timed_endpoints,60577
crx_top_1_1,wire_length_um,2.89324e+06
crx_top_1_2,bench_symbol_cycles,2367
crx_top_1_2,cell_area_um2,723479
crx_top_1_2,core_area_um2,6.11067e+06
crx_top_1_2,die_area_um2,6.21784e+06
crx_top_1_2,die_aspect,1.4941
crx_top_1_2,excepted_endpoints,29956
crx_top_1_2,exceptions,18
crx_top_1_2,hold_slack_ns,0.057128
crx_top_1_2,max_delays_ns,13.333
crx_top_1_2,period_ns,13.333
crx_top_1_2,power_mw,109.057
crx_top_1_2,setup_slack_ns,0
crx_top_1_2,synth_cells,63012
crx_top_1_2,timed_endpoints,62428
crx_top_1_2,wire_length_um,2.75259e+06
crx_top_1_3,bench_symbol_cycles,2367
crx_top_1_3,cell_area_um2,727539
crx_top_1_3,core_area_um2,6.11067e+06
crx_top_1_3,die_area_um2,6.21784e+06
crx_top_1_3,die_aspect,1.4941
crx_top_1_3,excepted_endpoints,29880
crx_top_1_3,exceptions,18
crx_top_1_3,hold_slack_ns,0.044547
crx_top_1_3,max_delays_ns,13.333
crx_top_1_3,period_ns,13.333
crx_top_1_3,power_mw,95.8767
crx_top_1_3,setup_slack_ns,0
crx_top_1_3,synth_cells,63287
crx_top_1_3,timed_endpoints,62292
crx_top_1_3,wire_length_um,2.81203e+06
crx_top_1_4,bench_symbol_cycles,2367
crx_top_1_4,cell_area_um2,737690
crx_top_1_4,core_area_um2,6.11067e+06
crx_top_1_4,die_area_um2,6.21784e+06
crx_top_1_4,die_aspect,1.4941
crx_top_1_4,excepted_endpoints,29880
crx_top_1_4,exceptions,18
crx_top_1_4,hold_slack_ns,0.044548
crx_top_1_4,max_delays_ns,13.333
crx_top_1_4,period_ns,13.333
crx_top_1_4,power_mw,95.8783
crx_top_1_4,setup_slack_ns,0
crx_top_1_4,synth_cells,63033
crx_top_1_4,timed_endpoints,62292
crx_top_1_4,wire_length_um,2.82023e+06
crx_top_1_5,bench_symbol_cycles,2435
crx_top_1_5,cell_area_um2,900825
crx_top_1_5,core_area_um2,6.11067e+06
crx_top_1_5,die_area_um2,6.21784e+06
crx_top_1_5,die_aspect,1.4941
crx_top_1_5,excepted_endpoints,1846
crx_top_1_5,exceptions,16
crx_top_1_5,hold_slack_ns,0.025024
crx_top_1_5,max_delays_ns,13.333
crx_top_1_5,period_ns,13.333
crx_top_1_5,power_mw,99.3425
crx_top_1_5,setup_slack_ns,-4.07097
crx_top_1_5,synth_cells,70904
crx_top_1_5,timed_endpoints,86754
crx_top_1_5,wire_length_um,3.09816e+06
