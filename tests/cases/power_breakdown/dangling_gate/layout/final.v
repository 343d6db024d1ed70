// Bad input: the inverter _104_ drives net2, which nothing reads
module ralu_lane (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire net1;
 wire net2;
 wire state;

 BUFx2_ASAP7_75t_R input1 (.A(a),
    .Y(net1));
 DFFHQNx1_ASAP7_75t_R \u_parse.state_q$_DFF_P_  (.CLK(clk),
    .D(net1),
    .QN(state));
 BUFx2_ASAP7_75t_R output1 (.A(state),
    .Y(y));
 INVx1_ASAP7_75t_R _104_ (.A(state),
    .Y(net2));
endmodule
