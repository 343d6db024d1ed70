// LANE stage 7 properties

module lane_properties (
  input logic clk,
  input logic reset_n,
  input logic scan_en,
  input logic stage3_valid,
  input logic stage7_valid,
  input logic accumulator_write_low,
  input logic accumulator_write_high,
  input logic stage1_forward,
  input logic result_enable
);

  // delay the ALU operand valid by four cycles, with the reset of the ALU flags
  logic [7:4] reference_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reference_valid <= '0;
    end else begin
      reference_valid <= {reference_valid[6:4], stage3_valid};
    end
  end

  // mark the first reset edge
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A reader's clock gate opens on its enable or on scan enable, so both must be low without a valid row.
  always_comb begin
    if (reset_seen) begin
      stage7_valid_delay: assert (stage7_valid == reference_valid[7]);
    end
    if (!stage7_valid) begin
      write_low_closed: assert (!(accumulator_write_low | scan_en));
      write_high_closed: assert (!(accumulator_write_high | scan_en));
      forward_closed: assert (!(stage1_forward | scan_en));
      result_closed: assert (!(result_enable | scan_en));
    end
  end

endmodule

bind ralu_lane lane_properties u_lane_properties (.*);
