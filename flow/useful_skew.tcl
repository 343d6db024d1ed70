# Useful skew

# Delay cells in front of one clock pin until its clock comes within CTS_SKEW_TOLERANCE of its aim
proc skew_clock_pin { inst aim corner } {
  set master [setting CTS_SKEW_DELAY_CELL BUFx2_ASAP7_75t_L]
  set tolerance [setting CTS_SKEW_TOLERANCE 5]
  set name [$inst getName]
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "useful skew: $name has no connected CLK pin"
  }
  set pin [iterm_name $iterm]
  set arrival [clock_arrival $pin $corner]
  set count 0
  while { $arrival < $aim - $tolerance && $count < [setting CTS_SKEW_MAX_CELLS 8] } {
    set box [$iterm getBBox]
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
      -location [list [um [$box xCenter]] [um [$box yCenter]]] -buffer_name useful_skew -net_name useful_skew]
    [$iterm getNet] setSigType CLOCK
    estimate_parasitics -placement
    set before $arrival
    set arrival [clock_arrival $pin $corner]

    # Take back a cell that leaves the pin further from its aim than it was
    if { abs($arrival - $aim) > abs($before - $aim) } {
      remove_buffers [get_full_name $cell]
      estimate_parasitics -placement
      set arrival $before
      break
    }
    incr count
  }
  return [list $count $arrival]
}

# Shift the clock pins of a plan, pairs of an instance pattern and a shift in ps, and list each pin on a channel
proc apply_useful_skew { plan channel } {
  set corner [lindex [setting CORNERS slow] 0]
  estimate_parasitics -placement
  puts $channel "pin\tshift_ps\tbefore_ps\tafter_ps\tdelay_cells"
  set total 0
  foreach { pattern shift } $plan {
    foreach cell [get_cells $pattern] {
      set inst [[block] findInst [get_full_name $cell]]
      set pin [iterm_name [$inst findITerm CLK]]
      set before [clock_arrival $pin $corner]
      lassign [skew_clock_pin $inst [expr { $before + $shift }] $corner] count after
      incr total $count
      puts $channel [format "%s\t%.0f\t%.1f\t%.1f\t%d" $pin $shift $before $after $count]
    }
  }
  progress "useful skew: $total delay cells in front of [expr { [llength $plan] / 2 }] groups of clock pins"
}

# Gates and registers whose clock a group moves: the pattern's own, and all that the tree reaches behind its gates
proc skew_group_members { pattern } {
  set cells [get_cells -quiet $pattern]
  if { [llength $cells] == 0 } {
    error "useful skew: no instance matches $pattern"
  }
  set gates {}
  set registers {}
  set nets {}
  foreach cell $cells {
    set inst [[block] findInst [get_full_name $cell]]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates [get_full_name $cell]
      lappend nets [[$inst findITerm GCLK] getNet]
    } else {
      lappend registers [get_full_name $cell]
    }
  }
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set name [string map {\\ {}} [$load getName]]
      if { [string match ICG* [[$load getMaster] getName]] } {
        lappend gates $name
        lappend nets [[$load findITerm GCLK] getNet]
      } elseif { [is_buffer $load] } {
        lappend nets [[$load findITerm Y] getNet]
      } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
        lappend registers $name
      }
    }
  }
  return [list $gates $registers]
}

# Instance of a path's start or end pin, by name, or "" for a port
proc path_instance { name } {
  set slash [string last / $name]
  return [expr { $slash < 0 ? "" : [string range $name 0 $slash-1] }]
}

