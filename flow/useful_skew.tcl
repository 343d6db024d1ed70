# Useful skew: delay cells in front of chosen clock pins after the tree is built
# (specification, Speed grade 1.15 GHz, lever 3)
#
# CTS_USEFUL_SKEW lists pairs of an instance pattern and a shift in ps at the slow corner. Each matching register or
# clock gate gets delay cells of CTS_SKEW_DELAY_CELL in front of its clock pin, one at a time, until its clock comes
# within CTS_SKEW_TOLERANCE of its arrival plus the shift. A clock gate takes its registers along. The tree builder
# ignores latencies set on pins, so the cells are inserted after it, ahead of timing repair.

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

proc apply_useful_skew {} {
  set plan [setting CTS_USEFUL_SKEW]
  set table [open [report cts_useful_skew.txt] w]
  puts $table "pin\tshift_ps\tbefore_ps\tafter_ps\tdelay_cells"
  if { [llength $plan] % 2 != 0 } {
    close $table
    error "CTS_USEFUL_SKEW wants pairs of an instance pattern and a shift in ps: $plan"
  }
  set corner [lindex [setting CORNERS slow] 0]
  estimate_parasitics -placement
  set total 0
  foreach { pattern shift } $plan {
    set insts [get_cells -quiet $pattern]
    if { [llength $insts] == 0 } {
      close $table
      error "useful skew: no instance matches $pattern"
    }
    foreach cell $insts {
      set inst [[block] findInst [get_full_name $cell]]
      set pin [iterm_name [$inst findITerm CLK]]
      set before [clock_arrival $pin $corner]
      lassign [skew_clock_pin $inst [expr { $before + $shift }] $corner] count after
      incr total $count
      puts $table [format "%s\t%.0f\t%.1f\t%.1f\t%d" $pin $shift $before $after $count]
    }
  }
  close $table
  progress "useful skew: $total delay cells in front of [expr { [llength $plan] / 2 }] groups of clock pins"
}
