# SRAM clock branch

# Every SRAM clock pin sits behind its own clock gate. The gates are taken off the clock before the tree is built, so
# that the tree balances the flops alone, and then hang on a branch of their own: one buffer that taps the tree where
# its arrival brings the SRAM clock pins into their window, from MACRO_CLOCK_EARLY ps before the flops' mean
# insertion to the mean. Within the window each pin goes as early as its own paths allow, because an early SRAM clock
# gives the read data more time and takes hold repair off the SRAM inputs. The address, write data and gate enable
# paths lose that time, and the read data reach the flops sooner.

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The clock gate in front of a macro clock pin, through buffers, or ""
proc gate_of { iterm } {
  set pin $iterm
  while { 1 } {
    set driver [driver_of [$pin getNet]]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    if { ![is_buffer $inst] } {
      return ""
    }
    set pin [$inst findITerm A]
  }
}

# Clock inputs of the gates in front of the SRAM clock pins
proc sram_clock_gates {} {
  set gates {}
  foreach iterm [macro_clock_iterms] {
    set gate [gate_of $iterm]
    if { $gate eq "" } {
      error "[iterm_name $iterm] has no clock gate of its own in front of it"
    }
    if { $gate ni $gates } {
      lappend gates $gate
    }
  }
  return $gates
}

# Before the tree: move the gates onto a net of their own, still undriven, and give them the strength to drive the
# SRAM pin without a buffer
proc detach_sram_gates {} {
  set gates [sram_clock_gates]
  if { [llength $gates] == 0 } {
    return
  }
  set branch [odb::dbNet_create [block] sram_clock]
  $branch setSigType CLOCK
  set strength [setting MACRO_CLOCK_GATE_DRIVE 3]
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $branch
    if { [regexp {^ICGx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$gate getMaster] getName] -> drive flavor] && $drive < $strength } {
      $gate swapMaster [[ord::get_db] findMaster ICGx${strength}_ASAP7_75t_$flavor]
    }
  }
  progress "[llength $gates] SRAM clock gates taken off the clock until the tree is built"
}

