// SLICER partition

module ralu_slicer
  import ralu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 ig_valid,
  output logic                                 ig_ready,
  input  logic [BEAT_BITS-1:0]                 ig_data,
  // Descriptor bits 36 to 0 only: the reserved bits 63 to 37 stop at the top (specification, Ingress)
  input  logic [DESC_USED_BITS-1:0]            ig_desc,
  input  logic                                 ig_last,

  output logic [LANE_PARTITIONS-1:0]           dec_valid,
  output logic [LANE_PARTITIONS*SLOT_BITS-1:0] dec_slot,
  output logic [ROW_BITS-1:0]                  dec_data,

  output logic [LANE_PARTITIONS-1:0]           iss_valid,
  output logic [LANE_PARTITIONS*SLOT_BITS-1:0] iss_slot,
  output logic [LANE_PARTITIONS*ACC_ROW_BITS-1:0] iss_row,
  output logic [LANE_PARTITIONS*2-1:0]         iss_op,
  output logic [LANE_PARTITIONS-1:0]           iss_int,
  output logic [LANE_PARTITIONS-1:0]           iss_first,
  output logic [LANE_PARTITIONS-1:0]           iss_last,
  output logic                                 iss_eg_valid,
  output logic [ROW_INDEX_BITS-1:0]            iss_eg_index,
  output logic [DESC_USED_BITS-1:0]            iss_eg_desc,

  input  logic                                 crd_valid,

  input  logic                                 csr_valid,
  input  logic [1:0]                           csr_cmd,
  input  logic [JOB_BITS-1:0]                  csr_job,
  input  logic [ACC_ROW_BITS-1:0]              csr_base,

  output logic                                 sts_drop_valid,
  output logic [JOB_BITS-1:0]                  sts_drop_job,
  output logic [3:0]                           sts_drop_cause,
  output logic                                 sts_accept_valid,
  output logic                                 sts_issue_valid,
  output logic                                 sts_rd_valid,
  output logic [31:0]                          sts_rd_data,

  input  logic                                 scan_en,
  input  logic [SCAN_CHAINS_SLICER-1:0]        scan_in,
  output logic [SCAN_CHAINS_SLICER-1:0]        scan_out
);

  logic                      reset_n_q;

  logic                      parse_valid;
  logic [DESC_USED_BITS-1:0] parse_desc;
  logic                      parse_last;
  logic                      parse_take;
  logic                      parse_first;
  logic [2:0]                parse_format;

  logic                      unpack_valid;
  logic [BEAT_BITS-1:0]      unpack_data;
  logic                      unpack_first;
  logic                      unpack_last;
  logic [2:0]                unpack_format;
  logic                      unpack_pop;

  logic                      verdict_valid;
  logic                      verdict_drop;

  logic                      push_valid;
  logic [DESC_USED_BITS-1:0] push_desc;
  logic [ACC_ROW_BITS-1:0]   push_base;
  logic                      push_first;
  logic                      push_last;
  logic [ROW_INDEX_BITS-1:0] push_rows_minus_one;

  logic [SLOT_BITS:0]        staged_pointer;
  logic [SLOT_BITS:0]        free_pointer;

  // register the synchronized reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  ralu_slicer_ingress u_ingress (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .ig_valid(ig_valid),
    .ig_ready(ig_ready),
    .ig_data(ig_data),
    .ig_desc(ig_desc),
    .ig_last(ig_last),
    .parse_valid(parse_valid),
    .parse_desc(parse_desc),
    .parse_last(parse_last),
    .parse_take(parse_take),
    .parse_first(parse_first),
    .parse_format(parse_format),
    .unpack_valid(unpack_valid),
    .unpack_data(unpack_data),
    .unpack_first(unpack_first),
    .unpack_last(unpack_last),
    .unpack_format(unpack_format),
    .unpack_pop(unpack_pop)
  );

  ralu_slicer_parse u_parse (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .parse_valid(parse_valid),
    .parse_desc(parse_desc),
    .parse_last(parse_last),
    .parse_take(parse_take),
    .parse_first(parse_first),
    .parse_format(parse_format),
    .csr_valid(csr_valid),
    .csr_cmd(csr_cmd),
    .csr_job(csr_job),
    .csr_base(csr_base),
    .verdict_valid(verdict_valid),
    .verdict_drop(verdict_drop),
    .push_valid(push_valid),
    .push_desc(push_desc),
    .push_base(push_base),
    .push_first(push_first),
    .push_last(push_last),
    .push_rows_minus_one(push_rows_minus_one),
    .sts_drop_valid(sts_drop_valid),
    .sts_drop_job(sts_drop_job),
    .sts_drop_cause(sts_drop_cause),
    .sts_accept_valid(sts_accept_valid),
    .sts_rd_valid(sts_rd_valid),
    .sts_rd_data(sts_rd_data)
  );

  ralu_slicer_unpack u_unpack (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .unpack_valid(unpack_valid),
    .unpack_data(unpack_data),
    .unpack_first(unpack_first),
    .unpack_last(unpack_last),
    .unpack_format(unpack_format),
    .unpack_pop(unpack_pop),
    .verdict_valid(verdict_valid),
    .verdict_drop(verdict_drop),
    .free_pointer(free_pointer),
    .staged_pointer(staged_pointer),
    .dec_valid(dec_valid),
    .dec_slot(dec_slot),
    .dec_data(dec_data)
  );

  ralu_slicer_issue u_issue (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_desc(push_desc),
    .push_base(push_base),
    .push_first(push_first),
    .push_last(push_last),
    .push_rows_minus_one(push_rows_minus_one),
    .staged_pointer(staged_pointer),
    .free_pointer(free_pointer),
    .crd_valid(crd_valid),
    .iss_valid(iss_valid),
    .iss_slot(iss_slot),
    .iss_row(iss_row),
    .iss_op(iss_op),
    .iss_int(iss_int),
    .iss_first(iss_first),
    .iss_last(iss_last),
    .iss_eg_valid(iss_eg_valid),
    .iss_eg_index(iss_eg_index),
    .iss_eg_desc(iss_eg_desc),
    .sts_issue_valid(sts_issue_valid)
  );

  // The scan outputs are tied low here, because the chains are stitched in layout.
  assign scan_out = '0;

endmodule
