// Event counter, 32 bits

module ralu_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment_next,
  input  logic        increment,
  input  logic        clear,
  output logic [31:0] count
);

  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = 32 / SEGMENTS;

  // The carry into each byte is registered one cycle ahead, from the pulse before its input register and the
  // count that it will meet, so that no path holds more than an eight-bit carry and the count is exact in every
  // cycle. Segment 0 takes the pulse itself.
  logic [SEGMENTS-1:0] carry;

  assign carry[0] = increment;

  for (genvar segment = 1; segment < SEGMENTS; segment++) begin : g_carry
    localparam int LOW_BITS = segment * SEGMENT_BITS;

    logic [LOW_BITS-1:0] low;
    logic                ahead;

    assign low = count[LOW_BITS-1:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ahead <= 1'b0;
      end else begin
        ahead <= increment_next & !clear
                 & ((low == '1 & !increment) | (low == {{(LOW_BITS-1){1'b1}}, 1'b0} & increment));
      end
    end

    assign carry[segment] = ahead;
  end

  // count, or restart with the pulse of the clearing cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {31'd0, increment};
    end else begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        count[segment*SEGMENT_BITS +: SEGMENT_BITS] <= count[segment*SEGMENT_BITS +: SEGMENT_BITS]
                                                       + {{(SEGMENT_BITS-1){1'b0}}, carry[segment]};
      end
    end
  end

endmodule
