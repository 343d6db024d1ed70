// Element conversion to FP32

module ralu_slicer_convert
  import ralu_pkg::*;
(
  input  logic [2:0]              format,
  input  logic [ELEMENT_BITS-1:0] word,
  input  logic [15:0]             half,
  input  logic [7:0]              narrow,
  output logic [ELEMENT_BITS-1:0] value
);

  // FP32 exponent field of 2^0 less each format's bias
  localparam logic [7:0] E4M3_EXPONENT_OFFSET = 8'd120;
  localparam logic [7:0] E5M2_EXPONENT_OFFSET = 8'd112;

  // decode FP8 E4M3 (no infinity, S.1111.111 is NaN)
  function automatic logic [31:0] from_e4m3(logic [7:0] code);
    logic       sign;
    logic [3:0] exponent;
    logic [2:0] mantissa;
    sign = code[7];
    exponent = code[6:3];
    mantissa = code[2:0];
    if (exponent == 4'hf && mantissa == 3'h7) begin
      return FP32_QNAN;
    end
    if (exponent == 4'h0) begin
      // normalize the subnormal m * 2^-9
      if (mantissa[2]) begin
        return {sign, E4M3_EXPONENT_OFFSET, mantissa[1:0], 21'h0};
      end
      if (mantissa[1]) begin
        return {sign, E4M3_EXPONENT_OFFSET - 8'd1, mantissa[0], 22'h0};
      end
      if (mantissa[0]) begin
        return {sign, E4M3_EXPONENT_OFFSET - 8'd2, 23'h0};
      end
      return {sign, 31'h0};
    end
    return {sign, E4M3_EXPONENT_OFFSET + {4'h0, exponent}, mantissa, 20'h0};
  endfunction

  // decode FP8 E5M2 (IEEE-like)
  function automatic logic [31:0] from_e5m2(logic [7:0] code);
    logic       sign;
    logic [4:0] exponent;
    logic [1:0] mantissa;
    sign = code[7];
    exponent = code[6:2];
    mantissa = code[1:0];
    if (exponent == 5'h1f) begin
      if (mantissa != 2'h0) begin
        return FP32_QNAN;
      end
      return {sign, 8'hff, 23'h0};
    end
    if (exponent == 5'h0) begin
      // normalize the subnormal m * 2^-16
      if (mantissa[1]) begin
        return {sign, E5M2_EXPONENT_OFFSET, mantissa[0], 22'h0};
      end
      if (mantissa[0]) begin
        return {sign, E5M2_EXPONENT_OFFSET - 8'd1, 23'h0};
      end
      return {sign, 31'h0};
    end
    return {sign, E5M2_EXPONENT_OFFSET + {3'h0, exponent}, mantissa, 21'h0};
  endfunction

  // select by format
  always_comb begin
    case (format)
      FMT_BF16: value = {half, 16'h0};
      FMT_E4M3: value = from_e4m3(narrow);
      FMT_E5M2: value = from_e5m2(narrow);
      default: value = word;
    endcase
  end

endmodule
