// Issue window proof wrapper

module issue_proof
  import ralu_pkg::*;
(
  input logic                      reset_n,
  input logic                      scan_en,
  input logic                      push_valid,
  input logic [DESC_USED_BITS-1:0] push_desc,
  input logic [ACC_ROW_BITS-1:0]   push_base,
  input logic                      push_first,
  input logic                      push_last,
  input logic [ROW_INDEX_BITS-1:0] push_rows_minus_one,
  input logic [SLOT_BITS:0]        staged_pointer,
  input logic                      crd_valid
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  // take the design or the mutated copy, as the job selects
`ifdef MUTANT
  ralu_slicer_issue_mutant u_issue (
`else
  ralu_slicer_issue u_issue (
`endif
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_desc(push_desc),
    .push_base(push_base),
    .push_first(push_first),
    .push_last(push_last),
    .push_rows_minus_one(push_rows_minus_one),
    .staged_pointer(staged_pointer),
    .free_pointer(),
    .crd_valid(crd_valid),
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
    .sts_issue_valid()
  );

endmodule
