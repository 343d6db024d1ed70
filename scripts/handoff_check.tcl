# Timing of the handed-off top at one corner and mode

proc step { name } {
  puts "STEP $name"
  flush stdout
}

# Read the kit's cells at the corner, then the partitions' views
step kit
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
step views
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

step netlist
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

step parasitics
read_spef $::env(SPEF)

step constraints
read_sdc $::env(SDC_FILE)

# Count drivers that have loads and no parasitics
step timing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    continue
  }
  # A spare cell's output has no net, which the timer gives as NULL
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr loaded
  }
}

# Keep the constraint check out of the log, which is scanned for warnings
sta::redirect_string_begin
check_setup -verbose
set constraints [sta::redirect_string_end]
set file [open $::env(REPORT_PREFIX)_check_setup.rpt w]
puts $file $constraints
close $file

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_PREFIX)_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_PREFIX)_hold.rpt
puts "RESULT setup_wns_ps [format %.1f [worst_slack -max]]"
puts "RESULT hold_wns_ps [format %.1f [worst_slack -min]]"
puts "RESULT loaded_unannotated $loaded"
puts "RESULT check_setup_warnings [regexp -all -line {^Warning} $constraints]"
step done
