# SLICER floorplan

proc lane_outline {} {
  set file [open [setting LANE_OUTLINE build/ralu_lane/floorplan.json]]
  set text [read $file]
  close $file
  if { ![regexp {"die": \[([^\]]+)\]} $text -> die] } {
    error "no die in the LANE outline"
  }
  return [split [string map { , "" } $die]]
}

# The SLICER fills the west column beside the LANE array, so it is as tall as two LANEs and the middle channel,
# and its width comes from the starting utilization
proc level_outline { cell_area macro_area } {
  set utilization [expr { [setting CORE_UTILIZATION 62] / 100.0 }]
  set margin [setting CORE_MARGIN 1.08]
  lassign [lane_outline] lane_llx lane_lly lane_urx lane_ury
  set height [expr { 2 * ($lane_ury - $lane_lly) + [setting MIDDLE_CHANNEL 8.1] - 2 * $margin }]
  set height [snap_down $height [expr { 2 * $::row_height }]]
  set width [snap_up [expr { ($cell_area + $macro_area) / $utilization / $height }] [expr { 4 * $::site_width }]]
  set die [list 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]]
  set core [list $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
  return [list $die $core]
}

# Ports of LANE partition k
proc lane_ports { k } {
  set names [list "dec_valid\[$k\]" "iss_valid\[$k\]" "iss_int\[$k\]" "iss_first\[$k\]" "iss_last\[$k\]"]
  for { set bit 0 } { $bit < 7 } { incr bit } {
    lappend names "dec_slot\[[expr { 7 * $k + $bit }]\]" "iss_slot\[[expr { 7 * $k + $bit }]\]"
  }
  for { set bit 0 } { $bit < 8 } { incr bit } {
    lappend names "iss_row\[[expr { 8 * $k + $bit }]\]"
  }
  lappend names "iss_op\[[expr { 2 * $k }]\]" "iss_op\[[expr { 2 * $k + 1 }]\]"
  return $names
}

proc lane_data { k } {
  set names {}
  for { set bit 0 } { $bit < 256 } { incr bit } {
    lappend names "dec_data\[[expr { 256 * $k + $bit }]\]"
  }
  return $names
}

proc level_floorplan {} {
  set core [[block] getCoreArea]
  set die [[block] getDieArea]
  set core_llx [um [$core xMin]]
  set core_lly [um [$core yMin]]
  set core_ury [um [$core yMax]]
  set die_lly [um [$die yMin]]
  set die_ury [um [$die yMax]]
  set middle [expr { ($die_lly + $die_ury) / 2 }]

  # Memories in the west corners, pins facing east into the logic
  # Every beat fans out to both ends, so the column is crowded with north-south wires in its middle; the memories
  # stay out of that part, and ingress enters there.
  set queue [lindex [macros u_issue.u_queue.*] 0]
  set context [lindex [macros u_parse.u_context.*] 0]
  set context_y [snap_down [expr { $core_ury - [um [[$context getMaster] getHeight]] }] $::row_height]
  set queue_x [on_pin_grid $core_llx [$queue getMaster] MY]
  set context_x [on_pin_grid $core_llx [$context getMaster] MY]
  place_macro -macro_name [$queue getName] -location [list $queue_x $core_lly] -orientation MY
  place_macro -macro_name [$context getName] -location [list $context_x $context_y] -orientation MY
  $queue setPlacementStatus FIRM
  $context setPlacementStatus FIRM

  # Check that each memory's pin edge faces a channel of MACRO_CHANNEL clear of other macros
  set channel [setting MACRO_CHANNEL 10.0]
  set core_urx [um [$core xMax]]
  foreach inst [list $queue $context] {
    set room [expr { $core_urx - [um [[$inst getBBox] xMax]] }]
    if { $room < $channel } {
      error [format "%s has %.2f um east of its pins, less than MACRO_CHANNEL %.2f um" [$inst getName] $room $channel]
    }
  }

  # Ingress in the middle of the west edge
  set ingress [ports ig_*]
  set span [expr { [llength $ingress] / [setting INGRESS_PIN_DENSITY 12.0] }]
  set_io_pin_constraint -pin_names $ingress -region left:[expr { $middle - $span / 2 }]-[expr { $middle + $span / 2 }]

  # LANE0 at the north end of the east edge, LANE2 at the south end, LANE1 north, LANE3 south
  # An ordered group climbs a side edge in list order, as the LANE's own west pins do. LANE2 is mirrored, so its
  # bits go in reverse, and both buses cross the channel without a twist.
  set band [setting PIN_BAND 30.0]
  set north_band right:[expr { $die_ury - $band }]-[expr { $die_ury - 1 }]
  set south_band right:[expr { $die_lly + 1 }]-[expr { $die_lly + $band }]
  set_io_pin_constraint -pin_names [concat [lane_ports 0] [lane_data 0]] -region $north_band
  set_io_pin_constraint -pin_names [lane_data 0] -group -order
  set_io_pin_constraint -pin_names [concat [lane_ports 2] [lane_data 2]] -region $south_band
  set_io_pin_constraint -pin_names [lreverse [lane_data 2]] -group -order
  set_io_pin_constraint -pin_names [concat [lane_ports 1] [lane_data 1]] -region top:*
  set_io_pin_constraint -pin_names [concat [lane_ports 3] [lane_data 3]] -region bottom:*

  # Control and status of the top in the middle of the east edge, beside the clock facing the middle channel
  set control [concat [ports iss_eg_*] [ports crd_*] [ports csr_*] [ports sts_*] [ports rst_n] [ports scan_*]]
  set_io_pin_constraint -pin_names $control -region right:[expr { $middle - 30 }]-[expr { $middle + 30 }]
  place_pin -pin_name clk -layer M4 -location [list [um [$die xMax]] [snap $middle 0.048]] -force_to_die_boundary
  place_pins -hor_layers [setting IO_PLACER_H "M4 M6"] -ver_layers [setting IO_PLACER_V "M3 M5"] \
    -min_distance 2 -min_distance_in_tracks
}
