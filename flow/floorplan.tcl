# Floorplan

source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog [result synth.v]
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set site_width 0.054
set row_height 0.270

# Sum the synthesized cells and the macros by their footprints
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area_of $master] }]
    incr macro_count
  } else {
    set cell_area [expr { $cell_area + [area_of $master] }]
  }
}
progress [format "synthesized cells %.1f um2, %d macros %.1f um2" $cell_area $macro_count $macro_area]

# Count the scan flops at their own size, since they replace the plain ones before placement
set scan_area [scan_growth]
set cell_area [expr { $cell_area + $scan_area }]
progress [format "cells after the scan swap %.1f um2 (%.1f um2 more)" $cell_area $scan_area]

# Size the core at the starting utilization, scan flops and macros counted; a level script may give its own outline
proc level_outline { cell_area macro_area } {
  set utilization [expr { [setting CORE_UTILIZATION 62] / 100.0 }]
  set aspect [setting CORE_ASPECT_RATIO 1.0]
  set margin [setting CORE_MARGIN 1.08]
  set core_area [expr { ($cell_area + $macro_area) / $utilization }]
  set width [snap_up [expr { sqrt($core_area / $aspect) }] [expr { 4 * $::site_width }]]
  set height [snap_up [expr { $core_area / $width }] [expr { 2 * $::row_height }]]
  set die [list 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]]
  set core [list $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
  return [list $die $core]
}

if { [setting FLOORPLAN_LEVEL_TCL] ne "" } {
  source [setting FLOORPLAN_LEVEL_TCL]
}

lassign [level_outline $cell_area $macro_area] die core
progress "die {$die} core {$core}"
initialize_floorplan -die_area $die -core_area $core -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the macros, pins and blockages of this level
if { [info procs level_floorplan] ne "" } {
  level_floorplan
}

# Cut the rows around the macros and add the well taps
set halo [setting MACRO_HALO "1.0 0.54"]
tapcell -distance [setting TAPCELL_DISTANCE 25] \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $halo 0] \
  -halo_width_y [lindex $halo 1]

source $::env(FLOW_DIR)/scan_swap.tcl

# Put every clock gate on the clock tree's threshold flavor, so that all branches of the tree scale alike from the
# slow to the fast corner and port budgets that count from the mean arrival hold at both
set flavor [setting CLOCK_FLAVOR L]
set gates 0
foreach inst [[block] getInsts] {
  if { [regexp {^(ICGx[0-9p]+(DC)?)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size - current]
       && $current ne $flavor } {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavor]
    incr gates
  }
}
progress "$gates clock gates moved to the $flavor flavor"

# Record the outline and its starting utilization
lassign $core core_llx core_lly core_urx core_ury
set core_area [expr { ($core_urx - $core_llx) * ($core_ury - $core_lly) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set outline [open [result floorplan.json] w]
puts $outline "{"
puts $outline "  \"die\": \[[join [lmap value $die { format %.3f $value }] {, }]\],"
puts $outline "  \"core\": \[[join [lmap value $core { format %.3f $value }] {, }]\],"
puts $outline [format "  \"cell_area_um2\": %.2f," $cell_area]
puts $outline [format "  \"macro_area_um2\": %.2f," $macro_area]
puts $outline "  \"macros\": $macro_count,"
puts $outline [format "  \"utilization_pct\": %.2f" $utilization]
puts $outline "}"
close $outline
progress [format "starting utilization %.2f%%" $utilization]
report_design_area

save_stage floorplan
