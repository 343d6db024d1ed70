# Shared layout procedures

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

proc result { file } {
  return $::env(RESULTS_DIR)/$file
}

proc report { file } {
  file mkdir $::env(REPORTS_DIR)
  return $::env(REPORTS_DIR)/$file
}

proc progress { text } {
  puts "\[$::env(DESIGN_NAME)\] $text"
}

# Read the technology, cells, macros and libraries
# With corners, each corner takes its own list (SLOW_LIB_FILES for slow, and so on), macros' views included.
proc read_views { { corners "" } } {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [setting ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  if { [llength $corners] > 1 } {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } elseif { [llength $corners] == 1 } {
    foreach lib [corner_libs $corners] {
      read_liberty $lib
    }
  } else {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  }
}

proc corner_libs { corner } {
  set libs [setting [string toupper $corner]_LIB_FILES]
  if { $libs eq "" } {
    error "no libraries for the $corner corner"
  }
  return $libs
}

# Open the database of an earlier stage with its constraints
# Behind the tree, the constraints are read with ::clock_tree_built set, so that the port budgets count from the mean
# clock arrival, and the clocks are propagated.
# The budgets take the register nearest the mean as their reference pin once, when the constraints are read, and the
# timer can't move it later. So the wires are priced first (placement estimate, or the command given as parasitics),
# or the pin is chosen on bare pins, as in run 8, where it sat 3 ps from the mean that sign-off reads.
proc open_stage { stage { corners "" } { parasitics "estimate_parasitics -placement" } } {
  read_views $corners
  read_db [result $stage.odb]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer [setting CTS_WIRE_LAYER M5]
  set built [expr { [info exists ::clock_tree_built] && $::clock_tree_built }]
  if { $built } {
    {*}$parasitics
  }
  read_sdc $::env(SDC_FILE)
  if { $built } {
    set_propagated_clock [all_clocks]
  }
  set_dont_use [setting DONT_USE_CELLS]
  set_routing_layers -signal [setting MIN_ROUTING_LAYER M2]-[setting MAX_ROUTING_LAYER M6] \
    -clock [setting MIN_CLK_ROUTING_LAYER M4]-[setting MAX_ROUTING_LAYER M6]
}

# Parasitics that the ECO stage extracted as sign-off does, for every corner
proc read_eco_parasitics {} {
  foreach corner [setting CORNERS slow] {
    read_spef -corner $corner [result eco.spef]
  }
}

# Tie the supply pins of cells added since the grid was built
proc save_stage { stage } {
  global_connect
  write_db [result $stage.odb]
  write_def [result $stage.def]
  progress "saved $stage"
}

# Units and grids
proc block {} {
  return [ord::get_db_block]
}

proc um { value } {
  return [expr { double($value) / [[block] getDbUnitsPerMicron] }]
}

proc dbu { value } {
  return [expr { round($value * [[block] getDbUnitsPerMicron]) }]
}

proc snap { value pitch } {
  return [expr { round(double($value) / $pitch) * $pitch }]
}

proc snap_down { value pitch } {
  return [expr { floor(double($value) / $pitch + 1e-9) * $pitch }]
}

proc snap_up { value pitch } {
  return [expr { ceil(double($value) / $pitch - 1e-9) * $pitch }]
}

# Queries by name
proc macros { { pattern * } } {
  set names {}
  foreach inst [[block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] { [block] findInst $name }]
}

proc ports { pattern } {
  set found {}
  foreach bterm [[block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

proc ports_of { direction } {
  set found {}
  foreach bterm [[block] getBTerms] {
    if { [$bterm getIoType] eq $direction && [$bterm getSigType] ni { POWER GROUND } } {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# Name a library pin as library/cell/pin
proc lib_port { cell pin } {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  return $library/$cell/$pin
}

proc area_of { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

# Area that the scan swap adds, SDFH over DFFHQN of the same drive
proc scan_growth {} {
  set growth 0.0
  set exclude [setting SCAN_EXCLUDE {\.stage[12]\$}]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor] } {
      continue
    }
    if { [regexp $exclude [$inst getName]] } {
      continue
    }
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set growth [expr { $growth + [area_of $scan] - [area_of $master] }]
  }
  return $growth
}

# Move a macro's x so that the M4 pins on its side edge lie midway between two M5 tracks (MACRO_PIN_GRID: pitch and
# offset of those midpoints). Where an M5 track runs over a pin, the router drops its via right on the pin, and the
# via's M4 enclosure reaches into the macro, next to the tips of the macro's supply bars.
proc on_pin_grid { x master orientation } {
  lassign [setting MACRO_PIN_GRID "0.048 0.036"] pitch offset
  set centre ""
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set centre [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2.0 }]
          break
        }
        break
      }
      break
    }
  }
  if { $centre eq "" } {
    return $x
  }
  if { $orientation in { MY FN } } {
    set centre [expr { $x + [um [$master getWidth]] - $centre }]
  } else {
    set centre [expr { $x + $centre }]
  }
  set shift [expr { round(($centre - $offset) / $pitch) * $pitch + $offset - $centre }]
  if { $shift < 0 } {
    set shift [expr { $shift + $pitch }]
  }
  return [expr { round(($x + $shift) * 1000.0) / 1000.0 }]
}

