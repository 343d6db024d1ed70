# Abstract and timing views of a partition

source $::env(FLOW_DIR)/common.tcl

# One corner a session, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
set source [setting VIEW_SOURCE final]
read_views [list $corner]
read_db [result $source.odb]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer [setting CTS_WIRE_LAYER M5]

# Leave the driving cells out of the constraints, since a model would count the clock driver into every arc
set text [read [set file [open $::env(SDC_FILE)]]]
close $file
set views [result views]
file mkdir $views
set sdc [open $views/model_$corner.sdc w]
set drivers [open $views/drivers_$corner.sdc w]
foreach line [split $text \n] {
  if { [string match *set_driving_cell* $line] } {
    puts $drivers $line
  } else {
    puts $sdc $line
  }
}
close $sdc
close $drivers

# Behind the tree the clock is propagated. A routed partition has extracted wires, an unrouted one estimates from
# its global routes or its placement, and its views say so in source_CORNER.txt.
if { $source ne "place" } {
  set ::clock_tree_built 1
}
read_sdc $views/model_$corner.sdc
if { $source ne "place" } {
  set_propagated_clock [all_clocks]
}
switch $source {
  final {
    extract_for_timing
    set wires "extracted wires"
  }
  grt {
    read_guides [result grt.guide]
    estimate_parasitics -global_routing
    set wires "estimates from global routes, NOT ROUTED"
  }
  default {
    estimate_parasitics -placement
    set wires "estimates from the placement, NOT ROUTED"
  }
}

set liberty $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $liberty
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# The top's models keep the minimum periods that the model writer gives: its clocks and port budgets are several,
# and the derivation below holds for a partition's one clock and one port budget.
set derivation ""
if { [setting TOP_CLOCK_PLAN 0] != 1 } {
  # Replace the model's minimum period of clk with the block's own. In both partitions' slow views of release 1.2
  # the model writer gave 868.99652 ps, the constraints' period less 4 ppm, and not a limit of the block. Register
  # paths need the period less their worst setup slack. A port path keeps the share of the period that the port budget
  # leaves inside the block, so it needs the period less its slack over that share. The larger figure is the minimum.

  # Read the model's minimum-period check
  set file [open $liberty r]
  fconfigure $file -translation binary
  set text [read $file]
  close $file
  set check {(related_pin : "clk";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[0-9.]+}
  append check {("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+("\);)}
  if { [regexp -all {timing_type : minimum_period;} $text] != 1 || ![regexp $check $text] } {
    error "$liberty has no single minimum-period check of clk to replace"
  }

  # Put the driving cells back, so that the slack is that of the whole constraints. The input drivers take about
  # 15 ps from the SLICER's ingress paths at SS.
  read_sdc $views/drivers_$corner.sdc

  # Time a routed partition on the ECO's extraction, which matches sign-off's. On the router's own extraction the
  # SLICER's ingress paths read 7.7 ps worse than sign-off at SS, and the view gave 882.3 ps where sign-off met 869.
  if { $source eq "final" } {
    read_spef [result final.spef]
    set wires "$wires (minimum period on the ECO's extraction)"
  }

  # Take the share inside the block from the constraints' port budget
  set clock_period [get_property [get_clocks clk] period]
  if { ![info exists ::budget] || ![info exists ::period] || $::period != $clock_period } {
    error "the constraints give no port budget (budget) of the clk period (period)"
  }
  set inside [expr { 1.0 - double($::budget) / $::period }]

  # Find the worst setup slack of register paths and of port paths
  if { [llength [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to [all_outputs]]] } {
    error "a path runs from an input to an output, and has no share of the period of its own"
  }
  set register_slacks {}
  foreach end [find_timing_paths -path_delay max -from [all_registers] -group_path_count 1000000 -endpoint_path_count 1] {
    if { ![get_property [get_property $end endpoint] is_port] } {
      lappend register_slacks [get_property $end slack]
    }
  }
  set port_slacks {}
  foreach end [concat [find_timing_paths -path_delay max -from [all_inputs -no_clocks]] \
                 [find_timing_paths -path_delay max -to [all_outputs]]] {
    lappend port_slacks [get_property $end slack]
  }
  if { ![llength $register_slacks] || ![llength $port_slacks] } {
    error "no timed register path or no timed port path, so the minimum period can't be derived"
  }
  set register_slack [tcl::mathfunc::min {*}$register_slacks]
  set port_slack [tcl::mathfunc::min {*}$port_slacks]
  set register_period [expr { $clock_period - $register_slack }]
  set port_period [expr { $clock_period - $port_slack / $inside }]
  set minimum_period [format %.5f [expr { max($register_period, $port_period) }]]

  # Write the larger period into both values of the check
  regsub $check $text "\\1$minimum_period\\2$minimum_period\\3" text
  set file [open $liberty w]
  fconfigure $file -translation binary
  puts -nonewline $file $text
  close $file
  set derivation [format "register paths %g - %.3f = %.3f ps, port paths %g - %.3f / %g = %.3f ps" $clock_period \
    $register_slack $register_period $clock_period $port_slack $inside $port_period]
  progress "minimum period of clk at the $corner corner $minimum_period ps: $derivation"
}

set note [open $views/source_$corner.txt w]
puts $note "$::env(DESIGN_NAME) $corner views from [result $source.odb], $wires, constraints at a core period of\
 [setting CORE_PERIOD_PS 952] ps"
if { $derivation ne "" } {
  puts $note "minimum period of clk $minimum_period ps, from the worst setup slack under the whole constraints, driving\
 cells included: $derivation"
} else {
  puts $note "minimum periods as the model writer gives them, not derived for the top"
}
close $note
progress "$corner views written from the $source database, $wires"
