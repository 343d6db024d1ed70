# ECO on a routed database

source $::env(FLOW_DIR)/common.tcl

# A timing ECO may add, resize and move its own cells. A metal-only ECO may only connect spare cells and swap like
# pins, so that the base layers, the placement and the pins stay exactly as they are.
set kind [setting ECO_KIND timing]
if { $kind ni { timing metal } } {
  error "ECO_KIND is $kind; it must be timing or metal"
}
set start [setting ECO_START [result route.odb]]
set change [setting ECO_CHANGE]
if { $kind eq "metal" && $change eq "" } {
  error "a metal-only ECO needs a change file (ECO_CHANGE)"
}
set rounds [setting ECO_ROUNDS 3]
set hold_margin [setting ECO_HOLD_MARGIN 0]
set setup_margin [setting ECO_SETUP_MARGIN 0]
# A metal-only change is routed globally up to its own top layer, and fails where the router changed a wire above
# it. The detailed router keeps every layer, because the partitions' pins need the upper ones for access.
set metal_top_layer [setting ECO_TOP_LAYER [setting MAX_ROUTING_LAYER M6]]
set route_args [list -droute_end_iter [setting DETAILED_ROUTE_ITERATIONS 64] \
  -droute_time_limit [setting DETAILED_ROUTE_TIME_LIMIT 1200] \
  -bottom_routing_layer [setting MIN_ROUTING_LAYER M2] -top_routing_layer [setting MAX_ROUTING_LAYER M6]]

# Change file commands
# Each names its objects by query, so that a change file reads the same on any build of the base.
proc eco_resize { instances master } {
  foreach inst [get_cells $instances] {
    replace_cell $inst [get_lib_cells $master]
    progress "resized [get_full_name $inst] to $master"
  }
}

proc eco_swap_pins { instance pin_a pin_b } {
  set inst [[block] findInst [get_full_name [get_cells $instance]]]
  set iterm_a [$inst findITerm $pin_a]
  set iterm_b [$inst findITerm $pin_b]
  set net_a [$iterm_a getNet]
  set net_b [$iterm_b getNet]
  $iterm_a disconnect
  $iterm_b disconnect
  $iterm_a connect $net_b
  $iterm_b connect $net_a
  progress "swapped [$inst getName] $pin_a and $pin_b"
}

proc eco_insert_buffer { net master args } {
  set buffer [insert_buffer -buffer_cell $master -net [get_full_name [get_nets $net]] {*}$args]
  progress "buffered $net with $master"
  return $buffer
}

# Connect a pin of a spare cell to a net, taking it off its tie; -nearest picks the free spare of a master that is
# nearest to a point or an instance
proc eco_spare { master near } {
  if { [llength $near] == 1 } {
    set box [[[block] findInst [get_full_name [get_cells $near]]] getBBox]
    set near [list [um [$box xCenter]] [um [$box yCenter]]]
  }
  lassign $near x y
  set best ""
  set best_distance 0.0
  foreach inst [[block] getInsts] {
    if { ![string match [setting SPARE_PREFIX spare_]* [$inst getName]] || [[$inst getMaster] getName] ne $master } {
      continue
    }
    if { [spare_in_use $inst] } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs([um [$box xCenter]] - $x) + abs([um [$box yCenter]] - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no free spare $master"
  }
  progress [format "spare %s (%s) is %.1f um from %.1f %.1f" [$best getName] $master $best_distance $x $y]
  return [$best getName]
}

proc spare_in_use { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      return 1
    }
  }
  return 0
}

proc eco_connect { pin net } {
  lassign [split $pin /] name pin_name
  set inst [[block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin_name]
  set target [[block] findNet [get_full_name [get_nets $net]]]

  # A spare and its tie net are dont_touch until a change takes them into use
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$target isDoNotTouch]
  $target setDoNotTouch 0
  $iterm connect $target
  $target setDoNotTouch $held
  progress "connected $pin to [$target getName]"
}

proc eco_net { name } {
  odb::dbNet_create [block] $name
  progress "created net $name"
  return $name
}

proc eco_disconnect { pin } {
  lassign [split $pin /] name pin_name
  set inst [[block] findInst $name]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  progress "disconnected $pin"
}