# Worst slack of the paths between groups, added to a dict keyed by start group, end group and corner. 0 stands for
# every register outside the groups and port for the ports that have a budget against a clock. Each entry holds
# the slack and the path's start and end pins. With more than one path to an end, a path from outside that the
# count cut off has at least the slack of the last one read, and is booked so.
# Ports bounded by set_max_delay -ignore_clock_latency alone see no clock and are left out, and scan inputs are
# left out of hold: the stitch joins leaves of the tree, and hold repair pads nearly every link.
proc skew_pairs { pairs delay corner members port count args } {
  set ends [find_timing_paths {*}$args -path_delay $delay -scenes $corner -endpoint_path_count $count \
    -unique_paths_to_endpoint -group_path_count 1000000]
  set read {}
  foreach end $ends {
    set start_pin [get_full_name [get_property $end startpoint]]
    set end_pin [get_full_name [get_property $end endpoint]]
    if { $delay eq "min" && [regexp {/(SI|SE)$} $end_pin] } {
      continue
    }
    set from [path_instance $start_pin]
    set to [path_instance $end_pin]
    if { ($from eq "" && [get_property $end startpoint_clock] eq "")
         || ($to eq "" && [get_property $end endpoint_clock] eq "") } {
      continue
    }
    set x [expr { $from eq "" ? $port : ([dict exists $members $from] ? [dict get $members $from] : 0) }]
    set y [expr { $to eq "" ? $port : ([dict exists $members $to] ? [dict get $members $to] : 0) }]
    set slack [get_property $end slack]
    set pairs [book_pair $pairs [list $x $y $corner] $slack $start_pin $end_pin]
    if { [dict exists $read $end_pin] } {
      lassign [dict get $read $end_pin] paths outside last
    } else {
      lassign { 0 0 -1e9 } paths outside last
    }
    dict set read $end_pin [list [incr paths] [expr { $outside || $x == 0 || $x == $port }] \
      [expr { max($last, $slack) }] $y]
  }
  if { $count > 1 } {
    dict for { end_pin entry } $read {
      lassign $entry paths outside last y
      if { $paths >= $count && !$outside } {
        set pairs [book_pair $pairs [list 0 $y $corner] $last "beyond the paths read" $end_pin]
      }
    }
  }
  return $pairs
}

proc book_pair { pairs key slack start end } {
  if { ![dict exists $pairs $key] || $slack < [lindex [dict get $pairs $key] 0] } {
    dict set pairs $key [list $slack $start $end]
  }
  return $pairs
}

# Read both sides of every group: setup at the first corner, hold at every corner, where only hold that a shift
# can use up is read
proc skew_read_pairs { groups members hold_reach } {
  set corner [lindex [setting CORNERS slow] 0]
  set port [expr { [llength $groups] + 1 }]
  set setup {}
  set hold {}
  foreach group $groups {
    lassign $group index pattern largest gates registers
    set capture [get_cells [concat $gates $registers]]
    set setup [skew_pairs $setup max $corner $members $port 1 -to $capture]
    if { [llength $registers] } {
      set setup [skew_pairs $setup max $corner $members $port 1 -from [get_cells $registers]]
    }
    foreach hold_corner [setting CORNERS slow] {
      set hold [skew_pairs $hold min $hold_corner $members $port 8 -to $capture -slack_max $hold_reach]
      if { [llength $registers] } {
        set hold [skew_pairs $hold min $hold_corner $members $port 1 -from [get_cells $registers] \
          -slack_max $hold_reach]
      }
    }
  }
  return [list $setup $hold]
}

# Clock arrival at a corner of every register of a clock: a dict of instance name and arrival
proc register_arrivals { clock corner } {
  set arrivals {}
  foreach pin [flop_clock_pins $clock] {
    set arrival [clock_arrival [get_full_name $pin] $corner $clock]
    if { $arrival ne "" } {
      dict set arrivals [get_full_name [$pin instance]] $arrival
    }
  }
  return $arrivals
}

