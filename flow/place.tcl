# Placement

source $::env(FLOW_DIR)/common.tcl

open_stage pdn
set_routing_layers -signal [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M6] \
  -clock [setting MIN_CLK_ROUTING_LAYER M4]-[setting MAX_ROUTING_LAYER M6]
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M6] \
  [setting ROUTING_LAYER_ADJUSTMENT 0.25]
if { [setting MAX_FANOUT] ne "" } {
  set_max_fanout [setting MAX_FANOUT] [current_design]
}

# Buffer every data port, so that a port drives one cell and the hold repair of a fanned-out input pads that cell's
# net once, at the port
buffer_ports -buffer_cell [setting PORT_BUFFER_CELL BUFx2_ASAP7_75t_R]

# Put the buffer of a port that runs straight into a partition on the line between the port and the partition's
# pin. Global placement keeps cells out of the soft blockages over channels and margins, where these buffers belong,
# and run 5 found them far from both ends; detailed placement then legalizes them where they are put. Neighbouring
# ports take turns over PORT_BUFFER_COLUMNS points along the line, so that the buffers' pin access spreads out.
proc place_straight_port_buffers {} {
  set moves {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if { ![string match BUF* [[$buffer getMaster] getName]] } {
        continue
      }
      foreach other [$buffer getITerms] {
        if { $other eq $iterm || [$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL" } {
          continue
        }
        foreach far [[$other getNet] getITerms] {
          if { [[[$far getInst] getMaster] getName] in [setting PARTITION_CELLS "ralu_lane ralu_slicer"] } {
            set port [[lindex [$bterm getBPins] 0] getBBox]
            set pin [$far getBBox]
            lappend moves [list $buffer [$port xCenter] [$port yCenter] [$pin xCenter] [$pin yCenter]]
          }
        }
      }
    }
  }
  set columns [setting PORT_BUFFER_COLUMNS 1]
  set rank 0
  foreach move [lsort -real -index 2 [lsort -real -index 1 $moves]] {
    lassign $move buffer port_x port_y pin_x pin_y
    set share [expr { double($rank % $columns + 1) / ($columns + 1) }]
    set x [expr { round($port_x + $share * ($pin_x - $port_x) - [[$buffer getMaster] getWidth] / 2) }]
    set y [expr { round($port_y + $share * ($pin_y - $port_y)) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr rank
  }
  progress "$rank port buffers placed between their ports and partition pins, over $columns points"
}

# Place for timing, with the clock tree still ideal
set density [setting PLACE_DENSITY 0.65]
global_placement -timing_driven -routability_driven -density $density {*}[placement_options]
place_straight_port_buffers
progress "global placement done"

# Stitch the scan chains by location, then let placement follow the new nets
source $::env(FLOW_DIR)/scan_stitch.tcl
buffer_every_port 0
global_placement -incremental -timing_driven -routability_driven -density $density
place_straight_port_buffers

# Add the spare cells, which detailed placement legalizes
source $::env(FLOW_DIR)/spares.tcl

# Repair slew, load and fanout, buffer scan_en, then legalize
estimate_parasitics -placement
repair_design
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  repair_tie_fanout -separation 1.0 [lib_port {*}$tie]
}
detailed_placement
improve_placement

# Repair setup against the ideal clock
estimate_parasitics -placement
repair_setup -setup_margin [setting SETUP_SLACK_MARGIN 0] -repair_tns [setting TNS_END_PERCENT 100]
detailed_placement
spare_top_up
check_placement

# Judge the placement
estimate_parasitics -placement
report_design_area > [report place_area.rpt]
report_wns > [report place_wns.rpt]
report_tns >> [report place_wns.rpt]
report_worst_slack -max >> [report place_wns.rpt]
report_worst_slack -min >> [report place_wns.rpt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields { fanout capacitance slew } \
  -format full_clock_expanded > [report place_setup_paths.rpt]
report_checks -path_delay min -group_path_count 5 > [report place_hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report place_electrical.rpt]
report_cell_usage > [report place_cells.rpt]
report_logic_depth_histogram > [report place_depth.rpt]
report_design_area
report_wns
report_tns
spare_judgement [report place_spares.txt]

save_stage place
write_verilog -remove_cells [setting TAP_CELL_NAME] [result place.v]

# Probe the routing demand of the placement; the routes are not kept
if { [setting PLACE_ROUTE_PROBE 1] } {
  global_route -allow_congestion -skip_large_fanout_nets [setting ROUTE_PROBE_FANOUT 200] \
    -congestion_report_file [report place_congestion.rpt]
}
