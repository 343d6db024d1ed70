# Scan stitching by location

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

# Group the scan flops by clock
array set domain_flops {}
foreach inst [[block] getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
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

# Drive a scan output port from the last flop, dropping the tie cell that held it low
proc drive_port { name net } {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    set ties {}
    foreach iterm [$old getITerms] {
      if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend ties [$iterm getInst]
      }
    }
    if { [llength $ties] == [llength [$old getITerms]] } {
      foreach inst $ties {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

set listing [open [result scan_chains.txt] w]
set port [setting SCAN_PORT_OFFSET 0]
set total 0
foreach { clock parameter } [setting SCAN_CHAIN_PLAN {clk SCAN_CHAINS_LANE}] {
  set count [package_value $package_text $parameter]
  if { ![info exists domain_flops($clock)] } {
    error "no scan flops on clock $clock"
  }
  set flops [serpentine $domain_flops($clock) $band_height]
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
    set previous [port_net "scan_in\[$port\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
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

foreach clock [array names domain_flops] {
  error "[llength $domain_flops($clock)] scan flops on $clock belong to no chain of SCAN_CHAIN_PLAN"
}
progress "scan stitching: $total flops in [expr { $port - [setting SCAN_PORT_OFFSET 0] }] chains"
