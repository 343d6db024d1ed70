# Scan stitching

# Read the chain counts from the package
# SCAN_CHAIN_PLAN pairs each clock with the parameter that counts its chains, in the order of the level's scan_in
# bits from SCAN_PORT_OFFSET on.
set package [open rtl/common/ralu_pkg.sv]
set package_text [read $package]
close $package

proc package_value { text name } {
  if { ![regexp "localparam int $name = (\[0-9\]+);" $text -> value] } {
    error "the package has no $name"
  }
  return $value
}

set chain_limit [setting SCAN_CHAIN_LIMIT 2500]
set band_height [setting SCAN_BAND_HEIGHT 10.0]

# Placement stitches by location. The clock tree stage sources this file again with scan_stitch_order set to leaf,
# and the chains are then rebuilt so that consecutive flops share their leaf clock net where they can.
if { ![info exists scan_stitch_order] } {
  set scan_stitch_order location
}
if { $scan_stitch_order ni { location leaf } } {
  error "unknown scan stitch order $scan_stitch_order"
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
        break
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next eq "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next eq "NULL" } {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Group the scan flops by clock; spare flops stay out of the chains, since their clock pins are tied
array unset domain_flops
array set domain_flops {}
foreach inst [[block] getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if { $source eq "" } {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  lappend domain_flops($source) $inst
}

# Order flops along horizontal bands, alternating in direction, so that a run of them covers one compact area
proc serpentine { flops band_height } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr { int([um $y] / $band_height) }]
    set key [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $ordered { lindex $entry 3 }]
}

# Order flops by the net on their clock pin
# The flops of one leaf net come in one run, so that a shift link sees only the skew within that net. The runs follow
# bands of their centroids, each band as tall as the mean spacing of the centroids, and each run starts at its flop
# nearest to the end of the run before.
proc leaf_order { flops band_height } {
  array set members {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    lappend members([$net getName]) $inst
  }

  # Find each leaf's centroid and the area that the centroids cover
  set centroids {}
  set low_x 1e30
  set low_y 1e30
  set high_x -1e30
  set high_y -1e30
  foreach name [lsort [array names members]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members($name) {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + [um $x] }]
      set sum_y [expr { $sum_y + [um $y] }]
    }
    set count [llength $members($name)]
    set x [expr { $sum_x / $count }]
    set y [expr { $sum_y / $count }]
    lappend centroids [list $name $x $y]
    set low_x [expr { min($low_x, $x) }]
    set low_y [expr { min($low_y, $y) }]
    set high_x [expr { max($high_x, $x) }]
    set high_y [expr { max($high_y, $y) }]
  }
  set spacing [expr { sqrt(($high_x - $low_x) * ($high_y - $low_y) / [llength $centroids]) }]
  set leaf_band [expr { max($band_height, $spacing) }]

  # Order the leaves along the bands, alternating in direction
  set keyed {}
  foreach entry $centroids {
    lassign $entry name x y
    set band [expr { int(($y - $low_y) / $leaf_band) }]
    set key [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $key $name]
  }
  set leaves [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

  # Walk each leaf from where the walk stands
  set ordered {}
  set here ""
  foreach name $leaves {
    set entries {}
    foreach inst $members($name) {
      lassign [$inst getLocation] x y
      lappend entries [list $x $y $inst]
    }
    if { $here eq "" } {
      set here [lrange [lindex [lsort -integer -index 0 $entries] 0] 0 1]
    }
    foreach entry [leaf_path $here $entries] {
      lappend ordered [lindex $entry 2]
      set here [lrange $entry 0 1]
    }
  }
  return $ordered
}

