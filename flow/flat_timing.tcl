# Flat timing of the assembled hierarchy

source $::env(FLOW_DIR)/common.tcl

# One corner a session, so that each corner's parasitics and libraries stand alone
set corner $::env(TIMING_CORNER)
set started [clock seconds]
read_views

# Link the top over the partitions' own netlists
set top_folder [setting TOP_FOLDER]
foreach { cell folder } [setting PARTITION_FOLDERS] {
  read_verilog $folder/final.v
}
read_verilog $top_folder/final.v
link_design -hier $::env(DESIGN_NAME)
progress "$corner: linked [llength [get_cells -hierarchical *]] cells"

# Read the top's parasitics, then each partition instance's own, all of the corner's extraction (max RC at the slow
# corner, min RC at the fast one)
set rc $::env(RC_CORNER)
read_spef $top_folder/spef/$::env(DESIGN_NAME)_$rc.spef
set partitions {}
set folders [setting PARTITION_FOLDERS]
foreach instance [get_cells -quiet * -filter "is_hierarchical == 1"] {
  # Linking keeps the hierarchy by giving every copy after the first a module of its own, named after the instance
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  regsub "_${name}\$" $cell "" cell
  if { [dict exists $folders $cell] } {
    read_spef -path $name [dict get $folders $cell]/spef/${cell}_$rc.spef
    dict set partitions $name $cell
  }
}
if { [dict size $partitions] == 0 } {
  error "no partition instance found in $::env(DESIGN_NAME)"
}
progress "$corner: $rc RC parasitics of the top and of [join [dict keys $partitions] {, }]"

# Time the layout with its tree, port budgets counting from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Record what the constraints and the parasitics leave out
set problems {}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { [string match "Found *" $name] || $name eq "" } {
    continue
  }
  incr unannotated
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr loaded
    lappend problems "driver $name has loads and no parasitics"
  }
}
with_output_to_variable constraints { check_setup -verbose }
set file [open [report flat_${corner}_check_setup.rpt] w]
puts $file $constraints
close $file

