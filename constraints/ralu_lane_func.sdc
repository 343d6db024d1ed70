# LANE partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock period in ps. It is the constraints' only difference between the speed grades (specification, section
# Speed grade 1.15 GHz): the grade's configurations and the layout stages give CORE_PERIOD_PS = 869, and without it
# the period is the requirements' 952.
if {[info exists ::env(CORE_PERIOD_PS)]} { set period $::env(CORE_PERIOD_PS) } else { set period 952 }

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, so that no chain shifts and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the staging and accumulator SRAMs by 10% each way, because their only timing view is typical.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Every port is registered next to it and keeps a quarter of the period for its side of a boundary path.
# The other 75% belongs to the top, counted from the mean clock arrival at this partition's registers.
set outside [at_mean_arrival clk]
set budget [expr {0.75 * $period}]

# decoded rows and issue sideband from the SLICER
set from_slicer [get_ports {dec_valid dec_slot* dec_data* iss_*}]
set_input_delay {*}$outside -max $budget $from_slicer
set_input_delay {*}$outside -min 0 $from_slicer

# synchronized core reset from the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# result rows to the top
set_output_delay {*}$outside -max $budget [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
