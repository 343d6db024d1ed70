# Clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macro_clocks.tcl
source $::env(FLOW_DIR)/useful_skew.tcl

# Price clock wires as the M5 they are mostly routed on, not at the platform's clock estimate (open_stage)
open_stage place [setting CORNERS]
estimate_parasitics -placement
lock_port_buffers

# Build the tree over the flops and their clock gates, with the SRAM clock gates or the partitions apart
set top_level [expr { [setting TOP_CLOCK_PLAN 0] == 1 }]
if { $top_level } {
  source $::env(FLOW_DIR)/top_clocks.tcl
  detach_partition_clocks
} else {
  detach_sram_gates
}
clock_tree_synthesis {*}[clock_tree_options] {*}[setting CTS_ARGS]
report_cts -out_file [report cts_tree.rpt]

# Stitch the chains again, now by leaf clock net
# A shift link between two leaves sees their skew and on-chip variation, and the hold repair pads nearly every one.
set scan_stitch_order leaf
source $::env(FLOW_DIR)/scan_stitch.tcl
buffer_every_port 1 scan_*

# Re-read the constraints now that the tree is built, so that the port budgets count from the mean clock arrival
# Price the tree's wires first, since the reference pin of the budgets is chosen as the constraints are read
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if { $top_level } {
  build_trunk
} else {
  attach_sram_gates
}
detailed_placement
estimate_parasitics -placement
repair_design

# Give the clock gates that CTS_SLVT_GATES names the SLVT twin of their size. An enable that comes from a port late
# in the cycle meets the gate about 7 ps sooner at SS.
set slvt_gates {}
foreach pattern [setting CTS_SLVT_GATES] {
  foreach cell [get_cells $pattern] {
    set inst [[block] findInst [get_full_name $cell]]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(ICG.*)_ASAP7_75t_[A-Z]+$} $master -> base] } {
      error "CTS_SLVT_GATES: $master of [$inst getName] is not a clock gate"
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if { $twin eq "NULL" } {
      error "CTS_SLVT_GATES: no SLVT twin of $master for [$inst getName]"
    }
    $inst swapMaster $twin
    lappend slvt_gates $inst
    estimate_parasitics -placement
    progress "clock gate [$inst getName]: $master to [$twin getName]"
  }
}

# Derive the useful skew once slew and load are repaired. The stitch by leaf leaves long scan links on the flops'
# outputs, whose slew would put far more paths short than timing repair will find.
if { [setting CTS_USEFUL_SKEW] ne "" } {
  derive_useful_skew
  detailed_placement
  estimate_parasitics -placement
}

# Keep the SLVT clock gates from here on, since the repairs have SLVT clock gates barred and would swap them back
foreach inst $slvt_gates {
  $inst setDoNotTouch 1
}

# Repair setup, then hold at both corners; the hold cells are counted apart
set margin [setting HOLD_SLACK_MARGIN 5]
repair_setup -setup_margin [setting SETUP_SLACK_MARGIN 0] -repair_tns [setting TNS_END_PERCENT 100]
set before_hold [instance_names]
repair_hold $margin
lassign [added_area $before_hold] hold_count hold_area
detailed_placement
check_placement
estimate_parasitics -placement

# Judge the tree and the repairs
set figures [insertion_figures clk]
dict set figures hold_cells $hold_count
dict set figures hold_cell_area_um2 [format %.1f $hold_area]
dict set figures hold_area_pct [format %.2f [expr { 100.0 * $hold_area / [cell_area] }]]
stage_figures cts $figures
report_clock_skew > [report cts_skew.rpt]
report_clock_latency > [report cts_latency.rpt]
foreach corner [setting CORNERS slow] {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > [report cts_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > [report cts_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report cts_electrical.rpt]
report_cell_usage > [report cts_cells.rpt]
report_design_area

save_stage cts