# Earliest and latest arrival at the first corner of the partitions' flops and SRAM clock pins: their clock port's
# arrival here, and their own insertion behind the port from the figures that their views were written with
proc partition_arrivals {} {
  set corner [lindex [setting CORNERS slow] 0]
  set earliest { 1e9 - }
  set latest { -1e9 - }
  if { [info commands partition_insts] eq "" } {
    return [list $earliest $latest]
  }
  foreach inst [partition_insts] {
    set master [[$inst getMaster] getName]
    set file [dict get [setting PARTITION_FIGURES] $master]
    set handle [open $file]
    set text [read $handle]
    close $handle
    if { ![regexp "clock_port_${corner}_ps (\[0-9.\]+)" $text -> port]
         || ![regexp "insertion_flops_${corner}_ps \[0-9.\]+ (\[0-9.\]+) (\[0-9.\]+)" $text -> flop_min flop_max]
         || ![regexp "insertion_macros_${corner}_ps \[0-9.\]+ (\[0-9.\]+) (\[0-9.\]+)" $text -> macro_min macro_max] } {
      error "useful skew: $file gives no insertion of $master at $corner"
    }
    set arrival [clock_arrival [iterm_name [$inst findITerm clk]] $corner]
    if { $arrival eq "" } {
      error "useful skew: no clock arrives at [$inst getName]"
    }
    set low [expr { $arrival + min($flop_min, $macro_min) - $port }]
    set high [expr { $arrival + max($flop_max, $macro_max) - $port }]
    if { $low < [lindex $earliest 0] } {
      set earliest [list $low "[$inst getName] (partition)"]
    }
    if { $high > [lindex $latest 0] } {
      set latest [list $high "[$inst getName] (partition)"]
    }
  }
  return [list $earliest $latest]
}

# Registers on the paths of the ports that have a budget against a clock, by instance name; ports bounded by
# set_max_delay alone (scan, resets) are left out
proc port_registers {} {
  set found {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [llength [get_property $port clock_domains]] } {
      lappend inputs $port
    }
  }
  if { [llength $inputs] } {
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
      dict set found [get_full_name $cell] 1
    }
  }
  set outputs {}
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -endpoint_path_count 1 -group_path_count 1000000] {
    if { [get_property $end endpoint_clock] ne "" } {
      lappend outputs [get_property $end endpoint]
    }
  }
  if { [llength $outputs] } {
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
      dict set found [get_full_name $cell] 1
    }
  }
  return [dict keys $found]
}

# Shift model: the slack of a path moves by the shift of its end's group less that of its start's group. Shifts are
# listed by group, 0 first for the registers outside the groups and the ports last.
proc skew_setup_min { pairs shifts { group "" } } {
  set worst ""
  foreach { x y slack } $pairs {
    if { $group ne "" && $x != $group && $y != $group } {
      continue
    }
    set after [expr { $slack + [lindex $shifts $y] - [lindex $shifts $x] }]
    if { $worst eq "" || $after < $worst } {
      set worst $after
    }
  }
  return $worst
}

# The first limit that a set of shifts breaks, or ""
proc skew_limit_broken { model shifts } {
  dict with model {}
  foreach group $groups {
    lassign $group index pattern largest
    if { [lindex $shifts $index] > $largest + 1e-6 } {
      return [format "largest shift, %g ps" $largest]
    }
  }

  # Skew over every flop and SRAM clock pin of the hierarchy
  lassign $latest late at
  dict for { index entry } $group_latest {
    lassign $entry arrival name
    if { $arrival + [lindex $shifts $index] > $late } {
      set late [expr { $arrival + [lindex $shifts $index] }]
      set at $name
    }
  }
  if { $late - [lindex $earliest 0] > $skew_limit + 1e-6 } {
    return [format "hierarchy skew, %.1f ps from %s to %s" [expr { $late - [lindex $earliest 0] }] \
      [lindex $earliest 1] $at]
  }

  # Port registers around the mean of every register of the clock
  set mean [skew_mean $model $shifts]
  foreach { name arrival index allowed } $port_list {
    set offset [expr { $arrival + [lindex $shifts $index] - $mean }]
    if { abs($offset) > $allowed + 1e-6 } {
      return [format "port register %s, %+.1f ps from the mean" $name $offset]
    }
  }

  # Hold on both sides: a path keeps the margin, or what it has if it has less
  foreach { x y slack start end ratio } $hold_list {
    set after [expr { $slack + $ratio * ([lindex $shifts $x] - [lindex $shifts $y]) }]
    if { $after < min($hold_margin, $slack) - 1e-6 } {
      return [format "hold, %+.1f ps from %s to %s" $after $start $end]
    }
  }
  return ""
}

proc skew_mean { model shifts } {
  dict with model {}
  set mean $mean_before
  dict for { index count } $group_count {
    set mean [expr { $mean + $count * [lindex $shifts $index] / double($register_count) }]
  }
  return $mean
}