# Placement and connections, to find what a round changed
proc placement_snapshot {} {
  set places [dict create]
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_snapshot {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if { [$net getSigType] in { POWER GROUND } } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Modes and their constraints, the functional mode first; a mode takes its name from its file (LEVEL_MODE.sdc)
# Every mode is timed at every corner in the one session, so that each repair and each check sees them all. The
# corners' own scenes belong to the first mode, and each other mode gets a scene MODE_CORNER at each corner.
set mode_files {}
foreach file [setting ECO_SDC_FILES $::env(SDC_FILE)] {
  dict set mode_files [regsub "^$::env(DESIGN_NAME)_" [file rootname [file tail $file]] ""] $file
}
set first_mode [lindex [dict keys $mode_files] 0]
set scenes {}
dict for { mode file } $mode_files {
  foreach corner [setting CORNERS slow] {
    lappend scenes $mode $corner [expr { $mode eq $first_mode ? $corner : "${mode}_$corner" }]
  }
}

# Read the wires as sign-off extracts them, then each mode's constraints, so that the port budgets pick their
# reference register on those wires
proc read_extracted { def } {
  set spef [file rootname $def].spef
  exec env RC_DEF=$def RC_SPEF=$spef {*}[setting RC_EXTRACT] >@ stdout 2>@ stderr
  foreach { mode corner scene } $::scenes {
    read_spef -corner $scene $spef
  }
  dict for { mode file } $::mode_files {
    read_sdc -mode $mode $file
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode $::first_mode
  return $spef
}

# Driver, loads and worst slew of each net that a metal-only change touched, at every corner, so that a spare's
# drive is judged on the net's real load
proc report_net_slews { nets file } {
  set handle [open $file w]
  puts $handle "net\tdriver\tloads\tcorner\tworst_pin\tslew_ps"
  foreach name $nets {
    set pins [get_pins -quiet -of_objects [get_nets $name]]
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    set loads [expr { [llength $pins] - [llength $driver] }]
    if { $driver eq "" } {
      error "net $name has no driver"
    }
    foreach corner [setting CORNERS slow] {
      set worst 0.0
      set worst_pin ""
      foreach pin $pins {
        with_output_to_variable text { report_slews -corner $corner $pin }
        if { ![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text - rise fall] } {
          error "no slew for [get_full_name $pin] at the $corner corner: $text"
        }
        set slew [expr { max($rise, $fall) }]
        if { $slew > $worst } {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      puts $handle [format "%s\t%s\t%d\t%s\t%s\t%.1f" $name [get_full_name $driver] $loads $corner $worst_pin $worst]
      progress [format "%s: %s drives %d loads, worst slew %.1f ps at the %s corner (%s)" $name [get_full_name $driver] \
        $loads $worst $corner $worst_pin]
    }
  }
  close $handle
}

proc slack_figures {} {
  set figures [dict create]
  foreach { mode corner scene } $::scenes {
    dict set figures setup_${mode}_$corner [worst_slack -max -scene $scene]
    dict set figures hold_${mode}_$corner [worst_slack -min -scene $scene]
  }
  return $figures
}

# Open the base with its extracted wires
set ::clock_tree_built 1
read_views [setting CORNERS]
set_mode $first_mode
foreach { mode corner scene } $scenes {
  if { $mode ne $first_mode } {
    set_mode $mode
    define_scene $scene -mode $mode -liberty [corner_libs $corner]
  }
}
set_mode $first_mode
read_db $start
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [setting DONT_USE_CELLS]
set_routing_layers -signal [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M6] \
  -clock [setting MIN_CLK_ROUTING_LAYER M4]-[setting MAX_ROUTING_LAYER M6]
write_def [result eco_round0.def]
set spef [read_extracted [result eco_round0.def]]
set base_places [placement_snapshot]
set figures [slack_figures]
progress "start ($kind ECO): [join [lmap {name value} $figures { format {%s %.1f ps} $name $value }] {, }]"

# Buffer the data pin of each register that hold repair leaves short of the hold margin, where the register's own
# setup slack can pay for the buffer. Hold repair pads the shared net of a port, which also delays the other
# registers on it, and stops where one of them would miss setup; the SLICER's ingress entries ended so in run 15.
proc mend_hold_ends { round hold_margin setup_margin } {
  set cell [setting HOLD_END_BUFFER BUFx2_ASAP7_75t_R]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if { [get_property $pin slack_max] < $setup_margin + [setting HOLD_END_SETUP_RESERVE 20] } {
      continue
    }
    if { [llength [get_pins -quiet [get_full_name $pin]]] == 0 } {
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $pin]] \
      -buffer_name hold_end_${round}_$count -net_name hold_end_net_${round}_$count
    incr count
  }
  progress "hold ends buffered at their data pins: $count"
}

# Give a hold cell on a path that setup repair leaves short of the setup margin a faster buffer, where every path
# through the cell keeps its hold margin. Setup repair leaves hold cells alone, and in run 20 it stopped 0.03 ps
# short at an ingress bit of the SLICER whose hold was 19.9 ps.
proc trade_hold_for_setup { setup_margin hold_margin } {
  set choices [setting HOLD_TRADE_CELLS "BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L"]
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin] {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      if { [get_property $end slack_max] >= $setup_margin } {
        break
      }
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell eq "" || ![regexp {^(hold[0-9]+|hold_end_[0-9]+_[0-9]+)$} [get_full_name $cell]] } {
        continue
      }
      if { [get_property [get_property $point pin] direction] ne "output" } {
        continue
      }
      set original [[[[block] findInst [get_full_name $cell]] getMaster] getName]
      set best $original
      set best_setup [get_property $end slack_max]
      foreach choice $choices {
        if { $choice eq $original || [llength [get_lib_cells -quiet */$choice]] == 0 } {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$choice] 0]
        set hold [get_property [get_property $point pin] slack_min]
        set setup [get_property $end slack_max]
        if { $hold >= $hold_margin && $setup > $best_setup } {
          set best $choice
          set best_setup $setup
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$best] 0]
      if { $best ne $original } {
        incr count
        progress [format "hold cell %s: %s to %s, setup at %s %.2f ps" [get_full_name $cell] $original $best \
          [get_full_name $end] $best_setup]
      }
    }
  }
  progress "hold cells traded for setup: $count"
}

