# Synthesis of one level

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count [setting SYNTH_THREADS 1]

# Read the slow corner, standard cells first, macros last
read_liberty -dont_use [setting SYNTH_DONT_USE_CELLS] {*}[setting SYNTH_LIB_FILES $::env(LIB_FILES)]
read_lef $::env(TECH_LEF)
read_lef {*}$::env(SC_LEF) {*}[setting SYNTH_LEFS]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Give every constant port its own tie cell, so that scan stitching can take it away
set_tie_cells -per_port -high [setting TIEHI_CELL_AND_PORT] -low [setting TIELO_CELL_AND_PORT]

# Keep registers by name and polarity, for the RTL check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set options [list -top $top -ignore_assertions]
foreach dir [setting VERILOG_INCLUDE_DIRS] { lappend options -include $dir }
foreach module [setting SYNTH_BLACKBOXES] { lappend options -blackbox $module }
read_rtl {*}$options {*}$::env(VERILOG_FILES)

# The constraints at synthesis's own core period (SYNTH_CORE_PERIOD_PS), which the layout stages may shorten
if { [setting SYNTH_CORE_PERIOD_PS] ne "" } {
  set ::env(CORE_PERIOD_PS) [setting SYNTH_CORE_PERIOD_PS]
}
read_sdc -read_dir [setting SDC_READ_DIR .] $::env(SDC_FILE)

synthesize -effort [setting SYNTH_EFFORT medium] -stages $results/synth_stages

# Write the netlist and the reports
write_netlist $results/synth.v
write_register_record $results/synth_registers.tsv
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_memories > $reports/synth_memories.rpt
report_estimate -path_count 20 > $reports/synth_estimate.rpt
report_checks -path_count 20 -group_path_count 5 -fields {fanout} > $reports/synth_paths.rpt
report_wns -max > $reports/synth_wns.rpt
report_tns -max >> $reports/synth_wns.rpt