# Order the flops of one leaf as a path from a point: nearest neighbour first, then reversed runs while that
# shortens the path
proc leaf_path { here entries } {
  set path [list $here]
  while { [llength $entries] > 0 } {
    lassign [lindex $path end] here_x here_y
    set best 0
    set best_distance ""
    set index 0
    foreach entry $entries {
      lassign $entry x y
      set distance [expr { abs($x - $here_x) + abs($y - $here_y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend path [lindex $entries $best]
    set entries [lreplace $entries $best $best]
  }

  # Reverse the run from i+1 to j wherever the two new links are shorter than the two old ones
  set count [llength $path]
  set improved 1
  while { $improved } {
    set improved 0
    for { set i 0 } { $i < $count - 2 } { incr i } {
      lassign [lindex $path $i] a_x a_y
      lassign [lindex $path [expr { $i + 1 }]] b_x b_y
      for { set j [expr { $i + 2 }] } { $j < $count } { incr j } {
        lassign [lindex $path $j] c_x c_y
        set gain [expr { abs($a_x - $b_x) + abs($a_y - $b_y) - abs($a_x - $c_x) - abs($a_y - $c_y) }]
        if { $j + 1 < $count } {
          lassign [lindex $path [expr { $j + 1 }]] d_x d_y
          set gain [expr { $gain + abs($c_x - $d_x) + abs($c_y - $d_y) - abs($b_x - $d_x) - abs($b_y - $d_y) }]
        }
        if { $gain > 0 } {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr { $i + 1 }] $j]] \
            [lrange $path [expr { $j + 1 }] end]]
          lassign [lindex $path [expr { $i + 1 }]] b_x b_y
          set improved 1
        }
      }
    }
  }
  return [lrange $path 1 end]
}

