# Worst slack at every port of a routed level, at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# List setup and hold slack of each data port, the worst over its paths, INF where no check reaches it
set clock_ports [get_ports -quiet [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set table [open $::env(OUTPUT) w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  if { $port in $clock_ports } {
    continue
  }
  set row [list [get_full_name $port] [get_property $port direction]]
  foreach side { max min } {
    set slack [get_property $port slack_$side]
    lappend row [expr { $slack eq "" || abs($slack) > 1e20 ? "INF" : [format %.3f $slack] }]
  }
  puts $table [join $row \t]
  incr count
}
close $table
puts "\[$::env(DESIGN_NAME)\] slack of $count ports written to [file tail $::env(OUTPUT)]"
