# Abstract and timing views of a partition

source $::env(FLOW_DIR)/common.tcl

read_views
read_db [result place.odb]
source $::env(PLATFORM_DIR)/setRC.tcl

# Leave the driving cells out of the constraints, since a model would count the clock driver into every arc
set text [read [set file [open $::env(SDC_FILE)]]]
close $file
set views [result views]
file mkdir $views
set sdc [open $views/model.sdc w]
foreach line [split $text \n] {
  if { ![string match *set_driving_cell* $line] } {
    puts $sdc $line
  }
}
close $sdc
read_sdc $views/model.sdc

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
write_timing_model -library_name $::env(DESIGN_NAME)_slow $views/$::env(DESIGN_NAME)_slow.lib
progress "views written"
