# Parasitics of a routed DEF

# The place and route tool's own extraction reads every level's wires about 8.5% heavier in capacitance than the
# sign-off command's, which OpenROAD's extractor makes from the same rules. This script runs in OpenROAD, so that
# the ECO stage, the final stage and the hand-off views time the wires that sign-off times.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RC_DEF)

# Take the vias' resistance from the kit's RC settings, which are in kilohms
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $handle]
close $handle
set vias 0
foreach { - layer resistance } [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr { 1000.0 * $resistance }]
  incr vias
}
if { $vias == 0 } {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

# Extract with the rules' first model, the only one that the kit's rules hold
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RC_SPEF)
puts "extracted [file tail $::env(RC_DEF)] into [file tail $::env(RC_SPEF)] with $vias via resistances"