# Remove the rows under a box, keeping the pieces on either side
proc cut_rows_under { llx lly urx ury } {
  set box_llx [dbu $llx]
  set box_lly [dbu $lly]
  set box_urx [dbu $urx]
  set box_ury [dbu $ury]
  foreach row [[block] getRows] {
    set bounds [$row getBBox]
    if { [$bounds yMax] <= $box_lly || [$bounds yMin] >= $box_ury } {
      continue
    }
    if { [$bounds xMax] <= $box_llx || [$bounds xMin] >= $box_urx } {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set west_sites [expr { ($box_llx - $origin_x) / $spacing }]
    set east_start [expr { $origin_x + (($box_urx - $origin_x + $spacing - 1) / $spacing) * $spacing }]
    set east_sites [expr { ([$bounds xMax] - $east_start) / $spacing }]
    odb::dbRow_destroy $row
    if { $west_sites > 0 } {
      odb::dbRow_create [block] ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $spacing
    }
    if { $east_sites > 0 } {
      odb::dbRow_create [block] ${name}_east $site $east_start $origin_y $orientation HORIZONTAL $east_sites $spacing
    }
  }
}

# Placement blockage that global placement keeps clear and repairs may still use
proc soft_blockage { llx lly urx ury } {
  set blockage [odb::dbBlockage_create [block] [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
  $blockage setSoft
}

# Clock arrivals
# The arrival of a rising clock edge at a pin, midway between early and late, at one corner
proc clock_arrival { pin corner { clock clk } } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Clock pins of the registers on a clock, macros and clock gates left out
proc flop_clock_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[[block] findInst [get_full_name [$pin instance]]] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Clock input pins of the macros: { instance pin } pairs
proc macro_clock_iterms {} {
  set found {}
  foreach inst [macros] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] eq "CLOCK" || [string match *clk [$mterm getName]] } {
        if { [$iterm getNet] ne "NULL" } {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean, least and most of a list of numbers
proc spread { values } {
  if { [llength $values] == 0 } {
    return { 0 0 0 }
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [expr { $sum / [llength $values] }] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Insertion at the flops and at the macros' clock pins of a clock, at one corner: {flops {mean min max} macros {mean min max}}
proc insertion { clock corner } {
  set flops [lmap pin [flop_clock_pins $clock] { clock_arrival [get_full_name $pin] $corner $clock }]
  set flops [lsearch -all -inline -not $flops {}]
  set pins [lmap iterm [macro_clock_iterms] { clock_arrival [iterm_name $iterm] $corner $clock }]
  set pins [lsearch -all -inline -not $pins {}]
  return [list flops [spread $flops] macros [spread $pins] flop_count [llength $flops] macro_count [llength $pins]]
}

# Area of the instances that are not in a list of names taken earlier
proc added_area { before } {
  set known {}
  foreach name $before {
    dict set known $name 1
  }
  set area 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if { ![dict exists $known [$inst getName]] } {
      set area [expr { $area + [area_of [$inst getMaster]] }]
      incr count
    }
  }
  return [list $count $area]
}

proc cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match TAPCELL* [$master getName]] && [$master getType] ne "CORE_SPACER" } {
      set area [expr { $area + [area_of $master] }]
    }
  }
  return $area
}

# Count and area of the spare cells, which are named spare_GROUP_KIND
proc spare_cells {} {
  set count 0
  set area 0.0
  foreach inst [[block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      set area [expr { $area + [area_of [$inst getMaster]] }]
      incr count
    }
  }
  return [list $count $area]
}

proc instance_names {} {
  return [lmap inst [[block] getInsts] { $inst getName }]
}

# Share of the standard cells that are SLVT, by count
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL $name] } {
      incr slvt
    }
  }
  return [expr { $cells ? 100.0 * $slvt / $cells : 0.0 }]
}

