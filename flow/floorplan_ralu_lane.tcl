# LANE floorplan

# Keep the outline at the starting utilization, but no narrower than the macro block
proc level_outline { cell_area macro_area } {
  set utilization [expr { [setting CORE_UTILIZATION 62] / 100.0 }]
  set aspect [setting CORE_ASPECT_RATIO 1.0]
  set margin [setting CORE_MARGIN 1.08]
  set core_area [expr { ($cell_area + $macro_area) / $utilization }]
  set width [expr { max(sqrt($core_area / $aspect), [macro_block_width] + 2 * [setting MACRO_SIDE_MARGIN 2.0]) }]
  set width [snap_up $width [expr { 4 * $::site_width }]]
  set height [snap_up [expr { $core_area / $width }] [expr { 2 * $::row_height }]]
  set die [list 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]]
  set core [list $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
  return [list $die $core]
}

# The register files stand in two rows of six along the south edge, which faces the middle channel in the northern
# (R0) copies; the southern copies are MX. Each pin channel has a mirrored file (MY, pins east) on its west and a
# plain one (R0, pins west) on its east, so the two files of a pair share their channel, address and write data.
# The middle group's channel lies under the clock pin.
proc macro_plan {} {
  return {
    { B 0 u_acc0_low } { B 0 u_acc0_high } { B 1 u_acc1_low } { B 1 u_acc1_high } { B 2 u_acc2_low } { B 2 u_acc2_high }
    { A 0 u_staging0 } { A 0 u_staging1 } { A 1 u_acc3_low } { A 1 u_acc3_high } { A 2 u_staging2 } { A 2 u_staging3 }
  }
}

proc macro_block_width {} {
  set master [[lindex [macros] 0] getMaster]
  set width [um [$master getWidth]]
  return [expr { 3 * (2 * $width + [setting MACRO_CHANNEL 10.0]) + 2 * [setting MACRO_GROUP_GAP 2.16] }]
}

proc level_floorplan {} {
  set core [[block] getCoreArea]
  set die [[block] getDieArea]
  set core_llx [um [$core xMin]]
  set core_lly [um [$core yMin]]
  set core_urx [um [$core xMax]]

  # Place the register files by role, row A on the south edge and row B above it
  set channel [setting MACRO_CHANNEL 10.0]
  set gap [setting MACRO_GROUP_GAP 2.16]
  set master [[lindex [macros] 0] getMaster]
  set macro_width [um [$master getWidth]]
  set macro_height [um [$master getHeight]]
  set group_width [expr { 2 * $macro_width + $channel }]
  set block_llx [snap [expr { ($core_llx + $core_urx - [macro_block_width]) / 2 }] $::site_width]
  set row_y(A) $core_lly
  set row_y(B) [expr { $core_lly + $macro_height }]
  set side 0
  foreach entry [macro_plan] {
    lassign $entry row group name
    set inst [lindex [macros $name.*] 0]
    if { $inst eq "" } {
      error "no register file under $name"
    }
    set x [expr { $block_llx + $group * ($group_width + $gap) }]
    if { $side == 0 } {
      set orientation MY
    } else {
      set x [expr { $x + $macro_width + $channel }]
      set orientation R0
    }
    # Snap the west file of a pair westwards and the east one eastwards, so that no channel comes out narrower
    set snapped [on_pin_grid $x $master $orientation]
    if { $orientation eq "MY" && $snapped > $x } {
      set snapped [expr { $snapped - [lindex [setting MACRO_PIN_GRID "0.048 0.036"] 0] }]
    }
    set x $snapped
    place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] -orientation $orientation
    $inst setPlacementStatus FIRM
    set side [expr { 1 - $side }]
  }

  # Data pins in the band at the north end: inputs on the west edge, outputs on the east edge
  set die_ury [um [$die yMax]]
  set band_low [expr { $die_ury - [setting PIN_BAND 30.0] }]
  set band_high [expr { $die_ury - 1.0 }]
  set inputs [lsearch -all -inline -not [ports_of INPUT] clk]
  set outputs [ports_of OUTPUT]
  set_io_pin_constraint -pin_names $inputs -region left:$band_low-$band_high
  set_io_pin_constraint -pin_names $outputs -region right:$band_low-$band_high
  set_io_pin_constraint -pin_names [ports dec_data*] -group -order
  set_io_pin_constraint -pin_names [ports res_data*] -group -order

  # Clock pin at the middle of the south edge
  set middle [snap [expr { ([um [$die xMin]] + [um [$die xMax]]) / 2 }] 0.048]
  place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
  place_pins -hor_layers [setting IO_PLACER_H "M4 M6"] -ver_layers [setting IO_PLACER_V M5] \
    -min_distance 2 -min_distance_in_tracks
}
