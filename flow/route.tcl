# Detailed routing

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
open_stage grt [setting CORNERS]
read_guides [result grt.guide]

# Route on the tracks
set route_args [list -droute_end_iter [setting DETAILED_ROUTE_ITERATIONS 64] \
  -droute_time_limit [setting DETAILED_ROUTE_TIME_LIMIT 1200] \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M6]]
detailed_route -output_drc [report route_drc.rpt] {*}$route_args -verbose 1
progress "router violations: [detailed_route_num_drvs]"

# Nets at the router's markers, and those of the macro pins beside them
proc marked_nets { report_file } {
  set file [open $report_file]
  set text [read $file]
  close $file
  set names {}
  foreach { - name } [regexp -all -inline {net:(\S+)} $text] {
    set net [[block] findNet $name]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } && $name ni $names } {
      lappend names $name
    }
  }
  set reach [setting ROUTE_RETRY_REACH 0.6]
  foreach { - x1 y1 x2 y2 } [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach inst [macros] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } || [$net getName] in $names } {
          continue
        }
        set box [$iterm getBBox]
        if { [um [$box xMax]] > $x1 - $reach && [um [$box xMin]] < $x2 + $reach
             && [um [$box yMax]] > $y1 - $reach && [um [$box yMin]] < $y2 + $reach } {
          lappend names [$net getName]
        }
      }
    }
  }
  return $names
}

# Where markers stay at pins, take the wires of those nets and their neighbours at the macro pins away and route
# them again, so that they find other ways into the pins. This is for a few markers; a layout with many more has
# a cause that no second try mends.
set retry_limit [setting ROUTE_RETRY_LIMIT 200]
for { set round 1 } { $round <= [setting ROUTE_RETRIES 3] && [detailed_route_num_drvs] > 0
      && [detailed_route_num_drvs] <= $retry_limit } { incr round } {
  set names [marked_nets [report route_drc.rpt]]
  foreach name $names {
    set wire [[[block] findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc [report route_drc.rpt] {*}$route_args -verbose 1
  progress "round $round: [llength $names] nets routed again, router violations: [detailed_route_num_drvs]"
}

# Repair what the extracted wires miss, routing each round again, once the route is nearly clean
# Setup is repaired back to its margin, not only where it misses. The earlier stages repair on estimates, which
# read the SLICER's ingress paths up to 30 ps better than the extracted wires did.
extract_for_timing
set setup [worst_slack -max]
set hold [worst_slack -min]
progress [format "extracted: setup %.1f ps, hold %.1f ps" $setup $hold]
if { ($setup < [setting SETUP_SLACK_MARGIN 0] || $hold < 0) && [detailed_route_num_drvs] <= $retry_limit } {
  repair_routed $route_args
  progress "router violations after repair: [detailed_route_num_drvs]"

  # Extract again, since the repair leaves its own quicker estimate behind
  extract_for_timing
  progress [format "extracted after repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement

# Judge the routed wires
set figures [insertion_figures clk]
dict set figures router_violations [detailed_route_num_drvs]
stage_figures route $figures

save_stage route
