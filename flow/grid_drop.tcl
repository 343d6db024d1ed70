# Drop estimate of the top's grid

# The grid stage's DEF is read with every partition charged at its own workload power and the top's own power
# spread over its well taps, since no other cell is placed yet. The grid is fed at the bump points.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(PARTITION_LEFS)] {
  read_lef $lef
}
read_def $::env(GRID_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances of the kit, in ohms
foreach { layer ohms } { M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                         M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 } {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# Charge the partitions and the taps
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $::env(PARTITION_POWER) $master] } {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::env(PARTITION_POWER) $master]
  } elseif { $master eq $::env(TAP_CELL_NAME) } {
    lappend taps $inst
  }
}
foreach tap $taps {
  psm::set_inst_power $tap [sta::cmd_scene] [expr { $::env(TOP_POWER) / [llength $taps] }]
}

# Feed each rail at its bump points alone, on 1.6 um squares of M9
set net [$block findNet $::env(NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set sources [open $::env(SOURCES)]
set units [$block getDbUnitsPerMicron]
while { [gets $sources line] >= 0 } {
  lassign $line name layer x y
  if { $name eq $::env(NET) } {
    odb::dbBox_create $pin [$tech findLayer $layer] [expr { round(($x - 0.8) * $units) }] \
      [expr { round(($y - 0.8) * $units) }] [expr { round(($x + 0.8) * $units) }] [expr { round(($y + 0.8) * $units) }]
  }
}
close $sources
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(NET) -voltage_file $::env(VOLTAGE_FILE)
