name,figure,value
ralu_lane,bench_cycles,1819
ralu_lane,bench_format_change_bubble_cycles,0
ralu_lane,bench_same_row_reissue_cycles,6
ralu_lane,bench_sustained_elements_per_cycle,32
ralu_lane,cell_area_um2,3186.4
ralu_lane,core_area_um2,9969.22
ralu_lane,die_area_um2,10405.2
ralu_lane,excepted_endpoints,0
ralu_lane,exceptions,2
ralu_lane,hold_slack_ns,0.008052
ralu_lane,period_ns,0.952
ralu_lane,power_mw,39.5695
ralu_lane,setup_slack_ns,0.027597
ralu_lane,synth_cells,16709
ralu_lane,timed_endpoints,20318
ralu_lane,wire_length_um,176643
ralu_lane_1150,bench_cycles,1874
ralu_lane_1150,bench_format_change_bubble_cycles,0
ralu_lane_1150,bench_same_row_reissue_cycles,6
ralu_lane_1150,bench_sustained_elements_per_cycle,32
ralu_lane_1150,cell_area_um2,3186.4
ralu_lane_1150,core_area_um2,9969.22
ralu_lane_1150,die_area_um2,10405.2
ralu_lane_1150,excepted_endpoints,0
ralu_lane_1150,exceptions,2
ralu_lane_1150,hold_slack_ns,0.008052
ralu_lane_1150,period_ns,0.869
ralu_lane_1150,power_mw,40.8564
ralu_lane_1150,setup_slack_ns,0.006847
ralu_lane_1150,synth_cells,16709
ralu_lane_1150,timed_endpoints,20318
ralu_lane_1150,wire_length_um,176643
ralu_slicer,bench_cycles,1819
ralu_slicer,bench_format_change_bubble_cycles,0
ralu_slicer,bench_same_row_reissue_cycles,6
ralu_slicer,bench_sustained_elements_per_cycle,32
ralu_slicer,cell_area_um2,4200.28
ralu_slicer,core_area_um2,6261.47
ralu_slicer,die_area_um2,6784.25
ralu_slicer,excepted_endpoints,0
ralu_slicer,exceptions,2
ralu_slicer,hold_slack_ns,0.001428
ralu_slicer,period_ns,0.952
ralu_slicer,power_mw,12.3495
ralu_slicer,setup_slack_ns,0.021872
ralu_slicer,synth_cells,17398
ralu_slicer,timed_endpoints,28754
ralu_slicer,wire_length_um,256638
ralu_slicer_1150,bench_cycles,1874
ralu_slicer_1150,bench_format_change_bubble_cycles,0
ralu_slicer_1150,bench_same_row_reissue_cycles,6
ralu_slicer_1150,bench_sustained_elements_per_cycle,32
ralu_slicer_1150,cell_area_um2,4200.28
ralu_slicer_1150,core_area_um2,6261.47
ralu_slicer_1150,die_area_um2,6784.25
ralu_slicer_1150,excepted_endpoints,0
ralu_slicer_1150,exceptions,2
ralu_slicer_1150,hold_slack_ns,0.001428
ralu_slicer_1150,period_ns,0.869
ralu_slicer_1150,power_mw,13.0403
ralu_slicer_1150,setup_slack_ns,0.001122
ralu_slicer_1150,synth_cells,17398
ralu_slicer_1150,timed_endpoints,28754
ralu_slicer_1150,wire_length_um,256638
ralu_top,bench_cycles,1819
ralu_top,bench_format_change_bubble_cycles,0
ralu_top,bench_same_row_reissue_cycles,6
ralu_top,bench_sustained_elements_per_cycle,32
ralu_top,cell_area_um2,14156
ralu_top,core_area_um2,94753.7
ralu_top,die_area_um2,96118.8
ralu_top,excepted_endpoints,384
ralu_top,exceptions,22
ralu_top,hold_slack_ns,0.006449
ralu_top,max_delays_ns,5.952
ralu_top,period_ns,0.952
ralu_top,power_mw,187.317
ralu_top,setup_slack_ns,0.099598
ralu_top,synth_cells,46308
ralu_top,timed_endpoints,99594
ralu_top,wire_length_um,814591
ralu_top_1150,bench_cycles,1874
ralu_top_1150,bench_format_change_bubble_cycles,0
ralu_top_1150,bench_same_row_reissue_cycles,6
ralu_top_1150,bench_sustained_elements_per_cycle,32
ralu_top_1150,cell_area_um2,14156
ralu_top_1150,core_area_um2,94753.7
ralu_top_1150,die_area_um2,96118.8
ralu_top_1150,excepted_endpoints,384
ralu_top_1150,exceptions,22
ralu_top_1150,hold_slack_ns,0.006449
ralu_top_1150,max_delays_ns,5.869
ralu_top_1150,period_ns,0.869
ralu_top_1150,power_mw,194.239
ralu_top_1150,setup_slack_ns,0.016598
ralu_top_1150,synth_cells,46308
ralu_top_1150,timed_endpoints,99594
ralu_top_1150,wire_length_um,814591
ralu_top_apb_abandoned,bench_cycles,1819
ralu_top_apb_abandoned,bench_format_change_bubble_cycles,0
ralu_top_apb_abandoned,bench_same_row_reissue_cycles,6
ralu_top_apb_abandoned,bench_sustained_elements_per_cycle,32
ralu_top_apb_abandoned,cell_area_um2,13622.2
ralu_top_apb_abandoned,core_area_um2,94753.7
ralu_top_apb_abandoned,die_area_um2,96118.8
ralu_top_apb_abandoned,excepted_endpoints,384
ralu_top_apb_abandoned,exceptions,22
ralu_top_apb_abandoned,hold_slack_ns,0.005256
ralu_top_apb_abandoned,max_delays_ns,5.952
ralu_top_apb_abandoned,period_ns,0.952
ralu_top_apb_abandoned,power_mw,205.335
ralu_top_apb_abandoned,setup_slack_ns,0.031585
ralu_top_apb_abandoned,synth_cells,46291
ralu_top_apb_abandoned,timed_endpoints,99590
ralu_top_apb_abandoned,wire_length_um,816724
