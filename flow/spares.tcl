# Spare cells

# Each group holds one cell of every kind in SPARE_CELLS and a tie cell that holds all their inputs low; their
# outputs stay open. Groups stand on a grid over the rows, at the centroids of the control logic, and at half the
# pitch over the cells of the first expected change (SPARE_DENSE_CELLS). Smaller groups of the kinds in
# SPARE_CHANNEL_KINDS cover the SRAM pin channels.
set spare_pitch [setting SPARE_PITCH 13.0]
set spare_kinds [setting SPARE_CELLS]
lassign $::env(TIELO_CELL_AND_PORT) spare_tie_master spare_tie_port
if { [llength $spare_kinds] == 0 || [llength $spare_kinds] % 2 } {
  error "SPARE_CELLS must pair each kind with its master"
}
set spare_channel_kinds {}
foreach kind [setting SPARE_CHANNEL_KINDS "inv buf nand2 nor2"] {
  if { ![dict exists $spare_kinds $kind] } {
    error "SPARE_CHANNEL_KINDS names $kind, which SPARE_CELLS does not"
  }
  lappend spare_channel_kinds $kind [dict get $spare_kinds $kind]
}

# Lay a group out on two rows, the cells whose middle falls in the first half of the line on the first, so that a
# whole group takes about 2 x 2 um; returns { kind master line ... } and the wider row's width
proc spare_group_layout { kinds } {
  set cells [concat [list tie $::spare_tie_master] $kinds]
  set total 0
  foreach { kind name } $cells {
    set master [[ord::get_db] findMaster $name]
    if { $master eq "NULL" } {
      error "no master $name for the spare kind $kind"
    }
    incr total [$master getWidth]
  }
  set layout {}
  set span { 0 0 }
  set filled 0
  foreach { kind name } $cells {
    set width [[[ord::get_db] findMaster $name] getWidth]
    set line [expr { 2 * $filled + $width > $total ? 1 : 0 }]
    lappend layout $kind $name $line
    lset span $line [expr { [lindex $span $line] + $width }]
    incr filled $width
  }
  return [list $layout [tcl::mathfunc::max {*}$span]]
}
lassign [spare_group_layout $spare_kinds] spare_layout spare_span
lassign [spare_group_layout $spare_channel_kinds] spare_channel_layout spare_channel_span

