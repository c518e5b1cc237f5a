name,figure,value
xsp_duo,bench_busy_from_ns,11943
xsp_duo,bench_busy_to_ns,48711
xsp_duo,bench_frame_cycles,2893
xsp_duo,cell_area_um2,3250.28
xsp_duo,core_area_um2,64802.1
xsp_duo,die_area_um2,65056.7
xsp_duo,excepted_endpoints,2016
xsp_duo,exceptions,23
xsp_duo,hold_slack_ns,0.009899
xsp_duo,max_delays_ns,26
xsp_duo,period_ns,1
xsp_duo,power_mw,67.5554
xsp_duo,setup_slack_ns,0.055277
xsp_duo,synth_cells,15007
xsp_duo,timed_endpoints,25896
xsp_duo,wire_length_um,193009
xsp_slice,bench_busy_from_ns,11943
xsp_slice,bench_busy_to_ns,32327
xsp_slice,bench_frame_cycles,2893
xsp_slice,cell_area_um2,2301.34
xsp_slice,core_area_um2,17828.3
xsp_slice,die_area_um2,18120.4
xsp_slice,excepted_endpoints,0
xsp_slice,exceptions,4
xsp_slice,hold_slack_ns,0.003804
xsp_slice,period_ns,1
xsp_slice,power_mw,25.7136
xsp_slice,setup_slack_ns,0.035268
xsp_slice,synth_cells,14186
xsp_slice,timed_endpoints,9316
xsp_slice,wire_length_um,159060
xsp_slice_1100,bench_busy_from_ns,11139
xsp_slice_1100,bench_busy_to_ns,29671
xsp_slice_1100,bench_frame_cycles,2893
xsp_slice_1100,cell_area_um2,2324.74
xsp_slice_1100,core_area_um2,17828.3
xsp_slice_1100,die_area_um2,18120.4
xsp_slice_1100,excepted_endpoints,0
xsp_slice_1100,exceptions,4
xsp_slice_1100,hold_slack_ns,0.009143
xsp_slice_1100,period_ns,0.909
xsp_slice_1100,power_mw,28.2121
xsp_slice_1100,setup_slack_ns,0.026928
xsp_slice_1100,synth_cells,14186
xsp_slice_1100,timed_endpoints,9318
xsp_slice_1100,wire_length_um,157569
xsp_top,bench_busy_from_ns,11943
xsp_top,bench_busy_to_ns,32327
xsp_top,bench_frame_cycles,2893
xsp_top,cell_area_um2,3864.14
xsp_top,core_area_um2,113901
xsp_top,die_area_um2,114348
xsp_top,excepted_endpoints,2212
xsp_top,exceptions,23
xsp_top,hold_slack_ns,0.009974
xsp_top,max_delays_ns,26
xsp_top,period_ns,1
xsp_top,power_mw,119.922
xsp_top,setup_slack_ns,0.040498
xsp_top,synth_cells,17102
xsp_top,timed_endpoints,29411
xsp_top,wire_length_um,315664
xsp_top_1100,bench_busy_from_ns,11139
xsp_top_1100,bench_busy_to_ns,29671
xsp_top_1100,bench_frame_cycles,2893
xsp_top_1100,cell_area_um2,3896.26
xsp_top_1100,core_area_um2,113901
xsp_top_1100,die_area_um2,114348
xsp_top_1100,excepted_endpoints,2212
xsp_top_1100,exceptions,23
xsp_top_1100,hold_slack_ns,0.012681
xsp_top_1100,max_delays_ns,25.818
xsp_top_1100,period_ns,0.909
xsp_top_1100,power_mw,131.638
xsp_top_1100,setup_slack_ns,0.027674
xsp_top_1100,synth_cells,17002
xsp_top_1100,timed_endpoints,29414
xsp_top_1100,wire_length_um,320888
