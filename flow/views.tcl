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
foreach line [split $text \n] {
  if { ![string match *set_driving_cell* $line] } {
    puts $sdc $line
  }
}
close $sdc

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

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
set note [open $views/source_$corner.txt w]
puts $note "$::env(DESIGN_NAME) $corner views from [result $source.odb], $wires, constraints at a core period of\
 [setting CORE_PERIOD_PS 952] ps"
close $note
progress "$corner views written from the $source database, $wires"
