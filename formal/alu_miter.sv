// ALU lane miter

module alu_miter
  import ralu_pkg::*;
(
  input logic                    reset_n,
  input logic                    scan_en,
  input logic                    operand_valid,
  input logic                    operand_first,
  input logic [1:0]              operand_op,
  input logic                    operand_integer,
  input logic                    select_low,
  input logic                    select_high,
  input logic                    select_forward,
  input logic [ELEMENT_BITS-1:0] staged_value,
  input logic [ELEMENT_BITS-1:0] low_value,
  input logic [ELEMENT_BITS-1:0] high_value,
  input logic [ELEMENT_BITS-1:0] forward_value
);

  logic clk;

  formal_clock u_clock (
    .clk(clk)
  );

  // run the design and the mutant on the same operands
  logic [ELEMENT_BITS-1:0] design_result;
  logic [ELEMENT_BITS-1:0] mutant_result;

  ralu_alu_lane u_design (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .operand_valid(operand_valid),
    .operand_first(operand_first),
    .operand_op(operand_op),
    .operand_integer(operand_integer),
    .select_low(select_low),
    .select_high(select_high),
    .select_forward(select_forward),
    .staged_value(staged_value),
    .low_value(low_value),
    .high_value(high_value),
    .forward_value(forward_value),
    .result(design_result)
  );

  ralu_alu_lane_mutant u_mutant (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .operand_valid(operand_valid),
    .operand_first(operand_first),
    .operand_op(operand_op),
    .operand_integer(operand_integer),
    .select_low(select_low),
    .select_high(select_high),
    .select_forward(select_forward),
    .staged_value(staged_value),
    .low_value(low_value),
    .high_value(high_value),
    .forward_value(forward_value),
    .result(mutant_result)
  );

  // carry the row valid through stages 4 to 7 as the LANE does
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic stage7_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
    end else begin
      stage4_valid <= operand_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
    end
  end

  // mark the first reset edge
  // Registers start at any value, so nothing is compared before a reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // hold scan enable low where the job asks for functional mode
`ifdef SCAN_LOW
  always_comb begin
    scan_low: assume (!scan_en);
  end
`endif

  // compare results of valid rows, and find a result that differs without one
  always_comb begin
    if (reset_seen && stage7_valid) begin
      result_equal: assert (design_result == mutant_result);
    end
    if (reset_seen && !stage7_valid) begin
      result_stale: cover (design_result != mutant_result);
    end
  end

endmodule
