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
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) [setting ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Open the database of an earlier stage with its constraints
proc open_stage { stage } {
  read_views
  read_db [result $stage.odb]
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [setting DONT_USE_CELLS]
}

proc save_stage { stage } {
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