# The port budgets count from the register nearest the mean clock arrival, which is chosen again once the shifts
# are made, so the ports take the mean's shift
proc skew_fill { model shifts } {
  lset shifts end [expr { [skew_mean $model $shifts] - [dict get $model mean_before] }]
  return $shifts
}

proc step_up { value step } {
  return [expr { max(0.0, ceil($value / $step - 1e-9) * $step) }]
}

# Least shifts on the grid, from a start, that give every path between groups a setup slack of at least a floor
# and keep every path's hold: {shifts ""}, or {"" reason} where the limits forbid it. A group pulls the group at the
# end of its launch paths up with it for setup, and the group at the start of its capture paths for hold. The
# registers outside and the ports can't be pulled.
proc skew_least_shifts { model floor shifts } {
  dict with model {}
  set port [expr { [llength $groups] + 1 }]
  set shifts [skew_fill $model $shifts]
  for { set round 0 } { $round < 4 * [llength $groups] + 4 } { incr round } {
    set changed 0
    foreach { x y slack } $setup_list {
      set need [expr { [lindex $shifts $x] + $floor - $slack }]
      if { $y == 0 || $y == $port } {
        if { $need > [lindex $shifts $y] + 1e-6 } {
          return [list "" [format "setup, %+.1f ps from group %d to %s" \
            [expr { $slack + [lindex $shifts $y] - [lindex $shifts $x] }] $x [expr { $y ? "the ports" : "outside" }]]]
        }
        continue
      }
      set need [step_up $need $step]
      if { $need > [lindex $shifts $y] } {
        lset shifts $y $need
        set shifts [skew_fill $model $shifts]
        set changed 1
      }
    }
    foreach { x y slack start end ratio } $hold_list {
      set need [expr { [lindex $shifts $y] - max(0.0, $slack - $hold_margin) / $ratio }]
      if { $x == 0 || $x == $port } {
        if { $need > [lindex $shifts $x] + 1e-6 } {
          return [list "" [format "hold, %+.1f ps from %s to %s" \
            [expr { $slack + $ratio * ([lindex $shifts $x] - [lindex $shifts $y]) }] $start $end]]
        }
        continue
      }
      set need [step_up $need $step]
      if { $need > [lindex $shifts $x] } {
        lset shifts $x $need
        set shifts [skew_fill $model $shifts]
        set changed 1
      }
    }
    if { !$changed } {
      break
    }
    set broken [skew_limit_broken $model $shifts]
    if { [string match "largest*" $broken] } {
      return [list "" $broken]
    }
  }
  if { $changed } {
    return [list "" "no settled shifts"]
  }
  set broken [skew_limit_broken $model $shifts]
  if { $broken ne "" } {
    return [list "" $broken]
  }
  return [list $shifts ""]
}

# Choose the shifts: each group in turn is raised while that raises its own worst capture or launch path, until
# none moves. No path between groups may end below the worst one before.
proc skew_choose { model } {
  dict with model {}
  set shifts [lrepeat [expr { [llength $groups] + 2 }] 0.0]
  set floor [skew_setup_min $setup_list $shifts]
  if { [lindex [skew_least_shifts $model $floor $shifts] 0] eq "" } {
    error "useful skew: the limits are broken before any shift"
  }
  for { set pass 0 } { $pass < 20 } { incr pass } {
    set moved 0
    foreach group $groups {
      lassign $group index pattern largest
      set best $shifts
      set best_side [skew_setup_min $setup_list $shifts $index]
      for { set shift [expr { [lindex $shifts $index] + $step }] } { $shift <= $largest + 1e-6 } \
          { set shift [expr { $shift + $step }] } {
        set trial [lindex [skew_least_shifts $model $floor [lreplace $shifts $index $index $shift]] 0]
        if { $trial eq "" } {
          break
        }
        set side [skew_setup_min $setup_list $trial $index]
        if { $side > $best_side + 1e-6 } {
          set best $trial
          set best_side $side
        }
      }
      if { $best ne $shifts } {
        set shifts $best
        set moved 1
      }
    }
    if { !$moved } {
      break
    }
  }
  return [list $shifts $floor]
}

