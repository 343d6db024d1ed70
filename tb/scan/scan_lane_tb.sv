// Scan shift bench, LANE

`timescale 1ns / 1ps

module scan_lane_tb;

  logic clk;
  logic scan_en;
  logic [scan_plan::CHAINS-1:0] scan_in;
  logic [scan_plan::CHAINS-1:0] scan_out;

  scan_checker u_checker (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ralu_lane u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .dec_valid(1'b0),
    .dec_slot(7'd0),
    .dec_data(256'd0),
    .iss_valid(1'b0),
    .iss_slot(7'd0),
    .iss_row(8'd0),
    .iss_op(2'd0),
    .iss_int(1'b0),
    .iss_first(1'b0),
    .iss_last(1'b0),
    .res_valid(),
    .res_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
