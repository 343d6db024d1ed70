# Layout steps in laypnr's own commands

proc placement_options {} {
  return [list -random_seed [setting PLACE_SEED 1]]
}

# Bound the skew, which the tree builder would otherwise spend on timing, and let a partition clone its clock gates
proc clock_tree_options {} {
  set options [list -max_skew [setting CTS_MAX_SKEW 30] -max_sink_slew [setting CTS_MAX_SINK_SLEW 50]]
  if { [setting CTS_CLONE_GATES 0] == 1 } {
    lappend options -clone_clock_gates
  }
  return $options
}

# Rebuild no cones of logic in setup repair unless SETUP_REBUILD_LOGIC is 1. With SLVT at 0.869 ns the repair
# rebuilt 66 cones in the LANE, and the LANE's equivalence check, 27 s in release 1.1, had not ended after 18
# minutes (run 15).
proc setup_repair_options {} {
  # Price a percent of the period against cell area where a level sets PNR_AREA_PER_PERIOD (the timing ECO's
  # settings alone carry it). At the router's default of 1.2, 3 near the target, the SLICER's ECO stopped short of
  # its margin with room for cells left (run 20).
  if { [setting PNR_AREA_PER_PERIOD] ne "" } {
    set_opt_config -area_per_period [setting PNR_AREA_PER_PERIOD]
  }
  if { [setting SETUP_REBUILD_LOGIC 0] == 1 } {
    return {}
  }
  return [list -skip_remap]
}

proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

proc check_routed_wires { report_file } {
  detailed_route -check_only -output_drc $report_file \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M6]
  return [detailed_route_num_drvs]
}

proc wiring_faults {} {
  return [check_wiring]
}

# Repair on the extracted wires, routing each round again and undoing rounds that make things worse
proc repair_routed { route_args } {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  repair_routed_timing -rounds [setting ROUTED_REPAIR_ROUNDS 3] -setup_margin [setting SETUP_SLACK_MARGIN 0] \
    -repair_args [setup_repair_options] \
    -hold_margin [setting ROUTED_HOLD_MARGIN 0] -route_args $route_args
}
