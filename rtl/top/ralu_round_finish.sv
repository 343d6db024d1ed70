// Rounding, second stage

module ralu_round_finish (
  input  logic [7:0] prepared,
  input  logic       round_up,
  input  logic       is_nan,
  input  logic       e5m2,
  output logic [7:0] encoded
);

  localparam logic [7:0] E4M3_QNAN = 8'h7f;
  localparam logic [7:0] E5M2_QNAN = 8'h7e;
  localparam logic [6:0] E4M3_MAX = 7'h7e;
  localparam logic [6:0] E5M2_MAX = 7'h7b;

  logic [7:0] sum;
  logic [6:0] largest;
  logic       sign;

  // add the rounding increment
  assign sum = {1'b0, prepared[6:0]} + {7'd0, round_up};
  assign sign = prepared[7];
  assign largest = e5m2 ? E5M2_MAX : E4M3_MAX;

  // saturate and insert the NaN code
  always_comb begin
    if (is_nan) begin
      encoded = e5m2 ? E5M2_QNAN : E4M3_QNAN;
    end else if (sum > {1'b0, largest}) begin
      encoded = {sign, largest};
    end else begin
      encoded = {sign, sum[6:0]};
    end
  end

endmodule
