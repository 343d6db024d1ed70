// Single-port 64x28 RAM

module ralu_ram_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic ram_clk;

  // gate the clock by the access enable
  ralu_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(ram_clk)
  );

  fakeram7_64x28 u_macro (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
