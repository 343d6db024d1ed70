# Readers of the LANE's stage 7 result

# The caller reads the LANE with its hierarchy kept and names its top lane_under_check.
hierarchy -top lane_under_check
proc
opt_clean
cd lane_under_check

# find every cell with stage 7 result bits on an input
select -set readers w:stage7_result %co1 c:* %i
select -set expected c:u_acc0_low c:u_acc1_low c:u_acc2_low c:u_acc3_low c:u_acc0_high c:u_acc1_high c:u_acc2_high c:u_acc3_high w:stage2_forward_data %ci1 w:res_data %ci1 c:* %i
select -assert-count 10 @readers
select -assert-none @readers @expected %d
select -assert-count 10 @readers @expected %i

# reach them only through write data and flop data
select -assert-none w:stage7_result %co1:-[write_data,D] c:* %i

# qualify each reader's clock gate by stage 7 valid
select -assert-count 4 w:accumulator_write_low %co1:+[write_enable] c:u_acc*_low %i
select -assert-count 4 w:accumulator_write_high %co1:+[write_enable] c:u_acc*_high %i
select -assert-count 1 w:stage2_forward_clk %co1:+[CLK] w:stage2_forward_data %ci1 %i
select -assert-count 1 w:stage2_forward_clk %ci1:+[gated_clk] c:u_gate_stage2_forward %i
select -assert-count 1 w:stage1_forward %co1:+[enable] c:u_gate_stage2_forward %i
select -assert-count 1 w:result_clk %co1:+[CLK] w:res_data %ci1 %i
select -assert-count 1 w:result_clk %ci1:+[gated_clk] c:u_gate_result %i
select -assert-count 1 w:result_enable %co1:+[enable] c:u_gate_result %i

# give all eight ALU lanes the stage 3 valid and the LANE's reset
select -assert-count 8 c:g_alu*
select -assert-count 8 w:stage3_valid %co1:+[operand_valid] c:g_alu* %i
select -assert-count 8 w:reset_n %co1:+[reset_n] c:g_alu* %i
select -assert-count 8 w:stage7_result %ci1:+[result] c:g_alu* %i

# pass write data only to the macro, with the port's own enable
cd ..
select -assert-none ralu_regfile_128x64*/w:write_data %co1:-[wdata_in] ralu_regfile_128x64*/c:* %i
select -assert-count 12 ralu_regfile_128x64*/w:write_data %co1:+[wdata_in] ralu_regfile_128x64*/c:u_macro %i
select -assert-count 12 ralu_regfile_128x64*/w:write_enable %co1:+[wen_in] ralu_regfile_128x64*/c:u_macro %i
select -assert-count 12 ralu_regfile_128x64*/w:write_enable %co1:+[enable] ralu_regfile_128x64*/c:u_write_gate %i
