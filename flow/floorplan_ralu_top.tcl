# Top floorplan

proc partition_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "no view of the partition $name"
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Size the die around the LANE array
# From west to east: the west margin, the SLICER column, its channel, LANE0 over LANE2, the centre column, LANE1
# over LANE3 and the east column with the result path. From south to north: the south edge channel, the southern
# LANE pair, the middle channel, the northern pair and the north edge channel.
proc level_outline { cell_area macro_area } {
  lassign [partition_size ralu_lane] lane_width lane_height
  lassign [partition_size ralu_slicer] slicer_width slicer_height
  set margin [setting CORE_MARGIN 1.08]
  set array_height [expr { 2 * $lane_height + [setting MIDDLE_CHANNEL 8.1] }]
  if { abs($array_height - $slicer_height) > 0.01 } {
    error "the SLICER ($slicer_height um) is not as tall as the LANE array ($array_height um)"
  }
  set height [snap_up [expr { 2 * $margin + 2 * [setting EDGE_CHANNEL 18.0] + $array_height }] $::row_height]

  # The east column holds the top's own cells, scan flops counted, at the starting utilization
  set utilization [expr { [setting EAST_UTILIZATION 62] / 100.0 }]
  set east [expr { $cell_area / $utilization / ($height - 2 * $margin) }]
  set centre [expr { [setting KEEPOUT_SIZE 45.0] + 2 * [setting KEEPOUT_HALO 5.0] }]
  set width [expr { 2 * $margin + [setting WEST_MARGIN 4.0] + $slicer_width + [setting SLICER_CHANNEL 8.0] \
    + 2 * $lane_width + $centre + $east }]
  set width [snap_up $width [expr { 4 * $::site_width }]]

  # Keep the block's outline where DIE_WIDTH sets it: the west margin takes what the partitions leave
  set ::west_margin [setting WEST_MARGIN 4.0]
  set outline [setting DIE_WIDTH]
  if { $outline ne "" } {
    if { $outline < $width - 0.0005 } {
      error [format "the partitions need a die %.3f um wide, over DIE_WIDTH %.3f um" $width $outline]
    }
    set ::west_margin [expr { $::west_margin + $outline - $width }]
    set width $outline
  }
  progress [format "die plan %.3f x %.3f um, aspect %.3f, east column %.2f um, west margin %.3f um" $width $height \
    [expr { $width / $height }] $east $::west_margin]
  set die [list 0 0 $width $height]
  set core [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
  return [list $die $core]
}

# Put a partition where its pins fall on the top's routing tracks
# The lower left corner snaps to a multiple of 0.432 um in x (M3, M5, M7 and the site) and, for R0, of 0.192 um in
# y (M4 and M6). A mirrored (MX) copy keeps its M4 pins on track when its upper edge lies 0.024 um past a multiple
# of 0.048 um. Its M6 pins could not be on track as well, so the LANE has its side pins on M4 alone.
proc place_partition { name x y orientation } {
  set inst [[block] findInst $name]
  if { $inst eq "NULL" } {
    error "no partition instance $name"
  }
  set height [um [[$inst getMaster] getHeight]]
  set x [snap $x 0.432]
  if { $orientation eq "MX" } {
    set y [expr { [snap [expr { $y + $height - 0.024 }] 0.048] - $height + 0.024 }]
  } else {
    set y [snap $y 0.192]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  progress [format "%s at (%.3f, %.3f) %s" $name $x $y $orientation]
}

proc bounds { name } {
  set box [[[block] findInst $name] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Place a top port on the die edge level with the partition pin on its net, on the same layer
proc follow_pin { port inst_name } {
  set iterm [[[block] findInst $inst_name] findITerm $port]
  lassign [lindex [$iterm getGeometries] 0] layer shape
  set y [um [$shape yCenter]]
  place_pin -pin_name $port -layer [$layer getName] -location [list 0 $y] -force_to_die_boundary
}

proc level_floorplan {} {
  set die [[block] getDieArea]
  set core [[block] getCoreArea]
  set core_llx [um [$core xMin]]
  set core_lly [um [$core yMin]]
  set core_urx [um [$core xMax]]
  set core_ury [um [$core yMax]]
  lassign [partition_size ralu_lane] lane_width lane_height
  lassign [partition_size ralu_slicer] slicer_width slicer_height

  # Partitions: SLICER in the west column, LANE0 and LANE1 (R0) in the north row, LANE2 and LANE3 (MX) in the south
  # row, so that every LANE has its data pins at the die edge and its clock pin and macros at the middle channel
  set x_slicer [expr { $core_llx + $::west_margin }]
  set y_south [expr { $core_lly + [setting EDGE_CHANNEL 18.0] }]
  set y_north [expr { $y_south + $lane_height + [setting MIDDLE_CHANNEL 8.1] }]
  set x_west [expr { $x_slicer + $slicer_width + [setting SLICER_CHANNEL 8.0] }]
  set centre [expr { [setting KEEPOUT_SIZE 45.0] + 2 * [setting KEEPOUT_HALO 5.0] }]
  set x_east [expr { $x_west + $lane_width + $centre }]
  place_partition u_slicer $x_slicer $y_south R0
  place_partition u_lane0 $x_west $y_north R0
  place_partition u_lane1 $x_east $y_north R0
  place_partition u_lane2 $x_west $y_south MX
  place_partition u_lane3 $x_east $y_south MX

  # Take the columns and channels from where the partitions stand
  lassign [bounds u_slicer] slicer_llx slicer_lly slicer_urx slicer_ury
  lassign [bounds u_lane0] lane0_llx lane0_lly lane0_urx lane0_ury
  lassign [bounds u_lane1] lane1_llx lane1_lly lane1_urx lane1_ury
  lassign [bounds u_lane2] lane2_llx lane2_lly lane2_urx lane2_ury
  lassign [bounds u_lane3] lane3_llx lane3_lly lane3_urx lane3_ury
  progress [format "channels: SLICER to LANE0 %.3f um, LANE2 to LANE0 %.3f um, LANE3 to LANE1 %.3f um" \
    [expr { $lane0_llx - $slicer_urx }] [expr { $lane0_lly - $lane2_ury }] [expr { $lane1_lly - $lane3_ury }]]
  progress [format "centre column %.3f um, east column %.3f um" \
    [expr { $lane1_llx - $lane0_urx }] [expr { $core_urx - $lane1_urx }]]

  # Keep-out of the monitor, south of the middle channel in the centre column: no cells, no wires on M1 to M7
  # Its halo holds no rows either, so that no tap lands beside it.
  set keepout [setting KEEPOUT_SIZE 45.0]
  set halo [setting KEEPOUT_HALO 5.0]
  set keepout_llx [expr { ($lane2_urx + $lane3_llx - $keepout) / 2 }]
  set keepout_ury [expr { $lane2_ury - $halo }]
  set keepout_lly [expr { $keepout_ury - $keepout }]
  set keepout_urx [expr { $keepout_llx + $keepout }]
  foreach layer { M1 M2 M3 M4 M5 M6 M7 } {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
      [dbu $keepout_llx] [dbu $keepout_lly] [dbu $keepout_urx] [dbu $keepout_ury]
  }
  set clear [list $lane2_urx [expr { $keepout_lly - $halo }] $lane3_llx [expr { $keepout_ury + $halo }]]
  odb::dbBlockage_create [block] {*}[lmap value $clear { dbu $value }]
  cut_rows_under {*}$clear
  progress [format "keep-out %.3f %.3f %.3f %.3f" $keepout_llx $keepout_lly $keepout_urx $keepout_ury]

  # Keep the channels for wires and repeaters, and the centre column too, but for the box under the clock root
  # that holds the bridge, the registers and the reset synchronizers; the result path then fills the east column.
  # The west margin is kept for the ingress port buffers and their hold padding, which placement puts there.
  set control_low [expr { $core_ury - [setting CONTROL_HEIGHT 30.0] }]
  soft_blockage $core_llx $core_lly $lane3_urx $slicer_lly
  soft_blockage $core_llx $slicer_ury $lane0_urx $core_ury
  soft_blockage $lane1_llx $slicer_ury $lane1_urx $core_ury
  soft_blockage $core_llx $slicer_lly $slicer_llx $slicer_ury
  soft_blockage $slicer_urx $slicer_lly $lane0_llx $slicer_ury
  soft_blockage $lane0_llx $lane2_ury $lane3_urx $lane0_lly
  soft_blockage $lane0_urx $lane0_lly $lane1_llx $control_low
  soft_blockage $lane2_urx $lane2_lly $lane3_llx [expr { $keepout_lly - $halo }]

  # Ingress pins level with the SLICER's own ingress pins across the west margin; the reserved descriptor bits,
  # which the SLICER has no pins for, go on the west edge wherever the pin placer finds room
  set unread {}
  foreach port [ports ig_*] {
    if { [[[block] findInst u_slicer] findITerm $port] eq "NULL" } {
      lappend unread $port
      continue
    }
    follow_pin $port u_slicer
  }
  if { [llength $unread] > 0 } {
    set_io_pin_constraint -pin_names $unread -region left:*
  }

  # Clock root at the middle of the north edge, APB and the other control ports beside it, egress on the east edge
  set north_middle [snap [um [expr { ([$die xMin] + [$die xMax]) / 2 }]] 0.048]
  place_pin -pin_name clk -layer M5 -location [list $north_middle [um [$die yMax]]] -force_to_die_boundary
  set control [concat [ports apb_*] [ports rst_n] [ports scan_*]]
  set_io_pin_constraint -pin_names $control -region top:[expr { $lane0_urx - 40 }]-[expr { $lane1_llx + 40 }]
  set_io_pin_constraint -pin_names [ports eg_*] -region right:*
  place_pins -hor_layers [setting IO_PLACER_H "M4 M6"] -ver_layers [setting IO_PLACER_V "M5 M7"] \
    -min_distance [setting PIN_MIN_DISTANCE 2] -min_distance_in_tracks
}
