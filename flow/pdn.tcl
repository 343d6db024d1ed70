# Power grid

source $::env(FLOW_DIR)/common.tcl

open_stage floorplan

# Connect the supplies of every cell, macro and partition
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# In a partition the M6 straps are its supply pins, and the M5 straps run on over the register files. The top has
# no M6 straps: they would touch the partitions' M6 signal pins, and M6 carries its buses in the edge channels.
# There the M5 straps reach M8 through stacked vias. Straps below M7 end at the core, clear of the pins.
set upper [expr { [setting PDN_UPPER_GRID 0] == 1 }]
define_pdn_grid -name core -voltage_domains CORE -pins [setting PDN_PINS_LAYER M6]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width [setting PDN_M5_WIDTH 0.12] -spacing 0.072 \
  -pitch [setting PDN_M5_PITCH 4.32] -offset [setting PDN_M5_OFFSET 1.5]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if { !$upper } {
  add_pdn_stripe -grid core -layer M6 -width [setting PDN_M6_WIDTH 0.288] -spacing 0.096 \
    -pitch [setting PDN_M6_PITCH 4.32] -offset [setting PDN_M6_OFFSET 1.5]
  add_pdn_connect -grid core -layers {M5 M6}
}

# Top only: M7 over the core, M8 and M9 over the whole die, with the M9 straps under the bumps
# The M7 straps end at the core, since the north edge has signal pins on M7.
if { $upper } {
  add_pdn_stripe -grid core -layer M7 -width [setting PDN_M7_WIDTH 0.544] -spacing [setting PDN_M7_SPACING 0.5] \
    -pitch [setting PDN_M7_PITCH 10.8] -offset [setting PDN_M7_OFFSET 2.0]
  add_pdn_stripe -grid core -layer M8 -width [setting PDN_M8_WIDTH 1.6] -spacing [setting PDN_M8_SPACING 3.4] \
    -pitch [setting PDN_M8_PITCH 10.0] -offset [setting PDN_M8_OFFSET 2.0] -extend_to_boundary

  # Each rail has a bump every PDN_BUMP_PITCH in both directions, VSS half a pitch off VDD. Under each pad three
  # M9 straps of its net take the current, each at three points.
  set bump_pitch [setting PDN_BUMP_PITCH 40.0]
  set pad [setting PDN_PAD_SIZE 16.0]
  set width [setting PDN_M9_WIDTH 1.6]
  set core [[block] getCoreArea]
  set die [[block] getDieArea]
  set origin_x [um [$core xMin]]
  set first [setting PDN_BUMP_OFFSET 20.0]
  set step [expr { ($pad - $width) / 2 - 0.8 }]
  foreach { net shift } [list VDD 0.0 VSS [expr { $bump_pitch / 2 }]] {
    foreach place [list -$step 0 $step] {
      set center [expr { $first + $shift + $place }]
      add_pdn_stripe -grid core -layer M9 -width $width -pitch $bump_pitch -nets $net \
        -offset [expr { $center - $origin_x }] -extend_to_boundary
    }
  }
  # Hold the stacks from M5 to M8 to PDN_STACK_ROWS rows of cuts. Their M6 pad spans the rows, and M6 may be at most
  # 0.64 um wide across its direction (M6.W.2). Stacks as tall as the 1.8 um M8 straps also had one row more of V7
  # than of V6, whose end cut then lacked its M7 enclosure (V7.M7.EN.1). Run 9 had 756 and 161 such markers.
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [setting PDN_V6_CUT_PITCH {0.34 0.08}] \
    -max_rows [setting PDN_STACK_ROWS 7]
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [setting PDN_V8_CUT_PITCH 0.114]

  # Reach the partitions' M6 supply pins from the M7 straps that cross them
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [setting PARTITION_CELLS "ralu_lane ralu_slicer"] \
    -grid_over_boundary -halo [setting PARTITION_HALO 0.5]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [setting PDN_V6_CUT_PITCH {0.34 0.08}]
}

# Join the register files' supply bars to the straps above them
set memories {}
foreach inst [macros] {
  set name [[$inst getMaster] getName]
  if { [string match fake* $name] && $name ni $memories } {
    lappend memories $name
  }
}
if { [llength $memories] > 0 } {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo 0.5
  add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Fail on an M5 strap that no via stack joins to M8. In run 8 the VSS strap in the west margin had none, which
# pdngen does not report, and its cells dropped 8.47%.
proc via_bottom { box } {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  if { $via eq "NULL" } {
    return ""
  }
  return [[$via getBottomLayer] getName]
}
if { $upper } {
  set floating 0
  foreach net_name { VDD VSS } {
    set straps {}
    set stacks {}
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          if { [via_bottom $box] eq "M5" } {
            lappend stacks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } elseif { [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX] } {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set joined 0
      foreach stack $stacks {
        lassign $stack a0 b0 a1 b1
        if { $a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0 } {
          set joined 1
          break
        }
      }
      if { !$joined && [um [expr { $y1 - $y0 }]] > [setting PDN_M5_FREE_LENGTH 20.0] } {
        puts [format "M5 strap of %s at x %.3f, y %.3f to %.3f um has no via to M8" $net_name [um $x0] [um $y0] [um $y1]]
        incr floating
      }
    }
    progress "$net_name: [llength $straps] M5 straps, [llength $stacks] via stacks up from M5"
  }
  if { $floating > 0 } {
    error "$floating M5 straps have no via to M8"
  }
}

# List the bump feed points on the M9 straps, for the drop analysis
if { $upper } {
  set sources [open [result power_sources.txt] w]
  set die_urx [um [$die xMax]]
  set die_ury [um [$die yMax]]
  foreach { net shift } [list VDD 0.0 VSS [expr { $bump_pitch / 2 }]] {
    for { set x [expr { $first + $shift }] } { $x + $pad / 2 <= $die_urx } { set x [expr { $x + $bump_pitch }] } {
      for { set y [expr { $first + $shift }] } { $y + $pad / 2 <= $die_ury } { set y [expr { $y + $bump_pitch }] } {
        foreach dx [list -$step 0 $step] {
          foreach dy [list -$step 0 $step] {
            puts $sources [format "%s M9 %.3f %.3f" $net [expr { $x + $dx }] [expr { $y + $dy }]]
          }
        }
      }
    }
  }
  close $sources
}

save_stage pdn
