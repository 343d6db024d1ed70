// Bad input: u_parse.mystery is of a cell that no Liberty file defines
module ralu_lane (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire net1;
 wire state;

 BUFx2_ASAP7_75t_R input1 (.A(a),
    .Y(net1));
 DFFHQNx1_ASAP7_75t_R \u_parse.state_q$_DFF_P_  (.CLK(clk),
    .D(net1),
    .QN(state));
 MYSTERYx1_ASAP7_75t_R \u_parse.mystery  (.A(state),
    .Y(y));
endmodule
