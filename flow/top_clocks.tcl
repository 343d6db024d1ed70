# Top clock trunk and partition clock ports

# The root is the clk pin at the middle of the north edge. A trunk of buffers runs down the centre column to a hub in
# the middle channel, and branches run from the hub to each partition's clock port. Every flop of the hierarchy aims
# at ARRIVAL_TARGET at the slow corner: each partition's flops through a port latency budgeted as the target less
# that partition's own mean insertion to its flops, and the top's own flops directly. Their tree, which the tree
# builder makes over the east column and the centre column's control box, hangs on the root itself, because it
# takes nearly the whole target on its own (about 460 ps for 23,000 flops).

proc top_buffer { name master x y } {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net { name } {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

proc partition_insts {} {
  set found {}
  foreach inst [macros] {
    if { [[$inst getMaster] getName] in [setting PARTITION_CELLS "ralu_lane ralu_slicer"] } {
      lappend found $inst
    }
  }
  return $found
}

# A chain of buffers from a net to a point, one every TRUNK_PITCH um; returns the last buffer's output net
proc clock_chain { name from x0 y0 x1 y1 } {
  set pitch [setting TRUNK_PITCH 140]
  set master [setting TRUNK_BUFFER BUFx24_ASAP7_75t_R]
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(ceil($length / $pitch))) }]
  set net $from
  for { set step 1 } { $step <= $count } { incr step } {
    set share [expr { double($step) / $count }]
    set x [expr { $x0 + ($x1 - $x0) * $share }]
    set y [expr { $y0 + ($y1 - $y0) * $share }]
    set buffer [top_buffer ${name}_$step $master $x $y]
    [$buffer findITerm A] connect $net
    set net [clock_net ${name}_${step}_out]
    [$buffer findITerm Y] connect $net
  }
  return $net
}

# Delay cells in front of a pin until its clock comes within tolerance of its aim; returns the count
proc delay_to { name iterm aim corner } {
  set tolerance [setting TRUNK_TOLERANCE 8]
  set master [setting TRUNK_DELAY_CELL BUFx2_ASAP7_75t_R]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set count 0
  estimate_parasitics -placement
  set arrival [clock_arrival $pin [lindex [setting CORNERS slow] 0]]
  while { $arrival < $aim - $tolerance && $count < [setting TRUNK_MAX_DELAY_CELLS 24] } {
    set box [$iterm getBBox]
    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
      -location [list [um [$box xCenter]] [um [$box yCenter]]] -buffer_name ${name}_delay -net_name ${name}_delay]
    [$iterm getNet] setSigType CLOCK
    estimate_parasitics -placement
    set before $arrival
    set arrival [clock_arrival $pin [lindex [setting CORNERS slow] 0]]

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

# Before the tree: take the partition clock ports off the root, each onto a net of its own
proc detach_partition_clocks {} {
  foreach inst [partition_insts] {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    $iterm connect [clock_net [$inst getName]_clock]
  }
  progress "[llength [partition_insts]] partition clock ports taken off the root until the trunk is built"
}

# Mean insertion to the flops of each partition, from its own figures
proc partition_insertion { master } {
  foreach { name file } [setting PARTITION_FIGURES] {
    if { $name ne $master } {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if { ![regexp {insertion_flops_slow_ps ([0-9.]+)} $text -> mean]
         || ![regexp {clock_port_slow_ps ([0-9.]+)} $text -> port] } {
      error "$file gives no insertion of $master from its clock port"
    }
    return [expr { $mean - $port }]
  }
  error "PARTITION_FIGURES names no figures of $master"
}

# After the tree of the top's own flops: build the trunk, move that tree onto its tap and the partition ports onto
# their branches, and delay each to its aim
proc build_trunk {} {
  set corner [lindex [setting CORNERS slow] 0]
  set target [setting ARRIVAL_TARGET 480]
  set root [[[block] findBTerm clk] getNet]
  set bounds [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
  set root_x [um [$bounds xCenter]]
  set root_y [um [$bounds yMin]]

  # Find the middle channel between the northern and southern LANE pairs, and the east column
  set north_low 1e9
  set south_high -1e9
  foreach inst [partition_insts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] getName] ne "ralu_lane" } {
      continue
    }
    if { [$inst getOrient] eq "R0" } {
      set north_low [expr { min($north_low, [um [$box yMin]]) }]
    } else {
      set south_high [expr { max($south_high, [um [$box yMax]]) }]
    }
  }
  set hub_y [expr { ($north_low + $south_high) / 2 }]

  # Trunk from the root down the centre column to the hub
  set loads {}
  foreach iterm [$root getITerms] {
    lappend loads $iterm
  }
  set hub [clock_chain clock_trunk $root $root_x [expr { $root_y - 2 }] $root_x $hub_y]

  set budget [open [report clock_budget.tsv] w]
  puts $budget "instance\tcell\tinternal_insertion_ps\tport_budget_ps\tport_arrival_ps\tdelay_cells"

  # Branches to the partition ports, each ending in a leaf buffer beside its port
  foreach inst [partition_insts] {
    set iterm [$inst findITerm clk]
    set port_box [$iterm getBBox]
    set x [um [$port_box xCenter]]
    set y [um [$port_box yCenter]]
    set name [$inst getName]
    set leaf [clock_chain ${name}_branch $hub $root_x $hub_y $x $y]
    set port_net [$iterm getNet]
    $iterm disconnect
    odb::dbNet_destroy $port_net
    $iterm connect $leaf
    set internal [partition_insertion [[$inst getMaster] getName]]
    set aim [expr { $target - $internal }]
    lassign [delay_to $name $iterm $aim $corner] delays arrival
    progress [format "%s port: budget %.1f ps (target %.1f less internal %.1f), arrival %.1f ps, %d delay cells" \
      $name $aim $target $internal $arrival $delays]
    puts $budget [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d" $name [[$inst getMaster] getName] $internal $aim $arrival $delays]
  }

  # Delay the top's own tree towards the target at its flops' mean, behind delay cells at the root
  estimate_parasitics -placement
  lassign [dict get [insertion clk $corner] flops] mean
  set delays 0
  if { $mean < $target - [setting TRUNK_TOLERANCE 8] } {
    # Move the root's loads behind delay cells beside them, one at a time
    while { $mean < $target - [setting TRUNK_TOLERANCE 8] && $delays < [setting TRUNK_MAX_DELAY_CELLS 24] } {
      set tap_net [[lindex $loads 0] getNet]
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      set cell [top_buffer clock_root_delay_$delays [setting TRUNK_DELAY_CELL BUFx2_ASAP7_75t_R] [um $x] [um $y]]
      set new_net [clock_net clock_root_delay_${delays}_out]
      [$cell findITerm A] connect $tap_net
      [$cell findITerm Y] connect $new_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
      }
      estimate_parasitics -placement
      set before $mean
      lassign [dict get [insertion clk $corner] flops] mean
      if { abs($mean - $target) > abs($before - $target) } {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $tap_net
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $new_net
        estimate_parasitics -placement
        set mean $before
        break
      }
      incr delays
    }
  }
  progress [format "top flops: mean insertion %.1f ps against the target %.1f ps, %d delay cells" $mean $target $delays]
  puts $budget [format "top\tralu_top\t0.0\t%.1f\t%.1f\t%d" $target $mean $delays]
  close $budget
}
