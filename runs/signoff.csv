name,figure,value
ralu_lane,bench_cycles,1819
ralu_lane,bench_format_change_bubble_cycles,0
ralu_lane,bench_same_row_reissue_cycles,6
ralu_lane,bench_sustained_elements_per_cycle,32
ralu_lane,cell_area_um2,3145.33
ralu_lane,core_area_um2,9969.22
ralu_lane,die_area_um2,10405.2
ralu_lane,excepted_endpoints,0
ralu_lane,exceptions,2
ralu_lane,hold_slack_ns,0.005647
ralu_lane,period_ns,0.952
ralu_lane,power_mw,44.0959
ralu_lane,setup_slack_ns,0.011964
ralu_lane,synth_cells,16760
ralu_lane,timed_endpoints,20234
ralu_lane,wire_length_um,175667
ralu_slicer,bench_cycles,1819
ralu_slicer,bench_format_change_bubble_cycles,0
ralu_slicer,bench_same_row_reissue_cycles,6
ralu_slicer,bench_sustained_elements_per_cycle,32
ralu_slicer,cell_area_um2,4168.25
ralu_slicer,core_area_um2,6306.84
ralu_slicer,die_area_um2,6830.09
ralu_slicer,excepted_endpoints,0
ralu_slicer,exceptions,2
ralu_slicer,hold_slack_ns,0.002487
ralu_slicer,period_ns,0.952
ralu_slicer,power_mw,13.3685
ralu_slicer,setup_slack_ns,0.016071
ralu_slicer,synth_cells,18754
ralu_slicer,timed_endpoints,28436
ralu_slicer,wire_length_um,265582
ralu_top,bench_cycles,1819
ralu_top,bench_format_change_bubble_cycles,0
ralu_top,bench_same_row_reissue_cycles,6
ralu_top,bench_sustained_elements_per_cycle,32
ralu_top,cell_area_um2,13622.2
ralu_top,core_area_um2,94753.7
ralu_top,die_area_um2,96118.8
ralu_top,excepted_endpoints,384
ralu_top,exceptions,22
ralu_top,hold_slack_ns,0.005257
ralu_top,max_delays_ns,5.952
ralu_top,period_ns,0.952
ralu_top,power_mw,205.335
ralu_top,setup_slack_ns,0.031585
ralu_top,synth_cells,46361
ralu_top,timed_endpoints,99590
ralu_top,wire_length_um,816717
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
