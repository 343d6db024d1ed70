# ARETE-RALU top, functional mode

source /opt/signoff/sdc.tcl

# Core clock period in ps. It is the constraints' only difference between the speed grades (specification, section
# Speed grade 1.15 GHz): the grade's configurations and the layout stages give CORE_PERIOD_PS = 869, and without it
# the period is the requirements' 952.
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_period $::env(CORE_PERIOD_PS) } else { set core_period 952 }

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
set apb_period 5000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, so that no chain shifts and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# The port budgets count from the mean clock arrival at the top's registers (at_mean_arrival), not from the clock
# pins. Every flop of the hierarchy aims at one arrival, so this also stands for the SLICER's ingress registers,
# which capture ig_. Before the tree is built it is the ideal clock edge.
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

# Bound the scan ports by one core period instead of a budget. They are static while scan_en is low, and the
# shift mode times them against their clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
# Bound the chain ends the same way, since no functional data leaves on scan_out.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Bound the raw core reset by one core period, and leave its removal side untimed, because it is asynchronous
# to both clocks. It ends at the reset synchronizers and at the gates that force ig_ready and the egress
# outputs low, where the output delays leave the core period less 430 ps (ig_) or less 475 ps (eg_) inside the
# block, which is 522 and 477 ps at 0.952 ns and 439 and 394 ps at 0.869 ns.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the raw APB reset by one APB period, with its removal side untimed for the same reason.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Bound every path between the two clocks by one core period. The bridge holds address, data and direction
# while its request and acknowledge pass two-flop synchronizers, so the held bits settle well before they are
# sampled. The clocks are asynchronous, so hold is not timed between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
