// Register file proof stub

// Read data is free in every step, which covers any contents and any read timing of the macro.
module ralu_regfile_128x64 (
  input         clk,
  input         scan_en,
  input         write_enable,
  input  [6:0]  write_addr,
  input  [63:0] write_data,
  input         read_enable,
  input  [6:0]  read_addr,
  output [63:0] read_data
);

  assign read_data = $anyseq;

endmodule