# Write the figures of a stage, one "name value" line each, and print them
proc stage_figures { stage figures } {
  foreach corner [setting CORNERS slow] {
    dict set figures setup_wns_$corner [format %.1f [worst_slack -max -scene $corner]]
    dict set figures setup_tns_$corner [format %.1f [total_negative_slack -max -scene $corner]]
    dict set figures hold_wns_$corner [format %.1f [worst_slack -min -scene $corner]]
    dict set figures hold_tns_$corner [format %.1f [total_negative_slack -min -scene $corner]]
  }
  set core [[block] getCoreArea]
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set macro_area 0.0
  foreach inst [macros] {
    set macro_area [expr { $macro_area + [area_of [$inst getMaster]] }]
  }
  set cells [cell_area]
  dict set figures cell_area_um2 [format %.1f $cells]
  dict set figures utilization_pct [format %.2f [expr { 100.0 * ($cells + $macro_area) / $core_area }]]
  dict set figures slvt_pct [format %.2f [slvt_share]]
  lassign [spare_cells] spare_count spare_area
  dict set figures spare_cells $spare_count
  dict set figures spare_area_um2 [format %.1f $spare_area]
  dict set figures spare_pct [format %.2f [expr { 100.0 * $spare_area / ($cells - $spare_area) }]]
  set file [open [report ${stage}_figures.txt] w]
  dict for { name value } $figures {
    puts $file "$name $value"
    progress "$stage $name $value"
  }
  close $file
}

# Insertion figures of a clock at every corner, for stage_figures, and at the first corner the SRAM clock pins that
# lie in their window before the flops' mean
proc insertion_figures { clock } {
  set figures {}
  set corner [lindex [setting CORNERS slow] 0]
  set pins [macro_clock_iterms]
  if { [llength $pins] > 0 && [setting TOP_CLOCK_PLAN 0] != 1 } {
    lassign [dict get [insertion $clock $corner] flops] mean
    set early [setting MACRO_CLOCK_EARLY 60]
    set inside 0
    foreach iterm $pins {
      set arrival [clock_arrival [iterm_name $iterm] $corner $clock]
      if { $arrival ne "" && $arrival >= $mean - $early && $arrival <= $mean } {
        incr inside
      }
    }
    dict set figures sram_pins_in_window "$inside of [llength $pins]"
  }
  foreach corner [setting CORNERS slow] {
    set found [insertion $clock $corner]

    # Record the arrival at the clock port itself, which the constraints' driving cell gives, so that the top can
    # take the partition's own insertion as the rest
    if { [setting TOP_CLOCK_PLAN 0] != 1 } {
      set entry {}
      foreach iterm [[[[block] findBTerm $clock] getNet] getITerms] {
        lappend entry [clock_arrival [iterm_name $iterm] $corner $clock]
      }
      dict set figures clock_port_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$entry]]
    }
    foreach kind { flops macros } {
      lassign [dict get $found $kind] mean least most
      if { [dict get $found [string trimright $kind s]_count] == 0 } {
        continue
      }
      dict set figures insertion_${kind}_${corner}_ps [format "%.1f %.1f %.1f" $mean $least $most]
    }
  }
  return $figures
}

# Steps that the layout tool may do its own way
# Each default here is plain OpenROAD. A tool's hook file, named by LAYOUT_HOOKS, may define them again.
proc placement_options {} {
  return {}
}

proc clock_tree_options {} {
  return {}
}

proc setup_repair_options {} {
  return {}
}

proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Count the markers in a router report
proc router_violations { report_file } {
  set file [open $report_file]
  set count [regexp -all {violation type:} [read $file]]
  close $file
  return $count
}

# Check the routed wires again on the saved database, writing the markers; returns their count
proc check_routed_wires { report_file } {
  return [router_violations [report route_drc.rpt]]
}

proc wiring_faults {} {
  error "no wiring check without the layout tool's hook"
}

proc repair_routed { route_args } {
  repair_timing -setup
  repair_timing -hold
  detailed_route {*}$route_args
}

if { [setting LAYOUT_HOOKS] ne "" } {
  source [setting LAYOUT_HOOKS]
}

