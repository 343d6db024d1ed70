# Hand-off constraints of a routed level

# Read one corner, as sign-off times each corner in a session of its own and takes its own reference pins there
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)

# Read the committed constraints behind the tree, so that each port delay takes the register nearest the mean
# clock arrival as its reference pin. The grade's core period must be given, because the constraints fall back
# to 952 ps without it.
if { ![info exists ::env(CORE_PERIOD_PS)] } {
  error "CORE_PERIOD_PS is not set"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write them flat, every reference as a pin
set written $::env(OUTPUT).written
write_sdc -no_timestamp -digits 3 $written
set input [open $written]
set text [read $input]
close $input
file delete $written
set output [open $::env(OUTPUT) w]
puts $output "# $::env(DESIGN_NAME), $::env(MODE) mode at the $corner corner and a core period of $::env(CORE_PERIOD_PS) ps,\
 written from [file tail $::env(SDC_FILE)] on the routed level"
puts $output "# Times in ps and capacitances in fF. Each port delay counts from the clock arrival at its -reference_pin."
puts $output [string trimright $text]
close $output

# Record each reference pin's clock arrival, midway between early and late
set references {}
foreach { - pin } [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if { $pin ni $references } {
    lappend references $pin
  }
}
set table [open [file rootname $::env(OUTPUT)]_references.tsv w]
puts $table "pin\tarrival_ps"
foreach pin $references {
  sta::redirect_string_begin
  report_arrival -digits 3 [get_pins $pin]
  set report [sta::redirect_string_end]
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late] } {
    error "no rising clock arrival at $pin"
  }
  puts $table [format "%s\t%.2f" $pin [expr { ($early + $late) / 2.0 }]]
}
close $table
puts "\[$::env(DESIGN_NAME)\] $::env(MODE) constraints at the $corner corner written with [llength $references] reference pin(s)"
