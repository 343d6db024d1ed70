# Final database, netlist and figures

source $::env(FLOW_DIR)/common.tcl

# Read the ECO stage's extraction, which matches sign-off's, before the constraints
set ::clock_tree_built 1
open_stage eco [setting CORNERS] read_eco_parasitics

# Check the wires and count what the router left
set violations [check_routed_wires [report final_drc.rpt]]
set wiring [wiring_faults]

# Keep the extracted wires
file copy -force [result eco.spef] [result final.spef]

# Judge the routed level
set figures [insertion_figures clk]
set hold_area 0.0
set hold_count 0
foreach inst [[block] getInsts] {
  if { [regexp {^(hold[0-9]+|hold_end_[0-9]+_[0-9]+)$} [$inst getName]] } {
    set hold_area [expr { $hold_area + [area_of [$inst getMaster]] }]
    incr hold_count
  }
}
dict set figures hold_cells $hold_count
dict set figures hold_area_pct [format %.2f [expr { 100.0 * $hold_area / [cell_area] }]]
dict set figures router_violations $violations
dict set figures wiring_faults $wiring
report_wire_length -detailed_route -summary
set total 0
foreach net [[block] getNets] {
  set wire [$net getWire]
  if { $wire ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
    incr total [$wire getLength]
  }
}
set total [um $total]
dict set figures wire_length_um [format %.0f $total]
# Worst paths between registers, which flat timing compares with the same paths inside the hierarchy
foreach corner [setting CORNERS slow] {
  foreach side { max min } {
    set path [lindex [find_timing_paths -path_delay $side -from [all_registers] -to [all_registers] -scenes $corner \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if { $path eq "" } {
      error "no $side path between registers at the $corner corner"
    }
    dict set figures registers_${side}_${corner}_ps [format %.1f [get_property $path slack]]
  }
}
stage_figures final $figures

# Set each partition port's extracted clock arrival beside its budget
if { [file exists [report clock_budget.tsv]] } {
  set handle [open [report clock_budget.tsv]]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  set table [open [report clock_budget_final.tsv] w]
  puts $table "[lindex $rows 0]\textracted_port_arrival_ps"
  foreach row [lrange $rows 1 end] {
    set instance [lindex [split $row \t] 0]
    if { $instance eq "top" } {
      lassign [dict get [insertion clk [lindex [setting CORNERS slow] 0]] flops] arrival
    } else {
      set arrival [clock_arrival $instance/clk [lindex [setting CORNERS slow] 0]]
    }
    puts $table [format "%s\t%.1f" $row $arrival]
    progress [format "clock budget %s: %s, extracted %.1f ps" $instance [lindex [split $row \t] 3] $arrival]
  }
  close $table
}
foreach corner [setting CORNERS slow] {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
    > [report final_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
    > [report final_hold_$corner.rpt]
}
report_clock_skew > [report final_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report final_electrical.rpt]
report_cell_usage > [report final_cells.rpt]
report_design_area

# Write the hand-off files
write_db [result final.odb]
write_def [result final.def]
# Leave the fill and the taps out of the netlist, since they hold no logic
write_verilog -remove_cells [concat [setting FILL_CELLS] [setting TAP_CELL_NAME]] [result final.v]
progress "saved final"
