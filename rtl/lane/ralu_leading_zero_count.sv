// Leading-zero count, 32 bits

module ralu_leading_zero_count (
  input  logic [31:0] value,
  output logic [5:0]  count
);

  // Each group count runs from 0 to the group width, so its top bit is set exactly when the whole group is zero.
  logic [15:0][1:0] pair_count;
  logic [7:0][2:0]  nibble_count;
  logic [3:0][3:0]  byte_count;
  logic [1:0][4:0]  half_count;

  // count within bit pairs
  always_comb begin
    for (int pair = 0; pair < 16; pair++) begin
      pair_count[pair] = {~value[2 * pair + 1] & ~value[2 * pair], ~value[2 * pair + 1] & value[2 * pair]};
    end
  end

  // merge pairs into nibbles
  always_comb begin
    for (int nibble = 0; nibble < 8; nibble++) begin
      if (pair_count[2 * nibble + 1][1]) begin
        nibble_count[nibble] = {pair_count[2 * nibble][1], ~pair_count[2 * nibble][1], pair_count[2 * nibble][0]};
      end else begin
        nibble_count[nibble] = {2'b00, pair_count[2 * nibble + 1][0]};
      end
    end
  end

  // merge nibbles into bytes
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (nibble_count[2 * index + 1][2]) begin
        byte_count[index] = {nibble_count[2 * index][2], ~nibble_count[2 * index][2], nibble_count[2 * index][1:0]};
      end else begin
        byte_count[index] = {2'b00, nibble_count[2 * index + 1][1:0]};
      end
    end
  end

  // merge bytes into halves
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (byte_count[2 * half + 1][3]) begin
        half_count[half] = {byte_count[2 * half][3], ~byte_count[2 * half][3], byte_count[2 * half][2:0]};
      end else begin
        half_count[half] = {2'b00, byte_count[2 * half + 1][2:0]};
      end
    end
  end

  // merge halves
  always_comb begin
    if (half_count[1][4]) begin
      count = {half_count[0][4], ~half_count[0][4], half_count[0][3:0]};
    end else begin
      count = {2'b00, half_count[1][3:0]};
    end
  end

endmodule
