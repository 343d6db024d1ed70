name,figure,value
ralu_lane,bench_cycles,1819
ralu_lane,bench_format_change_bubble_cycles,0
ralu_lane,bench_same_row_reissue_cycles,6
ralu_lane,bench_sustained_elements_per_cycle,32
ralu_lane,cell_area_um2,3087.9
ralu_lane,core_area_um2,9969.22
ralu_lane,die_area_um2,10405.2
ralu_lane,excepted_endpoints,0
ralu_lane,exceptions,2
ralu_lane,hold_slack_ns,0.004631
ralu_lane,period_ns,0.952
ralu_lane,power_mw,44.1163
ralu_lane,setup_slack_ns,0.016135
ralu_lane,synth_cells,16760
ralu_lane,timed_endpoints,20244
ralu_lane,wire_length_um,175065
ralu_slicer,bench_cycles,1819
ralu_slicer,bench_format_change_bubble_cycles,0
ralu_slicer,bench_same_row_reissue_cycles,6
ralu_slicer,bench_sustained_elements_per_cycle,32
ralu_slicer,cell_area_um2,4111.66
ralu_slicer,core_area_um2,6306.84
ralu_slicer,die_area_um2,6830.09
ralu_slicer,excepted_endpoints,0
ralu_slicer,exceptions,2
ralu_slicer,hold_slack_ns,0.004835
ralu_slicer,period_ns,0.952
ralu_slicer,power_mw,13.6066
ralu_slicer,setup_slack_ns,1.1e-05
ralu_slicer,synth_cells,18645
ralu_slicer,timed_endpoints,28460
ralu_slicer,wire_length_um,278300
ralu_top,bench_cycles,1819
ralu_top,bench_format_change_bubble_cycles,0
ralu_top,bench_same_row_reissue_cycles,6
ralu_top,bench_sustained_elements_per_cycle,32
ralu_top,cell_area_um2,13498.3
ralu_top,core_area_um2,92768.5
ralu_top,die_area_um2,94116.3
ralu_top,excepted_endpoints,384
ralu_top,exceptions,22
ralu_top,hold_slack_ns,-0.0027
ralu_top,max_delays_ns,5.952
ralu_top,period_ns,0.952
ralu_top,power_mw,15.6071
ralu_top,setup_slack_ns,0.046346
ralu_top,synth_cells,46359
ralu_top,timed_endpoints,99590
ralu_top,wire_length_um,798044
