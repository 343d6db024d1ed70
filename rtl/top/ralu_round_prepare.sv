// Rounding, first stage

module ralu_round_prepare
  import ralu_pkg::*;
(
  input  logic [ELEMENT_BITS-1:0] value,
  input  logic                    bf16,
  input  logic                    e4m3,
  input  logic                    e5m2,
  output logic [ELEMENT_BITS-1:0] prepared,
  output logic                    round_up,
  output logic                    is_nan
);

  localparam logic [15:0] BF16_QNAN = 16'h7fc0;

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [23:0] significand;

  logic        bf16_round_up;
  logic [15:0] bf16_code;

  logic [3:0] e4m3_exponent;
  logic [6:0] e4m3_keep;
  logic       e4m3_guard;
  logic       e4m3_sticky;

  logic [4:0] e5m2_exponent;
  logic [6:0] e5m2_keep;
  logic       e5m2_guard;
  logic       e5m2_sticky;

  // split the binary32 value
  assign sign = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];
  assign significand = {exponent != 8'd0, fraction};
  assign is_nan = (exponent == 8'hff) && (fraction != 23'd0);

  // Round to BF16, nearest even. The carry runs into the exponent, so overflow gives infinity.
  assign bf16_round_up = value[15] & (value[16] | (value[14:0] != 15'd0));
  assign bf16_code = is_nan ? BF16_QNAN : value[31:16] + {15'd0, bf16_round_up};

  // Magnitudes of 512 and up, infinity included, load the largest finite code. Smaller ones that round above it
  // saturate in the second stage.
  assign e4m3_exponent = 4'(exponent - 8'd120);

  always_comb begin
    e4m3_keep = 7'd0;
    e4m3_guard = 1'b0;
    e4m3_sticky = 1'b0;
    if (exponent >= 8'd136) begin
      e4m3_keep = 7'h7e;
    end else if (exponent >= 8'd121) begin
      e4m3_keep = {e4m3_exponent, fraction[22:20]};
      e4m3_guard = fraction[19];
      e4m3_sticky = fraction[18:0] != 19'd0;
    end else if (exponent == 8'd120) begin
      e4m3_keep = {4'd0, significand[23:21]};
      e4m3_guard = significand[20];
      e4m3_sticky = significand[19:0] != 20'd0;
    end else if (exponent == 8'd119) begin
      e4m3_keep = {5'd0, significand[23:22]};
      e4m3_guard = significand[21];
      e4m3_sticky = significand[20:0] != 21'd0;
    end else if (exponent == 8'd118) begin
      e4m3_keep = {6'd0, significand[23]};
      e4m3_guard = significand[22];
      e4m3_sticky = significand[21:0] != 22'd0;
    end else if (exponent == 8'd117) begin
      e4m3_guard = significand[23];
      e4m3_sticky = significand[22:0] != 23'd0;
    end
  end

  // split for E5M2, largest finite code from 131072 up
  assign e5m2_exponent = 5'(exponent - 8'd112);

  always_comb begin
    e5m2_keep = 7'd0;
    e5m2_guard = 1'b0;
    e5m2_sticky = 1'b0;
    if (exponent >= 8'd144) begin
      e5m2_keep = 7'h7b;
    end else if (exponent >= 8'd113) begin
      e5m2_keep = {e5m2_exponent, fraction[22:21]};
      e5m2_guard = fraction[20];
      e5m2_sticky = fraction[19:0] != 20'd0;
    end else if (exponent == 8'd112) begin
      e5m2_keep = {5'd0, significand[23:22]};
      e5m2_guard = significand[21];
      e5m2_sticky = significand[20:0] != 21'd0;
    end else if (exponent == 8'd111) begin
      e5m2_keep = {6'd0, significand[23]};
      e5m2_guard = significand[22];
      e5m2_sticky = significand[21:0] != 22'd0;
    end else if (exponent == 8'd110) begin
      e5m2_guard = significand[23];
      e5m2_sticky = significand[22:0] != 23'd0;
    end
  end

  // Select by format. BF16 is finished here, FP8 in the second stage.
  always_comb begin
    prepared = value;
    round_up = 1'b0;
    if (bf16) begin
      prepared = {16'd0, bf16_code};
    end else if (e4m3) begin
      prepared = {24'd0, sign, e4m3_keep};
      round_up = e4m3_guard & (e4m3_sticky | e4m3_keep[0]);
    end else if (e5m2) begin
      prepared = {24'd0, sign, e5m2_keep};
      round_up = e5m2_guard & (e5m2_sticky | e5m2_keep[0]);
    end
  end

endmodule
