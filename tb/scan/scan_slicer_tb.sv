// Scan shift bench, SLICER

`timescale 1ns / 1ps

module scan_slicer_tb;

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

  ralu_slicer u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .ig_valid(1'b0),
    .ig_ready(),
    .ig_data(1024'd0),
    .ig_desc('0),
    .ig_last(1'b0),
    .dec_valid(),
    .dec_slot(),
    .dec_data(),
    .iss_valid(),
    .iss_slot(),
    .iss_row(),
    .iss_op(),
    .iss_int(),
    .iss_first(),
    .iss_last(),
    .iss_eg_valid(),
    .iss_eg_index(),
    .iss_eg_desc(),
    .crd_valid(1'b0),
    .csr_valid(1'b0),
    .csr_cmd(2'd0),
    .csr_job(6'd0),
    .csr_base(8'd0),
    .sts_drop_valid(),
    .sts_drop_job(),
    .sts_drop_cause(),
    .sts_accept_valid(),
    .sts_issue_valid(),
    .sts_rd_valid(),
    .sts_rd_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
