# ARETE-RALU top, scan shift mode

source /opt/signoff/sdc.tcl

# shift clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en high, so that every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% each way, because their only timing view is typical. They sit inside the partitions,
# so only a flat session of the whole hierarchy has them.
set typical_only [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_64x28}]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The port budgets count from the mean clock arrival at the top's registers, as in functional mode.
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# ingress stream
set ingress [get_ports {ig_valid ig_data* ig_desc* ig_last}]
set_input_delay {*}$core_outside -max 430 $ingress
set_input_delay {*}$core_outside -min 0 $ingress
set_output_delay {*}$core_outside -max 430 [get_ports ig_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ig_ready]

# egress stream
set egress [get_ports {eg_valid eg_data* eg_desc* eg_last}]
set_output_delay {*}$core_outside -max 475 $egress
set_output_delay {*}$core_outside -min 0 $egress
set_input_delay {*}$core_outside -max 475 [get_ports eg_ready]
set_input_delay {*}$core_outside -min 0 [get_ports eg_ready]

# APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# Chain 10 follows the ten core chains of the top and is the only one on apb_clk. Every other chain, those of
# the partitions included, shifts on clk.
set apb_chain 10
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain != $apb_chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_outside -max 2500 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2500 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 2500 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max 2500 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$apb_chain\]"]

# The asynchronous resets and the crossings keep their functional bounds, because their paths are the same
# in shift.
# The core bound is the functional core period (see constraints/ralu_top_func.sdc), which the speed grade sets.
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_bound $::env(CORE_PERIOD_PS) } else { set core_bound 952 }
set apb_bound 5000

# Bound the raw core reset, and leave its removal side untimed, because it is asynchronous to both clocks.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the raw APB reset, with its removal side untimed for the same reason.
set_max_delay $apb_bound -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Bound every path between the two clocks as in functional mode. They come from separate sources in shift too,
# and no chain crosses between them, so hold is not timed between them.
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
