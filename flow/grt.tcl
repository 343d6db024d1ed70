# Global routing

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
open_stage cts [setting CORNERS]
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M6] \
  [setting ROUTING_LAYER_ADJUSTMENT 0.25]

# Route on the gcell grid; a level may go on past overflow (GRT_ALLOW_CONGESTION) to see how far it routes
set congestion [expr { [setting GRT_ALLOW_CONGESTION 0] == 1 ? "-allow_congestion" : "" }]
global_route -congestion_report_file [report grt_congestion.rpt] -verbose {*}$congestion
estimate_parasitics -global_routing
progress "before repair: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Repair on the routed estimates, and route the changed nets again
# A level may leave hold to the tree's stage and to the extracted wires (GRT_REPAIR_HOLD 0). The global routes put
# the clock tree about 20 ps late and spread its arrivals far wider than extraction does, and at the SLICER the
# padding for them cost the ingress paths their setup margin.
global_route -start_incremental
repair_scan_enable
repair_design
repair_setup -setup_margin [setting SETUP_SLACK_MARGIN 0] -repair_tns [setting TNS_END_PERCENT 100]
set before_hold [instance_names]
if { [setting GRT_REPAIR_HOLD 1] == 1 } {
  repair_hold [setting HOLD_SLACK_MARGIN 5]
}
lassign [added_area $before_hold] hold_count hold_area
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [report grt_congestion_final.rpt]
estimate_parasitics -global_routing

# Judge the routes
set figures [insertion_figures clk]
dict set figures hold_cells_added $hold_count
dict set figures hold_cell_area_added_um2 [format %.1f $hold_area]
stage_figures grt $figures
report_wire_length -global_route -summary > [report grt_wire_length.rpt]
foreach corner [setting CORNERS slow] {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > [report grt_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 10 > [report grt_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report grt_electrical.rpt]

save_stage grt
write_guides [result grt.guide]