# After the tree: drive the branch from the tree
proc attach_sram_gates {} {
  set branch [[block] findNet sram_clock]
  if { $branch eq "NULL" } {
    return
  }
  set corner [lindex [setting CORNERS slow] 0]
  set early_limit [setting MACRO_CLOCK_EARLY 60]
  set setup_reserve [setting MACRO_CLOCK_SETUP_RESERVE 60]
  set hold_reserve [setting MACRO_CLOCK_HOLD_RESERVE 20]
  set guard [setting MACRO_CLOCK_GUARD 15]
  set tolerance [setting MACRO_CLOCK_TOLERANCE 8]
  set delay_cell [setting MACRO_CLOCK_DELAY_CELL BUFx2_ASAP7_75t_R]
  set pins [macro_clock_iterms]

  # Place the branch buffer amid the gates, first on the clock port's net
  set x 0.0
  set y 0.0
  set gates [lmap iterm [$branch getITerms] { $iterm getInst }]
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set x [expr { $x + [um $gate_x] / [llength $gates] }]
    set y [expr { $y + [um $gate_y] / [llength $gates] }]
  }
  set root [[[block] findBTerm clk] getNet]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [setting MACRO_CLOCK_BUFFER BUFx12f_ASAP7_75t_R]] \
    sram_clock_buffer]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $branch
  estimate_parasitics -placement

  # Find each pin's place in the window from the slacks of its paths with the tap at the root
  lassign [dict get [insertion clk $corner] flops] flop_mean
  progress [format "flops' mean insertion %.1f ps at the %s corner; SRAM clock pins from %.1f to %.1f ps" \
    $flop_mean $corner [expr { $flop_mean - $early_limit }] $flop_mean]
  set root_arrival [clock_arrival [iterm_name [$buffer findITerm A]] $corner]
  set branch_delay {}
  set aims {}
  foreach iterm $pins {
    set arrival [clock_arrival [iterm_name $iterm] $corner]
    lassign [pin_slacks $iterm] input_slack output_slack output_hold
    set now [expr { $flop_mean - $arrival }]
    set offset $early_limit
    if { $input_slack ne "INF" } {
      set offset [expr { min($offset, $now + $input_slack - $setup_reserve) }]
    }
    if { $output_hold ne "INF" } {
      set offset [expr { min($offset, $now + $output_hold - $hold_reserve) }]
    }
    set offset [expr { max(0.0, $offset) }]
    dict set aims [iterm_name $iterm] [expr { $flop_mean - $offset + min($guard, $offset / 2.0) }]
    lappend branch_delay [expr { $arrival - $root_arrival }]
  }

  # Tap the tree at the latest buffer output that brings no pin in late, among those near the branch
  set earliest [tcl::mathfunc::min {*}[dict values $aims]]
  set latest_delay [tcl::mathfunc::max {*}$branch_delay]
  set wanted [expr { $earliest + $tolerance - $latest_delay }]
  set reach [setting MACRO_CLOCK_TAP_REACH 40]
  set best $root
  set best_arrival $root_arrival
  foreach net [[block] getNets] {
    if { [$net getSigType] ne "CLOCK" || $net eq $branch } {
      continue
    }
    set driver [driver_of $net]
    if { $driver eq "" || ![is_buffer [$driver getInst]] || [$driver getInst] eq $buffer } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if { abs([um $driver_x] - $x) + abs([um $driver_y] - $y) > $reach } {
      continue
    }
    set arrival [clock_arrival [iterm_name $driver] $corner]
    if { $arrival ne "" && $arrival <= $wanted && $arrival > $best_arrival } {
      set best $net
      set best_arrival $arrival
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  progress [format "SRAM clock branch taps %s at %.1f ps" [$best getName] $best_arrival]

  # Delay the pins that come early, each at its own gate
  set placed 0
  foreach iterm $pins {
    set name [iterm_name $iterm]
    set aim [dict get $aims $name]
    set gate_clock [[gate_of $iterm] findITerm CLK]
    set arrival [clock_arrival $name $corner]
    set delays 0
    while { $arrival < $aim - $tolerance && $delays < 8 } {
      lassign [[$gate_clock getInst] getLocation] gate_x gate_y
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [iterm_name $gate_clock]] \
        -location [list [um $gate_x] [um $gate_y]] -buffer_name sram_clock_delay -net_name sram_clock_delay
      [$gate_clock getNet] setSigType CLOCK
      estimate_parasitics -placement
      set arrival [clock_arrival $name $corner]
      incr delays
    }
    set inside [expr { $arrival >= $flop_mean - $early_limit && $arrival <= $flop_mean }]
    incr placed $inside
    progress [format "  %s: %.1f ps, %.1f before the mean (aim %.1f), %d delay cells%s" $name $arrival \
      [expr { $flop_mean - $arrival }] $aim $delays [expr { $inside ? "" : ", OUTSIDE THE WINDOW" }]]
  }
  progress "SRAM clock pins in their window: $placed of [llength $pins]"
}

# Setup slack of the inputs that a clock pin captures (its gate's enable too) and of the outputs that it launches,
# and hold slack of those outputs
proc pin_slacks { iterm } {
  set inst [$iterm getInst]
  set clock_pin [iterm_name $iterm]
  set inputs [get_property [get_pins [[gate_of $iterm] getName]/ENA] slack_max]
  set outputs INF
  set output_hold INF
  foreach other [$inst getITerms] {
    if { $other eq $iterm || [$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in { POWER GROUND } } {
      continue
    }
    set name [iterm_name $other]
    if { [llength [get_timing_edges -from [get_pins $clock_pin] -to [get_pins $name]]] == 0 } {
      continue
    }
    set slack [get_property [get_pins $name] slack_max]
    if { [$other isInputSignal] } {
      set inputs [expr { $slack eq "INF" ? $inputs : ($inputs eq "INF" ? $slack : min($inputs, $slack)) }]
    } else {
      set outputs [expr { $slack eq "INF" ? $outputs : min($outputs, $slack) }]
      set hold [get_property [get_pins $name] slack_min]
      set output_hold [expr { $hold eq "INF" ? $output_hold : min($output_hold, $hold) }]
    }
  }
  return [list $inputs $outputs $output_hold]
}