# Note where a group may not stand: on a macro or its halo, on a blockage (the keep-out, and at the top the channels
# and the port region), or off the rows. A whole group also stays out of the pin channel in front of a macro's side
# pin edge (MACRO_CHANNEL), and a small one out of the strip of SPARE_CHANNEL_CLEARANCE in front of the pins, which
# is left to the SRAM pins' wires and hold buffers: with whole groups next to the pins, the LANE's router left a
# short at a register file pin in run 12.
lassign [setting MACRO_HALO "1.0 0.54"] halo_x halo_y
set channel [dbu [setting MACRO_CHANNEL 0]]
set clearance [dbu [setting SPARE_CHANNEL_CLEARANCE 4.0]]
set spare_channels {}
set spare_pin_zones {}
set spare_barred {}
foreach inst [macros] {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] llx lly urx ury
  lappend spare_barred [list [expr { $llx - [dbu $halo_x] }] [expr { $lly - [dbu $halo_y] }] \
    [expr { $urx + [dbu $halo_x] }] [expr { $ury + [dbu $halo_y] }]]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      lappend pins_x [[$iterm getBBox] xCenter]
    }
  }
  if { $channel == 0 || [llength $pins_x] == 0 } {
    continue
  }
  if { [tcl::mathfunc::max {*}$pins_x] - $llx < $urx - [tcl::mathfunc::min {*}$pins_x] } {
    lappend spare_channels [list [expr { $llx - $channel }] $lly $llx $ury]
    set edge $llx
  } else {
    lappend spare_channels [list $urx $lly [expr { $urx + $channel }] $ury]
    set edge $urx
  }
  lappend spare_pin_zones [list [expr { $edge - $clearance }] $lly [expr { $edge + $clearance }] $ury]
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend spare_barred [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_rows [lmap row [[block] getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# Whether a group at a point (database units) fits on its row and the row above, clear of every barred place and
# of the pin channels; a small group (channel 1) may stand in a channel, clear of the strips in front of the pins
proc spare_place_free { x y { channel 0 } } {
  set half [expr { ($channel ? $::spare_channel_span : $::spare_span) / 2 }]
  set kept [concat $::spare_barred [expr { $channel ? $::spare_pin_zones : $::spare_channels }]]
  set height [[[lindex [[block] getRows] 0] getSite] getHeight]
  foreach line_y [list $y [expr { $y + $height }]] {
    set on_row 0
    foreach row $::spare_rows {
      lassign $row llx lly urx ury
      if { $line_y >= $lly && $line_y < $ury && $x - $half >= $llx && $x + $half <= $urx } {
        set on_row 1
        break
      }
    }
    if { !$on_row } {
      return 0
    }
    foreach box $kept {
      lassign $box llx lly urx ury
      if { $x + $half > $llx && $x - $half < $urx && $line_y >= $lly && $line_y < $ury } {
        return 0
      }
    }
  }
  return 1
}

# The free point nearest to a point within a distance (um), by Manhattan distance on a lattice of two rows; or ""
proc spare_nearest_free { x y distance } {
  set step [dbu 0.54]
  set steps [expr { int([dbu $distance] / $step) }]
  set offsets {}
  for { set i -$steps } { $i <= $steps } { incr i } {
    for { set j [expr { abs($i) - $steps }] } { $j <= $steps - abs($i) } { incr j } {
      lappend offsets [list [expr { abs($i) + abs($j) }] $i $j]
    }
  }
  foreach offset [lsort -integer -index 0 $offsets] {
    lassign $offset - i j
    if { [spare_place_free [expr { $x + $i * $step }] [expr { $y + $j * $step }]] } {
      return [list [expr { $x + $i * $step }] [expr { $y + $j * $step }]]
    }
  }
  return ""
}

# Share of a box (database units) that a list of boxes covers; where two of them overlap, the overlap counts twice
proc covered_share { llx lly urx ury boxes } {
  set covered 0.0
  foreach box $boxes {
    lassign $box box_llx box_lly box_urx box_ury
    set dx [expr { min($urx, $box_urx) - max($llx, $box_llx) }]
    set dy [expr { min($ury, $box_ury) - max($lly, $box_lly) }]
    if { $dx > 0 && $dy > 0 } {
      set covered [expr { $covered + double($dx) * $dy }]
    }
  }
  return [expr { $covered / (double($urx - $llx) * ($ury - $lly)) }]
}

# Centres of the logic cells that a spare should be near: standard cells off macros and blockages, tie cells
# included, taps and spares left out, either outside the pin channels or inside them (channels 1). The SRAMs' mask
# pins have a tie cell each in the pin channel, and left out they stood up to 13.89 um from a group in run 18. A cell counts as off a place when less
# than half of it lies there, since a row can straddle the seam between two blockages. Global placement may leave
# a cell over a macro, which detailed placement moves off later.
proc spare_logic_cells { { channels 0 } } {
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ni { CORE CORE_TIEHIGH CORE_TIELOW } || [string match spare_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [covered_share {*}$corners $::spare_barred] >= 0.5 } {
      continue
    }
    if { ([covered_share {*}$corners $::spare_channels] >= 0.5) == $channels } {
      lappend cells [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
        [$inst getName]]
    }
  }
  return $cells
}

# Manhattan distance from each cell to its nearest group, in database units
proc spare_distances { cells groups } {
  return [lmap cell $cells {
    lassign $cell x y
    tcl::mathfunc::min {*}[lmap group $groups { expr { abs($x - [lindex $group 0]) + abs($y - [lindex $group 1]) } }]
  }]
}

# The free place within reach of a point (database units) that comes within reach of most cells not yet covered, or ""
proc spare_best_cover { x y cells distances reach { channel 0 } } {
  set open {}
  foreach cell $cells distance $distances {
    lassign $cell cell_x cell_y
    if { $distance > $reach && abs($cell_x - $x) + abs($cell_y - $y) <= 2 * $reach } {
      lappend open [list $cell_x $cell_y]
    }
  }
  set step [dbu 1.08]
  set steps [expr { $reach / $step }]
  set candidates {}
  for { set i -$steps } { $i <= $steps } { incr i } {
    for { set j [expr { abs($i) - $steps }] } { $j <= $steps - abs($i) } { incr j } {
      set point_x [expr { $x + $i * $step }]
      set point_y [expr { $y + $j * $step }]
      set count 0
      foreach cell $open {
        if { abs([lindex $cell 0] - $point_x) + abs([lindex $cell 1] - $point_y) <= $reach } {
          incr count
        }
      }
      lappend candidates [list $count $point_x $point_y]
    }
  }
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate - point_x point_y
    if { [spare_place_free $point_x $point_y $channel] } {
      return [list $point_x $point_y]
    }
  }
  return ""
}

# Cut the core into equal squares no larger than the pitch, a group in the middle of each, so that no point of a
# square is farther than the pitch from its middle. A middle on a barred place moves to the nearest free place within
# half a pitch, so that the rows beside macros keep their groups. It is dropped where there is none, or where
# another group already stands within half a pitch.
set core [[block] getCoreArea]
set columns [expr { int(ceil([um [$core dx]] / $spare_pitch)) }]
set lines [expr { int(ceil([um [$core dy]] / $spare_pitch)) }]
set groups {}
for { set j 0 } { $j < $lines } { incr j } {
  for { set i 0 } { $i < $columns } { incr i } {
    set x [expr { [$core xMin] + round(($i + 0.5) * [$core dx] / $columns) }]
    set y [expr { [$core yMin] + round(($j + 0.5) * [$core dy] / $lines) }]
    set point [spare_nearest_free $x $y [expr { $spare_pitch / 2 }]]
    if { $point eq "" } {
      continue
    }
    set crowded 0
    foreach group $groups {
      if { abs([lindex $group 0] - [lindex $point 0]) + abs([lindex $group 1] - [lindex $point 1]) < [dbu $spare_pitch] / 2 } {
        set crowded 1
      }
    }
    if { !$crowded } {
      lappend groups [list {*}$point grid]
    }
  }
}
set grid_groups [llength $groups]
progress [format "spare grid: %d x %d squares of %.2f x %.2f um, %d groups" $columns $lines \
  [expr { [um [$core dx]] / $columns }] [expr { [um [$core dy]] / $lines }] $grid_groups]

# Add a group at the centroid of each part of the control logic, found by its registers' names, or at the free
# place nearest to it. Where the centroid lies deeper than three pitches inside a partition, as the top's read-out
# does, the group goes beside the logic's own register nearest to the centroid.
foreach { label patterns } [setting SPARE_CONTROL] {
  set places {}
  foreach inst [[block] getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend places [$inst getLocation]
        break
      }
    }
  }
  set count [llength $places]
  if { $count == 0 } {
    error "no cells of the control logic $label ($patterns)"
  }
  set centre_x [expr { round([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double($count)) }]
  set centre_y [expr { round([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double($count)) }]
  set point [spare_nearest_free $centre_x $centre_y [expr { 3 * $spare_pitch }]]
  set nearest [lsort -integer -index 0 [lmap place $places {
    list [expr { abs([lindex $place 0] - $centre_x) + abs([lindex $place 1] - $centre_y) }] {*}$place
  }]]
  foreach entry $nearest {
    if { $point ne "" } {
      break
    }
    set point [spare_nearest_free [lindex $entry 1] [lindex $entry 2] [expr { $spare_pitch / 2 }]]
  }
  if { $point eq "" } {
    error [format "no free place for a spare group near the control logic %s (%d cells, centroid %.2f %.2f)" \
      $label $count [um $centre_x] [um $centre_y]]
  }
  lappend groups [list {*}$point $label]
  progress [format "control logic %s: %d cells, centroid (%.2f, %.2f), spare group at (%.2f, %.2f)" $label $count \
    [um $centre_x] [um $centre_y] [um [lindex $point 0]] [um [lindex $point 1]]]
}

# Add groups at half the pitch over the box that the cells of the first expected change take after placement
set dense [setting SPARE_DENSE_CELLS]
if { $dense ne "" } {
  set llx ""
  foreach inst [[block] getInsts] {
    if { ![string match $dense [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    if { $llx eq "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] llx lly urx ury
    }
    set llx [expr { min($llx, [$box xMin]) }]
    set lly [expr { min($lly, [$box yMin]) }]
    set urx [expr { max($urx, [$box xMax]) }]
    set ury [expr { max($ury, [$box yMax]) }]
  }
  if { $llx eq "" } {
    error "no cells match SPARE_DENSE_CELLS $dense"
  }
  set half [expr { [dbu $spare_pitch] / 2 }]
  set added 0
  for { set y [expr { $lly + $half / 2 }] } { $y < $ury + $half / 2 } { incr y $half } {
    for { set x [expr { $llx + $half / 2 }] } { $x < $urx + $half / 2 } { incr x $half } {
      set point [spare_nearest_free $x $y [expr { $spare_pitch / 2 }]]
      if { $point ne "" && [lsearch -exact $groups [list {*}$point dense]] < 0 } {
        lappend groups [list {*}$point dense]
        incr added
      }
    }
  }
  progress [format "%s takes (%.1f, %.1f) to (%.1f, %.1f): %d spare groups at half the pitch" $dense \
    [um $llx] [um $lly] [um $urx] [um $ury] $added]
}

# Cover what the grid misses, beside macros and at the ends of rows: while a logic cell lies farther than nine
# tenths of the pitch from every group, add a group within that reach of the farthest such cell, where it reaches
# most of the others. Legalization moves most cells and groups by a micron or so, which the last tenth takes up.
# A trigger (um) other than that reach adds groups only for cells beyond it. Returns the largest distance left, in
# database units.
proc spare_cover { cells source { trigger "" } } {
  set distances [spare_distances $cells $::groups]
  set reach [dbu [expr { 0.9 * $::spare_pitch }]]
  set trigger [expr { $trigger eq "" ? $reach : [dbu $trigger] }]
  while { 1 } {
    set farthest $trigger
    set index -1
    set position 0
    foreach distance $distances {
      if { $distance > $farthest } {
        set farthest $distance
        set index $position
      }
      incr position
    }
    if { $index < 0 } {
      break
    }
    lassign [lindex $cells $index] x y name
    set point [spare_best_cover $x $y $cells $distances $reach [expr { $source eq "channel" }]]
    if { $point eq "" } {
      error [format "no free place for a %s spare group within %.1f um of %s at (%.2f, %.2f)" $source [um $reach] \
        $name [um $x] [um $y]]
    }
    lappend ::groups [list {*}$point $source]
    lassign $point group_x group_y
    set distances [lmap cell $cells distance $distances {
      expr { min($distance, abs([lindex $cell 0] - $group_x) + abs([lindex $cell 1] - $group_y)) }
    }]
  }
  return [tcl::mathfunc::max 0 {*}$distances]
}
set placed [llength $groups]
set farthest [spare_cover [spare_logic_cells] cover]
set covered [expr { [llength $groups] - $placed }]

# Cover the pin channels with small groups in the same way
set farthest_channel [spare_cover [spare_logic_cells 1] channel]
set channel_groups [expr { [llength $groups] - $placed - $covered }]
progress [format "spare groups: %d on the grid, %d at the control logic and the first change, %d to cover the rest,\
  %d small ones in the pin channels; farthest logic cell %.2f um from a group, %.2f um in the channels" $grid_groups \
  [expr { $placed - $grid_groups }] $covered $channel_groups [um $farthest] [um $farthest_channel]]

# Make a group: its cells side by side on the row of its point and the row above, every input on the net of its
# tie cell, kept from repair, sizing and buffer removal, and listed
proc spare_make_group { x y source listing } {
  set number $::spare_groups_made
  set layout $::spare_layout
  set span $::spare_span
  if { $source eq "channel" } {
    set layout $::spare_channel_layout
    set span $::spare_channel_span
  }
  set core [[block] getCoreArea]
  set site [[lindex [[block] getRows] 0] getSite]
  set net [odb::dbNet_create [block] spare_${number}_low]
  set start [expr { [$core xMin] + round(double($x - $span / 2 - [$core xMin]) / [$site getWidth]) * [$site getWidth] }]
  set columns [list $start $start]
  set row [expr { [$core yMin] + ($y - [$core yMin]) / [$site getHeight] * [$site getHeight] }]
  foreach { kind name line } $layout {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create [block] $master spare_${number}_$kind]
    if { $kind eq "tie" } {
      [$inst findITerm $::spare_tie_port] connect $net
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $net
        }
      }
    }
    $inst setLocation [lindex $columns $line] [expr { $row + $line * [$site getHeight] }]
    $inst setPlacementStatus PLACED
    lset columns $line [expr { [lindex $columns $line] + [$master getWidth] }]
    puts $listing [format "%d\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $number $kind [$inst getName] $name [um $x] [um $y] $source]
  }
  set_dont_touch [get_cells spare_${number}_*]
  set_dont_touch [get_nets spare_${number}_low]
  incr ::spare_groups_made
}

set spare_groups_made 0
set listing [open [result spares.txt] w]
puts $listing "group\tkind\tinstance\tmaster\tx_um\ty_um\tsource"
foreach group $groups {
  spare_make_group {*}$group $listing
}
close $listing
global_connect
lassign [spare_cells] spare_count spare_area
progress [format "%d spare groups, %d cells, %.1f um2" $spare_groups_made $spare_count $spare_area]

# Middles of the groups as placed, in database units
proc spare_middles {} {
  array set members {}
  foreach inst [[block] getInsts] {
    if { [regexp {^spare_([0-9]+)_} [$inst getName] -> group] } {
      set box [$inst getBBox]
      lappend members($group) [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return [lmap group [lsort -integer [array names members]] {
    set points $members($group)
    list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
      [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }] [llength $points]
  }]
}

# Top up the groups once the placement is legal, since legalization moved some groups in the top and the SLICER by a
# few microns, more than the last tenth of the pitch: while a logic cell lies farther than the pitch from every
# group as placed, cover it as above and legalize again, at most three times
proc spare_top_up {} {
  for { set round 1 } { $round <= 3 } { incr round } {
    set ::groups [spare_middles]
    set before [llength $::groups]
    set listing [open [result spares.txt] a]
    foreach { channel source } { 0 cover 1 channel } {
      spare_cover [spare_logic_cells $channel] $source $::spare_pitch
    }
    foreach group [lrange $::groups $before end] {
      spare_make_group {*}$group $listing
    }
    close $listing
    if { [llength $::groups] == $before } {
      return
    }
    global_connect
    detailed_placement
    progress "spare top-up $round: [expr { [llength $::groups] - $before }] groups added after legalization"
  }
}

# Judge the spares once placed: count and area apart from the logic, and the farthest logic cell from the middle
# of its nearest group, outside the pin channels, inside them and over all
proc spare_judgement { file } {
  set groups [spare_middles]
  set small 0
  foreach group $groups {
    incr small [expr { [lindex $group 2] < [llength $::spare_layout] / 3 }]
  }
  set distances [spare_distances [spare_logic_cells 0] $groups]
  set channel_distances [spare_distances [spare_logic_cells 1] $groups]
  set beyond 0
  set channel_beyond 0
  foreach distance $distances {
    incr beyond [expr { $distance > [dbu $::spare_pitch] }]
  }
  foreach distance $channel_distances {
    incr channel_beyond [expr { $distance > [dbu $::spare_pitch] }]
  }
  lassign [spare_cells] count area
  set logic [expr { [cell_area] - $area }]
  set handle [open $file w]
  puts $handle "spare_groups [llength $groups]"
  puts $handle "small_groups $small"
  puts $handle "spare_cells $count"
  puts $handle [format "spare_area_um2 %.1f" $area]
  puts $handle [format "logic_area_um2 %.1f" $logic]
  puts $handle [format "spare_pct %.2f" [expr { 100.0 * $area / $logic }]]
  puts $handle [format "spare_pitch_um %.1f" $::spare_pitch]
  puts $handle "logic_cells [llength $distances]"
  puts $handle [format "farthest_logic_um %.2f" [um [tcl::mathfunc::max 0 {*}$distances]]]
  puts $handle "logic_cells_beyond_reach $beyond"
  puts $handle "channel_cells [llength $channel_distances]"
  puts $handle [format "farthest_channel_um %.2f" [um [tcl::mathfunc::max 0 {*}$channel_distances]]]
  puts $handle "channel_cells_beyond_reach $channel_beyond"
  puts $handle [format "farthest_cell_um %.2f" [um [tcl::mathfunc::max 0 {*}$distances {*}$channel_distances]]]
  close $handle
}