# Connect an input pin to the net of a port, making that net if needed
proc port_net { name } {
  set bterm [[block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "the level has no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The buffer that is the only cell on a port's net, or ""
proc port_buffer { net } {
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    return ""
  }
  return $inst
}

# The net that a chain starts from: the output of the scan input's own buffer where it has one
proc chain_start { name } {
  set net [port_net $name]
  set buffer [port_buffer $net]
  if { $buffer ne "" && [[$buffer findITerm Y] getNet] ne "NULL" } {
    return [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Remove a net that no longer drives anything, with the tie cell or the buffers that fed only it
# Repair may have buffered an old link, so each buffer left without a load goes, and the net in front of it is
# checked in turn. A net on a port, fed by a port's own buffer, with a load or under dont_touch stays.
set released_cells 0
proc release_net { net } {
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 || [$net isDoNotTouch] } {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        return
      }
      set driver $iterm
    }
    set next "NULL"
    if { $driver ne "" } {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [$inst isDoNotTouch] } {
        return
      }
      if { [string match TIE* $master] } {
        odb::dbInst_destroy $inst
        incr ::released_cells
      } elseif { [regexp {^(BUF|HB|INV)} $master] } {
        set next [[$inst findITerm A] getNet]
        if { $next ne "NULL" && [llength [$next getBTerms]] > 0 } {
          return
        }
        odb::dbInst_destroy $inst
        incr ::released_cells
      } else {
        $driver disconnect
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Drive a scan output port from the last flop, through the port's own buffer where it has one, and release the tie
# cell or the old link that drove it
proc drive_port { name net } {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  if { $old eq $net } {
    return
  }
  if { $old ne "NULL" && [port_buffer $old] ne "" } {
    set input [[port_buffer $old] findITerm A]
    set previous [$input getNet]
    if { $previous eq $net } {
      return
    }
    if { $previous ne "NULL" } {
      $input disconnect
    }
    $input connect $net
    if { $previous ne "NULL" } {
      release_net $previous
    }
    return
  }
  if { $old ne "NULL" } {
    $bterm disconnect
  }
  $bterm connect $net
  if { $old ne "NULL" } {
    release_net $old
  }
}

# Lift dont_touch from the scan flops, their SI nets and the scan ports' nets and buffers while the chains are
# rebuilt, because the database refuses to rewire them, and set it again afterwards on what is left
set guarded {}
proc lift_guard { object kind } {
  if { $object ne "NULL" && [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::guarded [list $kind [$object getName]]
  }
}
foreach clock [array names domain_flops] {
  foreach inst $domain_flops($clock) {
    lift_guard $inst inst
    lift_guard [[$inst findITerm SI] getNet] net
  }
}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if { ![regexp {^scan_(in|out)\[} [$bterm getName]] || $net eq "NULL" } {
    continue
  }
  lift_guard $net net
  foreach iterm [$net getITerms] {
    lift_guard [$iterm getInst] inst
  }
  set buffer [port_buffer $net]
  if { $buffer ne "" } {
    lift_guard [[$buffer findITerm A] getNet] net
    lift_guard [[$buffer findITerm Y] getNet] net
  }
}

# Take the old links off the scan inputs
foreach clock [array names domain_flops] {
  foreach inst $domain_flops($clock) {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      $iterm disconnect
      release_net $net
    }
  }
}

# List placement's chains apart from the tree stage's scan_chains.txt, which the checks and scan shift read. A
# placement run again that leaves its database as it was does not run the tree stage again, and with one file its
# order replaced the tree stage's.
set listing [open [result [expr { $scan_stitch_order eq "leaf" ? "scan_chains.txt" : "scan_chains_place.txt" }]] w]
set port [setting SCAN_PORT_OFFSET 0]
set total 0
set link_length 0.0
set leaf_changes 0
foreach { clock parameter } [setting SCAN_CHAIN_PLAN {clk SCAN_CHAINS_LANE}] {
  set count [package_value $package_text $parameter]
  if { ![info exists domain_flops($clock)] } {
    error "no scan flops on clock $clock"
  }
  if { $scan_stitch_order eq "leaf" } {
    set flops [leaf_order $domain_flops($clock) $band_height]
  } else {
    set flops [serpentine $domain_flops($clock) $band_height]
  }
  set needed [expr { int(ceil(double([llength $flops]) / $chain_limit)) }]
  if { $needed > $count } {
    set message "$clock has [llength $flops] scan flops, which need $needed chains of at most $chain_limit, but $parameter is $count"
    if { [setting SCAN_CHAIN_OVERRUN error] eq "error" } {
      error $message
    }
    puts $listing "over limit: $message"
    progress "scan chains over the limit: $message"
  }

  # Cut the ordered flops into chains of equal length and stitch them
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * [llength $flops] / $count }]
    set last [expr { ($chain + 1) * [llength $flops] / $count - 1 }]
    set members [lrange $flops $first $last]
    set previous [chain_start "scan_in\[$port\]"]
    set previous_inst ""
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]

      # Measure the link and note where it leaves a leaf net
      if { $previous_inst ne "" } {
        lassign [$previous_inst getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set link_length [expr { $link_length + [um [expr { abs($x1 - $x0) + abs($y1 - $y0) }]] }]
        if { [[$previous_inst findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet] } {
          incr leaf_changes
        }
      }
      set previous_inst $inst
    }
    drive_port "scan_out\[$port\]" $previous
    puts $listing "chain $port clock $clock length [llength $members] scan_in\[$port\] scan_out\[$port\]"
    foreach inst $members {
      puts $listing "  [$inst getName]"
    }
    progress "scan chain $port on $clock: [llength $members] flops"
    incr port
    incr total [llength $members]
  }
  unset domain_flops($clock)
}
close $listing

foreach entry $guarded {
  lassign $entry kind name
  set object [expr { $kind eq "net" ? [[block] findNet $name] : [[block] findInst $name] }]
  if { $object ne "NULL" } {
    $object setDoNotTouch 1
  }
}

foreach clock [array names domain_flops] {
  error "[llength $domain_flops($clock)] scan flops on $clock belong to no chain of SCAN_CHAIN_PLAN"
}
progress "scan stitching by $scan_stitch_order: $total flops in [expr { $port - [setting SCAN_PORT_OFFSET 0] }] chains"
progress [format "scan links: %.0f um between flop origins, %d between leaf clock nets, %d old cells released" \
  $link_length $leaf_changes $released_cells]