# Report slack and the worst paths
set figures [dict create]
dict set figures setup_wns_ps [format %.1f [worst_slack -max]]
dict set figures setup_tns_ps [format %.1f [total_negative_slack -max]]
dict set figures hold_wns_ps [format %.1f [worst_slack -min]]
dict set figures hold_tns_ps [format %.1f [total_negative_slack -min]]
dict set figures unannotated_drivers $unannotated
dict set figures unannotated_loaded_drivers $loaded
dict set figures constraint_warnings [regexp -all -line {^Warning} $constraints]
dict set figures port_reference_mean_ps [format %.1f [mean_clock_arrival clk]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > [report flat_${corner}_setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > [report flat_${corner}_hold.rpt]
progress "$corner: setup WNS [dict get $figures setup_wns_ps] ps, TNS [dict get $figures setup_tns_ps] ps;\
 hold WNS [dict get $figures hold_wns_ps] ps, TNS [dict get $figures hold_tns_ps] ps"

# Sort the registers, SRAMs and clock gates by level
proc level_of { name } {
  set head [lindex [split $name /] 0]
  if { [string first / $name] > 0 && [dict exists $::partitions $head] } {
    return $head
  }
  return top
}

set starts [dict create top [all_inputs -no_clocks]]
set ends [dict create top [all_outputs]]
set registers [dict create]
foreach register [all_registers -cells] {
  set level [level_of [get_full_name $register]]
  dict lappend starts $level $register
  dict lappend ends $level $register
  dict lappend registers $level $register
}
foreach gate [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
  dict lappend ends [level_of [get_full_name $gate]] $gate
}

# Find the worst paths across each boundary: top to partition, partition to top, and between partitions
proc crossing_paths { side arguments } {
  set found {}
  foreach path [find_timing_paths {*}$arguments -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend found [list [get_property $path slack] $start $end]
  }
  return [lrange [lsort -real -index 0 $found] 0 4]
}

# A port by its name, or the register that owns a pin
proc path_point { name } {
  set port [get_ports -quiet $name]
  if { $port ne "" } {
    return $port
  }
  set pin [get_pins $name]
  if { [get_property $pin direction] eq "output" } {
    return [get_cells -of_objects $pin]
  }
  return $pin
}

set crossings [open [report flat_${corner}_crossings.tsv] w]
puts $crossings "side\tfrom\tto\tslack_ps\tstartpoint\tendpoint"
set detail [open [report flat_${corner}_crossings.rpt] w]
set levels [concat top [dict keys $partitions]]
set pairs 0
foreach from $levels {
  foreach to $levels {
    if { $from eq $to } {
      continue
    }
    incr pairs
    foreach side { max min } {
      set paths [crossing_paths $side [list -from [dict get $starts $from] -to [dict get $ends $to]]]
      foreach path $paths {
        lassign $path slack start end
        puts $crossings [format "%s\t%s\t%s\t%.1f\t%s\t%s" $side $from $to $slack $start $end]
      }
      if { [llength $paths] > 0 } {
        lassign [lindex $paths 0] slack start end
        puts $detail "Worst $side path from $from to $to"
        with_output_to_variable text {
          report_checks -from [path_point $start] -to [path_point $end] -path_delay $side \
            -format full_clock_expanded -digits 1
        }
        puts $detail $text
      }
    }
  }
}
close $crossings
close $detail
progress "$corner: crossings searched between $pairs ordered pairs of levels"

# Find the worst paths between the registers of each level, for comparison with the level timed alone
set inside [open [report flat_${corner}_inside.tsv] w]
puts $inside "level\tside\tslack_ps\tstartpoint\tendpoint"
foreach level $levels {
  foreach side { max min } {
    set paths [crossing_paths $side [list -from [dict get $registers $level] -to [dict get $registers $level]]]
    if { [llength $paths] == 0 } {
      lappend problems "no $side path inside $level"
      continue
    }
    lassign [lindex $paths 0] slack start end
    puts $inside [format "%s\t%s\t%.1f\t%s\t%s" $level $side $slack $start $end]
    progress [format "%s: worst %s path inside %s %.1f ps, to %s" $corner $side $level $slack $end]
  }
}
close $inside

# Measure the clock arrival at every flop, SRAM clock pin and partition port, midway between early and late
proc arrival_of { name } {
  with_output_to_variable text { report_arrival -digits 3 $name }
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return ""
  }
  return [list [expr { ($early + $late) / 2.0 }] $early $late]
}

set macro_names [setting MACRO_NAMES]
set pins {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] ni $macro_names } {
    lappend pins [list flops [get_full_name $pin]]
  }
}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  if { [get_property $cell ref_name] ni $macro_names } {
    continue
  }
  set clocks 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property [get_property $pin liberty_port] is_clock] } {
      lappend pins [list macros [get_full_name $pin]]
      incr clocks
    }
  }
  if { $clocks == 0 } {
    lappend problems "SRAM [get_full_name $cell] has no clock pin"
  }
}
dict for { instance cell } $partitions {
  lappend pins [list port $instance/clk]
}

set arrivals {}
foreach entry $pins {
  lassign $entry kind name
  set measured [arrival_of $name]
  if { $measured eq "" } {
    lappend problems "no clock arrival at $name"
    continue
  }
  dict lappend arrivals [list [level_of $name] $kind] [list {*}$measured $name]
}

set insertion [open [report flat_${corner}_insertion.tsv] w]
puts $insertion "level\tcell\tkind\tcount\tmean_ps\tmin_ps\tmax_ps\tearly_min_ps\tlate_max_ps\tmin_pin\tmax_pin"
foreach level [concat top [dict keys $partitions]] {
  set cell [expr { $level eq "top" ? $::env(DESIGN_NAME) : [dict get $partitions $level] }]
  foreach kind { port flops macros } {
    if { ![dict exists $arrivals [list $level $kind]] } {
      if { $kind eq "flops" || ($kind eq "port" && $level ne "top") } {
        lappend problems "no $kind measured in $level"
      }
      continue
    }
    set entries [lsort -real -index 0 [dict get $arrivals [list $level $kind]]]
    lassign [spread [lmap entry $entries { lindex $entry 0 }]] mean least most
    set early [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
    set late [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
    puts $insertion [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" $level $cell $kind \
      [llength $entries] $mean $least $most $early $late [lindex $entries 0 3] [lindex $entries end 3]]
    progress [format "%s: %s %s, %d pins, mean %.1f ps, %.1f to %.1f ps" $corner $level $kind [llength $entries] \
      $mean $least $most]
  }
}
close $insertion

# Write the figures, and what could not be measured
set summary [open [report flat_${corner}_summary.txt] w]
dict for { name value } $figures {
  puts $summary "$name $value"
}
foreach problem $problems {
  puts $summary "unmeasured $problem"
  progress "$corner: NOT MEASURED: $problem"
}
puts $summary "run_time_s [expr { [clock seconds] - $started }]"
close $summary
progress "$corner: flat timing done in [expr { [clock seconds] - $started }] s"