# What the next step up would do to a group
proc skew_bound { model shifts index floor } {
  dict with model {}
  set next [expr { [lindex $shifts $index] + $step }]
  lassign [skew_least_shifts $model $floor [lreplace $shifts $index $index $next]] trial reason
  if { $trial eq "" } {
    return "breaks a limit: $reason"
  }
  if { [skew_setup_min $setup_list $trial $index] < [skew_setup_min $setup_list $shifts $index] - 1e-6 } {
    return "lowers the worse of its capture and launch sides"
  }
  return "gains nothing"
}

# Derive the shifts of the groups that CTS_USEFUL_SKEW lists, each an instance pattern and the largest shift in ps
# at the first corner, and apply them. A clock gate takes the registers behind it along. The paths are read on the
# built tree before timing repair: the setup and hold slack of the paths that end at a group's registers and gates
# (capture side) and of those that start at its registers (launch side). What was read, chosen and applied goes to
# cts_useful_skew.txt. The margins keep the skew and the port registers off their limits, since the delay cells
# reach their aim only within half a cell (about 10 ps).
proc derive_useful_skew { { skew_margin 10 } { port_margin 10 } } {
  set candidates [setting CTS_USEFUL_SKEW]
  if { [llength $candidates] % 2 != 0 } {
    error "CTS_USEFUL_SKEW wants pairs of an instance pattern and a largest shift in ps: $candidates"
  }
  set corners [setting CORNERS slow]
  set corner [lindex $corners 0]
  set step [setting CTS_SKEW_TOLERANCE 5]
  set hold_margin [setting HOLD_SLACK_MARGIN 5]
  estimate_parasitics -placement

  # Gather each group's gates and registers; a clock pin in two groups would take both shifts
  set groups {}
  set members {}
  set index 0
  set largest_shift 0
  foreach { pattern largest } $candidates {
    if { ![string is double -strict $largest] || $largest < 0 } {
      error "useful skew: $pattern wants a largest shift in ps, not $largest"
    }
    incr index
    lassign [skew_group_members $pattern] gates registers
    foreach name [concat $gates $registers] {
      if { [dict exists $members $name] } {
        error "useful skew: $name lies in two candidate groups"
      }
      dict set members $name $index
    }
    lappend groups [list $index $pattern $largest $gates $registers]
    set largest_shift [expr { max($largest_shift, $largest) }]
  }

  # Read the registers' arrivals; a shift made at the first corner is smaller at the others by their ratio
  foreach other $corners {
    dict set arrivals $other [register_arrivals clk $other]
    dict set means $other [mean_of [dict values [dict get $arrivals $other]]]
    dict set ratios $other [expr { min(1.0, [dict get $means $other] / [dict get $means $corner]) }]
  }
  set first [dict get $arrivals $corner]
  set mean_before [dict get $means $corner]

  # Read both sides of every group
  set hold_reach [expr { $hold_margin + $largest_shift + $step }]
  lassign [skew_read_pairs $groups $members $hold_reach] setup hold
  progress "useful skew: [llength $groups] groups, [dict size $setup] setup and [dict size $hold] hold pairs read"
  set setup_list {}
  dict for { key entry } $setup {
    lassign $key x y
    if { $x != $y } {
      lappend setup_list $x $y [lindex $entry 0]
    }
  }
  set hold_list {}
  dict for { key entry } $hold {
    lassign $key x y hold_corner
    if { $x != $y } {
      lappend hold_list $x $y {*}$entry [dict get $ratios $hold_corner]
    }
  }

  # Find the earliest and latest clock pin of the hierarchy outside the groups, and each group's latest register;
  # a shift only delays, so the groups' registers count among the earliest as they are
  lassign [hierarchy_span $first $members] earliest latest
  set group_count {}
  set group_latest {}
  dict for { name arrival } $first {
    if { [dict exists $members $name] } {
      set index [dict get $members $name]
      dict incr group_count $index
      if { ![dict exists $group_latest $index] || $arrival > [lindex [dict get $group_latest $index] 0] } {
        dict set group_latest $index [list $arrival $name]
      }
    }
  }

  # Keep the skew over every flop and SRAM clock pin within the specification's 120 ps (Clock distribution), or
  # where it already lies if that is more. On run 16's layout the latency table read about 6 ps less than this
  # estimate.
  set late [lindex $latest 0]
  dict for { index entry } $group_latest {
    set late [expr { max($late, [lindex $entry 0]) }]
  }
  set skew_before [expr { $late - [lindex $earliest 0] }]
  set skew_limit [expr { max(120.0 - $skew_margin, $skew_before) }]

  # Keep every port register within 5% of the period of the mean of the clock's registers (specification, Speed
  # grade 1.15 GHz)
  set period [get_property [get_clocks clk] period]
  set port_limit [expr { 0.05 * $period - $port_margin }]
  set port_list {}
  foreach name [port_registers] {
    if { [dict exists $first $name] } {
      set offset [expr { [dict get $first $name] - $mean_before }]
      set index [expr { [dict exists $members $name] ? [dict get $members $name] : 0 }]
      lappend port_list $name [dict get $first $name] $index [expr { max($port_limit, abs($offset)) }]
    }
  }

  # Choose the shifts
  set model [dict create groups $groups setup_list $setup_list hold_list $hold_list step $step \
    largest_shift $largest_shift earliest $earliest latest $latest group_latest $group_latest \
    skew_limit $skew_limit mean_before $mean_before group_count $group_count register_count [dict size $first] \
    port_list $port_list hold_margin $hold_margin]
  lassign [skew_choose $model] shifts floor
  set zero [lrepeat [llength $shifts] 0.0]

  # Write what was read and chosen
  set file [open [report cts_useful_skew.txt] w]
  puts $file "Useful skew, read after slew and load repair and before timing repair, in ps at the $corner corner"
  puts $file ""
  puts $file [format "limits     hierarchy skew %.1f (120 less %g, or as before)" $skew_limit $skew_margin]
  puts $file [format "           port registers %.1f from the mean (5%% of %.0f less %g)" $port_limit $period \
    $port_margin]
  puts $file [format "           hold margin %s, a shift counted at %s of itself; grid %s" $hold_margin \
    [join [lmap other $corners { format "%.2f at %s" [dict get $ratios $other] $other }] ", "] $step]
  puts $file [format "hierarchy  earliest %.1f at %s; latest outside the groups %.1f at %s" {*}$earliest {*}$latest]
  puts $file [format "registers  %d, %d of them at ports" [dict size $first] [expr { [llength $port_list] / 4 }]]
  puts $file [skew_figures $model $zero "before"]
  puts $file [skew_figures $model $shifts "chosen"]
  puts $file ""
  set plan {}
  foreach group $groups {
    lassign $group index pattern largest gates registers
    set shift [lindex $shifts $index]
    puts $file "group $index: $pattern, [llength $gates] clock gates and [llength $registers] registers"
    skew_write_sides $file "before" $setup $hold $index
    set bound [skew_bound $model $shifts $index $floor]
    puts $file [format "  shift     %g of at most %g; %g more %s" $shift $largest $step $bound]
    progress [format "useful skew: %s %g ps; %g more %s" $pattern $shift $step $bound]
    puts $file "  chosen    [skew_model_sides $setup_list $shifts $index]"
    if { $shift > 0 } {
      lappend plan $pattern $shift
    }
  }
  puts $file ""

  # Put in the delay cells
  if { [llength $plan] } {
    apply_useful_skew $plan $file
  } else {
    progress "useful skew: no group gains from a shift"
  }

  # Read the constraints again, so that the port budgets' reference register is chosen among the moved clocks
  # (run 16)
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # Read both sides, the skew and the port registers again as the cells left them
  set after [register_arrivals clk $corner]
  lassign [hierarchy_span $after {}] earliest latest
  set measured [dict replace $model earliest $earliest latest $latest group_latest {} \
    mean_before [mean_of [dict values $after]] port_list [skew_port_list $port_list $after $port_limit]]
  lassign [skew_read_pairs $groups $members $hold_reach] setup hold
  puts $file ""
  puts $file [skew_figures $measured $zero "applied"]
  progress "useful skew: [string trim [string range [skew_figures $measured $zero {}] 10 end]]"
  foreach group $groups {
    lassign $group index pattern
    puts $file "group $index: $pattern"
    skew_write_sides $file "applied" $setup $hold $index
  }
  close $file

  # Stop where the cells went past the limits themselves
  set broken [skew_limit_broken [dict replace $measured skew_limit [expr { max(120.0, $skew_before) }] hold_list {} \
    port_list [skew_port_list $port_list $after [expr { 0.05 * $period }]]] $zero]
  if { $broken ne "" } {
    error "useful skew: the delay cells break a limit ($broken); see [report cts_useful_skew.txt]"
  }
}

