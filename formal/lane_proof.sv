// LANE proof wrapper

module lane_proof
  import ralu_pkg::*;
(
  input logic                        rst_n,
  input logic                        dec_valid,
  input logic [SLOT_BITS-1:0]        dec_slot,
  input logic [SLICE_BITS-1:0]       dec_data,
  input logic                        iss_valid,
  input logic [SLOT_BITS-1:0]        iss_slot,
  input logic [ACC_ROW_BITS-1:0]     iss_row,
  input logic [1:0]                  iss_op,
  input logic                        iss_int,
  input logic                        iss_first,
  input logic                        iss_last,
  input logic                        scan_en,
  input logic [SCAN_CHAINS_LANE-1:0] scan_in
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  // hold scan enable low as in functional mode, unless the job leaves it free
  logic lane_scan_en;

`ifdef SCAN_FREE
  assign lane_scan_en = scan_en;
`else
  assign lane_scan_en = 1'b0;
`endif

  logic                        res_valid;
  logic [SLICE_BITS-1:0]       res_data;
  logic [SCAN_CHAINS_LANE-1:0] scan_out;

  ralu_lane u_lane (
    .clk(clk),
    .rst_n(rst_n),
    .dec_valid(dec_valid),
    .dec_slot(dec_slot),
    .dec_data(dec_data),
    .iss_valid(iss_valid),
    .iss_slot(iss_slot),
    .iss_row(iss_row),
    .iss_op(iss_op),
    .iss_int(iss_int),
    .iss_first(iss_first),
    .iss_last(iss_last),
    .res_valid(res_valid),
    .res_data(res_data),
    .scan_en(lane_scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