proc margins_met { figures setup_margin hold_margin } {
  dict for { name value } $figures {
    set margin [expr { [string match setup_* $name] ? $setup_margin : $hold_margin }]
    if { $value < $margin } {
      return 0
    }
  }
  return 1
}

set edited 0
for { set round 1 } { $round <= $rounds } { incr round } {
  if { ($change eq "" || $edited) && [margins_met $figures $setup_margin $hold_margin] } {
    break
  }
  if { $kind eq "metal" && $round > 1 } {
    break
  }
  set places [placement_snapshot]
  set pins [net_snapshot]

  # Make the edits inside an incremental routing session
  if { $kind eq "timing" } {
    remove_fillers
  }
  if { $kind eq "metal" } {
    set_routing_layers -signal [setting MIN_ROUTING_LAYER M2]-$metal_top_layer
  }
  global_route -start_incremental
  if { $change ne "" && !$edited } {
    source $change
    set edited 1
  }
  if { $kind eq "timing" } {
    repair_setup -setup_margin $setup_margin -skip_cell_moves
    trade_hold_for_setup $setup_margin $hold_margin
    set delay_cells [get_lib_cells -quiet [setting HOLD_DELAY_CELLS "*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R"]]
    if { [llength $delay_cells] } { unset_dont_use $delay_cells }
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_cell_moves -hold_missed_only
    if { [llength $delay_cells] } { set_dont_use $delay_cells }
    mend_hold_ends $round $hold_margin $setup_margin
  }

  # Legalize only the cells that this round added or resized, with every other cell back in its place and locked
  set changed {}
  set held {}
  set kept 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if { [dict exists $places $name] } {
      incr kept
    }
    if { ![dict exists $places $name] || [lindex [dict get $places $name] 0] ne [[$inst getMaster] getName] } {
      lappend changed $name
      continue
    }
    lassign [dict get $places $name] - x y orientation
    if { [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orientation] } {
      $inst setOrient $orientation
      $inst setLocation $x $y
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set removed [expr { [dict size $places] - $kept }]
  if { $kind eq "metal" } {
    if { [llength $changed] > 0 || $removed != 0 } {
      error "a metal-only ECO added or changed [llength $changed] cells ([lrange $changed 0 9]) and removed $removed"
    }
  } else {
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if { [dict exists $places $name] && [lrange [dict get $places $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
      lappend moved $name
    }
  }
  if { [llength [lsort -unique [concat $changed $moved]]] > [llength $changed] } {
    error "legalization moved cells that the ECO did not change: [lrange $moved 0 9]"
  }

  # Take away the wires of nets whose pins changed, and route them again
  set touched 0
  set touched_nets {}
  dict for { name names } [net_snapshot] {
    set before [expr { [dict exists $pins $name] ? [dict get $pins $name] : "" }]
    set changed_pin 0
    foreach pin $names {
      if { [lindex [split $pin /] 0] in $changed } {
        set changed_pin 1
        break
      }
    }
    if { $names ne $before || $changed_pin } {
      # Keep the wires of a net that a metal-only change only gave new pins, and let the router join them
      set gained [expr { $kind eq "metal" && $before ne "" && !$changed_pin }]
      foreach pin $before {
        if { $pin ni $names } {
          set gained 0
        }
      }
      set wire [[[block] findNet $name] getWire]
      if { $wire ne "NULL" && !$gained } {
        odb::dbWire_destroy $wire
      }
      incr touched
      lappend touched_nets $name
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [report eco_drc.rpt] {*}$route_args -verbose 1
  if { $kind eq "timing" } {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement

  # Time the round on extracted wires
  write_def [result eco_round$round.def]
  if { $kind eq "metal" } {
    set handle [open [report eco_touched_nets.txt] w]
    puts $handle [join $touched_nets \n]
    close $handle
    exec python3 $::env(FLOW_DIR)/eco_wiring.py [result eco_round0.def] [result eco_round$round.def] \
      --touched [report eco_touched_nets.txt] --top-layer $metal_top_layer --report [report eco_wiring.tsv] \
      >@ stdout 2>@ stderr
  }
  set spef [read_extracted [result eco_round$round.def]]
  set figures [slack_figures]
  if { $kind eq "metal" } {
    report_net_slews $touched_nets [report eco_net_slews.tsv]
  }
  progress [format "round %d: %d cells added or resized, %d nets routed again, %d router violations; %s" $round \
    [llength $changed] $touched [detailed_route_num_drvs] \
    [join [lmap {name value} $figures { format {%s %.1f ps} $name $value }] {, }]]
}

# Fail where the ECO ends short of its margins, unless the miss is listed as open
set short {}
dict for { name value } $figures {
  set margin [expr { [string match setup_* $name] ? $setup_margin : $hold_margin }]
  if { $value < $margin } {
    lappend short [format "%s %.1f ps against a margin of %.1f ps" $name $value $margin]
  }
}
set listed 0
if { [file exists signoff/pending] } {
  set handle [open signoff/pending]
  set listed [regexp -line "^eco_margin_$::env(DESIGN_NAME)\\s" [read $handle]]
  close $handle
}
set report_file [open [report eco_margins.txt] w]
dict for { name value } $figures {
  puts $report_file [format "%s %.2f" $name $value]
}
puts $report_file "modes [dict keys $mode_files]"
puts $report_file "setup_margin $setup_margin"
puts $report_file "hold_margin $hold_margin"
puts $report_file "short [llength $short]"
close $report_file
if { [llength $short] > 0 } {
  if { !$listed } {
    error "the ECO ended short of its margins: [join $short {; }]"
  }
  progress "short of its margins, as signoff/pending lists: [join $short {; }]"
}

# Count what the ECO changed against its start, fill aside
set fill [setting FILL_CELLS]
set added 0
set resized 0
set kept 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master in $fill } {
    continue
  }
  if { ![dict exists $base_places $name] } {
    incr added
  } elseif { [lindex [dict get $base_places $name] 0] ne $master } {
    incr resized
    incr kept
  } else {
    incr kept
  }
}
set logic 0
dict for { name place } $base_places {
  if { [lindex $place 0] ni $fill } {
    incr logic
  }
}
set figures [dict create eco_kind $kind eco_rounds [expr { $round - 1 }] cells_added $added cells_resized $resized \
  cells_removed [expr { $logic - $kept }]]
if { $round > 1 } {
  dict set figures router_violations [detailed_route_num_drvs]
}
foreach { mode corner scene } $scenes {
  if { $mode ne $first_mode } {
    dict set figures setup_wns_$scene [format %.1f [worst_slack -max -scene $scene]]
    dict set figures hold_wns_$scene [format %.1f [worst_slack -min -scene $scene]]
  }
}
stage_figures eco $figures

save_stage eco
file copy -force $spef [result eco.spef]