# Earliest and latest clock pin of the hierarchy, the registers of a group left out of the latest
proc hierarchy_span { arrivals members } {
  lassign [partition_arrivals] earliest latest
  dict for { name arrival } $arrivals {
    if { $arrival < [lindex $earliest 0] } {
      set earliest [list $arrival $name]
    }
    if { ![dict exists $members $name] && $arrival > [lindex $latest 0] } {
      set latest [list $arrival $name]
    }
  }
  return [list $earliest $latest]
}

proc mean_of { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Port registers with new arrivals, each held to the limit or to where it already lay
proc skew_port_list { port_list arrivals limit } {
  set found {}
  foreach { name arrival index allowed } $port_list {
    lappend found $name [dict get $arrivals $name] 0 [expr { $allowed > $limit ? $allowed : $limit }]
  }
  return $found
}

# Hierarchy skew and the worst port register for a set of shifts
proc skew_figures { model shifts label } {
  dict with model {}
  lassign $latest late at
  dict for { index entry } $group_latest {
    lassign $entry arrival name
    if { $arrival + [lindex $shifts $index] > $late } {
      set late [expr { $arrival + [lindex $shifts $index] }]
      set at $name
    }
  }
  set mean [skew_mean $model $shifts]
  set worst 0.0
  set worst_name -
  foreach { name arrival index allowed } $port_list {
    set offset [expr { $arrival + [lindex $shifts $index] - $mean }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
      set worst_name $name
    }
  }
  return [format "%-10s hierarchy skew %.1f to %s; mean %.1f; worst port register %+.1f at %s" $label \
    [expr { $late - [lindex $earliest 0] }] $at $mean $worst $worst_name]
}

# Capture and launch setup of a group under the shift model
proc skew_model_sides { setup_list shifts index } {
  set capture ""
  set launch ""
  foreach { x y slack } $setup_list {
    set after [expr { $slack + [lindex $shifts $y] - [lindex $shifts $x] }]
    if { $y == $index && ($capture eq "" || $after < $capture) } {
      set capture $after
    }
    if { $x == $index && ($launch eq "" || $after < $launch) } {
      set launch $after
    }
  }
  set text {}
  foreach value [list $capture $launch] {
    if { $value eq "" } {
      lappend text -
    } else {
      lappend text [format %+.1f $value]
    }
  }
  return [format "setup capture %s, launch %s (model)" {*}$text]
}

# Worst capture and launch paths of a group, setup and hold, from paths read
proc skew_write_sides { file label setup hold index } {
  foreach { kind pairs } [list setup $setup hold $hold] {
    foreach side { capture launch } {
      set worst ""
      dict for { key entry } $pairs {
        lassign $key x y hold_corner
        if { $x == $y || ($side eq "capture" ? $y : $x) != $index } {
          continue
        }
        if { $worst eq "" || [lindex $entry 0] < [lindex $worst 0] } {
          set worst [concat $entry $hold_corner]
        }
      }
      if { $worst eq "" } {
        puts $file [format "  %-9s %-5s %-7s none read" $label $kind $side]
      } else {
        lassign $worst slack start end at
        puts $file [format "  %-9s %-5s %-7s %+7.1f %-4s %s -> %s" $label $kind $side $slack $at $start $end]
      }
    }
  }
}
