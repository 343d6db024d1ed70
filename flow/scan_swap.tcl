# Scan flop swap

# Swap each DFFHQN for the SDFH of the same drive and flavor, with SE on scan_en and SI open until the stitch
# The synchronizers (SCAN_EXCLUDE) stay plain flops, so that no chain runs through them.
set exclude [setting SCAN_EXCLUDE {\.stage[12]\$}]
set scan_enable [[block] findBTerm scan_en]
if { $scan_enable eq "NULL" } {
  error "the level has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net eq "NULL" } {
  set scan_enable_net [odb::dbNet_create [block] scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavor] } {
    continue
  }
  if { [regexp $exclude $name] } {
    lappend kept $name
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $scan_master eq "NULL" } {
    error "no scan flop for [[$inst getMaster] getName]"
  }

  # Note the connections, then make the scan flop under the same name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni { POWER GROUND } } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

progress "scan swap: $swapped flops to SDFH, [llength $kept] synchronizer flops kept plain"
foreach name $kept {
  puts "  kept plain: $name"
}