# Give every data port a buffer of its own, since chip integration and sign-off expect a buffer at each port, and
# where KEEP_PORT_BUFFERS is set keep it through repair, which at the top took most of them away in run 4. A kept
# buffer can't be resized, which cost a partition's output ports 20 ps in run 7. Ports that placement or scan
# stitching left bare get one here, those that run straight into a partition too.
# Scan ports are kept only once the chains are final (keep_scan), since stitching again takes their buffers apart.
# A pattern limits the ports, as after the second stitch, where only the scan ports have changed.
proc buffer_every_port { { keep_scan 1 } { pattern * } } {
  set added 0
  set kept 0
  foreach bterm [[block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND CLOCK } || [$bterm getName] in { clk apb_clk } } {
      continue
    }
    set others [$net getITerms]
    set bare [expr { [llength $others] != 1 }]
    foreach iterm $others {
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set bare 1
      }
    }
    if { $bare } {
      set name [string map {[ _ ] _} [$bterm getName]]
      # A scan output whose last flop also drives a functional load gets a buffer of its own. A buffer of the whole
      # net stands at the port and puts the far scan-out wire into the functional path (SLICER, run 20).
      if { [string match scan_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" && [llength $others] > 1 } {
        set buffer [insert_buffer -buffer_cell [setting PORT_BUFFER_CELL BUFx2_ASAP7_75t_R] \
          -load_pins [get_ports [$bterm getName]] -buffer_name ${name}_port_buffer -net_name ${name}_port_net]
      } else {
        set buffer [insert_buffer -buffer_cell [setting PORT_BUFFER_CELL BUFx2_ASAP7_75t_R] -net [$net getName] \
          -buffer_name ${name}_port_buffer -net_name ${name}_port_net]
      }
      incr added
    }
    set net [$bterm getNet]
    if { !$keep_scan && [string match scan_* [$bterm getName]] } {
      continue
    }
    # Scan ports keep their buffers at every level once the chains are final. In the SLICER, which keeps no other
    # port buffer, setup repair behind the tree took the buffer of scan_in[1] away in run 18 (trial s5).
    if { [setting KEEP_PORT_BUFFERS 0] != 1 && !($keep_scan && [string match scan_* [$bterm getName]]) } {
      continue
    }
    foreach iterm [$net getITerms] {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr kept
    }
  }
  progress "$added bare ports buffered, $kept port buffers kept through repair"
}

# Lock the kept port buffers where placement put them, between each port and its partition pin. Repairs behind the
# tree legalize their own cells around them; at the top they pushed them 40 um along the SLICER's west channel in
# run 15, and global routing then overflowed there by 7,300 tracks.
proc lock_port_buffers {} {
  set locked 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        incr locked
      }
    }
  }
  progress "$locked port buffers locked in place"
}

# Repair the slew and load of the scan enable, which the functional constraints hold at a constant and so keep
# out of repair, without timing it at the functional clock
proc repair_scan_enable {} {
  set port [get_ports -quiet scan_en]
  if { [llength $port] == 0 } {
    return
  }
  unset_case_analysis $port
  set_false_path -from $port
  repair_design
  unset_path_exceptions -from $port
  set_case_analysis [expr { [setting SCAN_MODE 0] }] $port
}

# Repair setup with the SLVT buffers allowed, which every other repair leaves barred
proc repair_setup { args } {
  set cells [get_lib_cells -quiet [lmap pattern [setting SETUP_SLVT_CELLS] { string cat */ $pattern }]]
  if { [llength $cells] } {
    unset_dont_use $cells
  }
  repair_timing -setup {*}[setup_repair_options] {*}$args
  if { [llength $cells] } {
    set_dont_use $cells
    restore_hold_flavor
  }
}

# Give hold cells that setup repair swapped to SLVT their RVT twin again, since hold cells never use SLVT
proc restore_hold_flavor {} {
  set swapped 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if { ![regexp {^(hold[0-9]+|hold_end_[0-9]+_[0-9]+)$} [$inst getName]] } {
      continue
    }
    if { ![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base] } {
      continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if { $twin eq "NULL" } {
      error "no RVT twin of [$master getName] for [$inst getName]"
    }
    $inst swapMaster $twin
    incr swapped
  }
  if { $swapped } {
    progress "$swapped hold cells back from SLVT to RVT"
  }
}

# Repair hold with the kit's delay cells allowed, which give about 1.7 times the delay of a buffer of the same
# area; the weak cells stay barred elsewhere
# Hold repair keeps the setup margin too. Without it, it padded the SLICER's ingress ports down to 0.4 ps of setup
# slack at global route in run 8.
proc repair_hold { margin } {
  set delay_cells [get_lib_cells -quiet [setting HOLD_DELAY_CELLS "*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R"]]
  if { [llength $delay_cells] } { unset_dont_use $delay_cells }
  repair_timing -hold -hold_margin $margin -setup_margin [setting SETUP_SLACK_MARGIN 0]
  if { [llength $delay_cells] } { set_dont_use $delay_cells }
}

