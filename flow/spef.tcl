# Parasitics of a routed level at one extraction corner

source $::env(FLOW_DIR)/common.tcl

set corner $::env(RC_CORNER)
read_views
read_db [result final.odb]

# Pick the corner's model in the rules and stop where the rules have no such model
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set handle [open $rules]
set text [read $handle]
close $handle
if { ![regexp -line {^DensityRate\s+(\d+)} $text -> models] } {
  error "no DensityRate line in $rules"
}
set model [setting RC_MODEL 0]
if { $model >= $models } {
  error "$rules holds $models RC model(s), so the $corner corner's model $model is missing"
}
define_process_corner -ext_model_index $model $corner
progress "$corner RC: model $model of the $models in [file tail $rules]"

# Extract as the final stage does, and write the corner's file
extract_for_timing
file mkdir [result spef]
write_spef [result spef/$::env(DESIGN_NAME)_$corner.spef]
progress "wrote spef/$::env(DESIGN_NAME)_$corner.spef"
