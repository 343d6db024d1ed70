// Proof clock

// The clock toggles at every solver step, so a clk cycle takes two steps, low and then high.
module formal_clock (
  output reg clk
);

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
