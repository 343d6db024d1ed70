// Scan shift bench, top with its partitions

`timescale 1ns / 1ps

module scan_top_tb;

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

  // drive both clocks from the shift clock, in phase, as in the shift mode
  ralu_top u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .apb_clk(clk),
    .apb_rst_n(1'b1),
    .ig_valid(1'b0),
    .ig_ready(),
    .ig_data(1024'd0),
    .ig_desc(64'd0),
    .ig_last(1'b0),
    .eg_valid(),
    .eg_ready(1'b0),
    .eg_data(),
    .eg_desc(),
    .eg_last(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
