// LANE partition

module ralu_lane
  import ralu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        dec_valid,
  input  logic [SLOT_BITS-1:0]        dec_slot,
  input  logic [SLICE_BITS-1:0]       dec_data,
  input  logic                        iss_valid,
  input  logic [SLOT_BITS-1:0]        iss_slot,
  input  logic [ACC_ROW_BITS-1:0]     iss_row,
  input  logic [1:0]                  iss_op,
  input  logic                        iss_int,
  input  logic                        iss_first,
  input  logic                        iss_last,
  output logic                        res_valid,
  output logic [SLICE_BITS-1:0]       res_data,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS_LANE-1:0] scan_in,
  output logic [SCAN_CHAINS_LANE-1:0] scan_out
);

  localparam int ADDRESS_BITS = ACC_ROW_BITS - 1;
  localparam int HALF_BIT = ACC_ROW_BITS - 1;

  // tie off scan, which is stitched in layout
  logic [SCAN_CHAINS_LANE-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // register reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // register staging write port
  logic                  staging_write_valid;
  logic [SLOT_BITS-1:0]  staging_write_slot;
  logic [SLICE_BITS-1:0] staging_write_data;
  logic                  staging_write_clk;

  ralu_clock_gate u_gate_staging_write (
    .clk(clk),
    .enable(dec_valid),
    .scan_en(scan_en),
    .gated_clk(staging_write_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staging_write_valid <= 1'b0;
      staging_write_slot <= '0;
    end else begin
      staging_write_valid <= dec_valid;
      staging_write_slot <= dec_slot;
    end
  end

  always_ff @(posedge staging_write_clk) begin
    staging_write_data <= dec_data;
  end

  // register issue port
  logic                    stage1_valid;
  logic [SLOT_BITS-1:0]    stage1_slot;
  logic [ACC_ROW_BITS-1:0] stage1_row;
  logic [1:0]              stage1_op;
  logic                    stage1_integer;
  logic                    stage1_first;
  logic                    stage1_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_slot <= '0;
      stage1_row <= '0;
      stage1_op <= '0;
      stage1_integer <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_valid <= iss_valid;
      stage1_slot <= iss_slot;
      stage1_row <= iss_row;
      stage1_op <= iss_op;
      stage1_integer <= iss_int;
      stage1_first <= iss_first;
      stage1_last <= iss_last;
    end
  end

  // declare stage 7 control for the forwarding compare
  logic                    stage7_valid;
  logic [ACC_ROW_BITS-1:0] stage7_row;
  logic                    stage7_last;
  logic [SLICE_BITS-1:0]   stage7_result;

  // detect same-row forwarding
  // A row reissued six cycles after its previous issue reads the accumulator at the edge that writes it, and that
  // read returns unusable data. The value being written is captured and replaces the read data.
  logic stage1_forward;
  logic stage1_read_low;
  logic stage1_read_high;

  assign stage1_forward = stage1_valid & ~stage1_first & stage7_valid & (stage7_row == stage1_row);
  assign stage1_read_low = stage1_valid & ~stage1_first & ~stage1_row[HALF_BIT];
  assign stage1_read_high = stage1_valid & ~stage1_first & stage1_row[HALF_BIT];

  // register stage 2
  logic                    stage2_valid;
  logic [ACC_ROW_BITS-1:0] stage2_row;
  logic [1:0]              stage2_op;
  logic                    stage2_integer;
  logic                    stage2_first;
  logic                    stage2_last;
  logic                    stage2_read_low;
  logic                    stage2_read_high;
  logic                    stage2_forward;
  logic [SLICE_BITS-1:0]   stage2_forward_data;
  logic                    stage2_forward_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_row <= '0;
      stage2_op <= '0;
      stage2_integer <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_read_low <= 1'b0;
      stage2_read_high <= 1'b0;
      stage2_forward <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_row <= stage1_row;
      stage2_op <= stage1_op;
      stage2_integer <= stage1_integer;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_read_low <= stage1_read_low;
      stage2_read_high <= stage1_read_high;
      stage2_forward <= stage1_forward;
    end
  end

  // capture value written at this edge
  ralu_clock_gate u_gate_stage2_forward (
    .clk(clk),
    .enable(stage1_forward),
    .scan_en(scan_en),
    .gated_clk(stage2_forward_clk)
  );

  always_ff @(posedge stage2_forward_clk) begin
    stage2_forward_data <= stage7_result;
  end

  // connect staging and accumulator macros
  logic [SLICE_BITS-1:0] staging_read_data;
  logic [SLICE_BITS-1:0] low_read_data;
  logic [SLICE_BITS-1:0] high_read_data;
  logic                  accumulator_write_low;
  logic                  accumulator_write_high;

  // A row's last update leaves on the result port and is not written back, since the row's next update is a first
  // and reads nothing. This saves one write of each accumulator macro for every finished row.
  assign accumulator_write_low = stage7_valid & ~stage7_last & ~stage7_row[HALF_BIT];
  assign accumulator_write_high = stage7_valid & ~stage7_last & stage7_row[HALF_BIT];

  ralu_regfile_128x64 u_staging0 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(staging_write_valid),
    .write_addr(staging_write_slot),
    .write_data(staging_write_data[0 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_valid),
    .read_addr(stage1_slot),
    .read_data(staging_read_data[0 * MACRO_BITS +: MACRO_BITS])
  );

  ralu_regfile_128x64 u_staging1 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(staging_write_valid),
    .write_addr(staging_write_slot),
    .write_data(staging_write_data[1 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_valid),
    .read_addr(stage1_slot),
    .read_data(staging_read_data[1 * MACRO_BITS +: MACRO_BITS])
  );

  ralu_regfile_128x64 u_staging2 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(staging_write_valid),
    .write_addr(staging_write_slot),
    .write_data(staging_write_data[2 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_valid),
    .read_addr(stage1_slot),
    .read_data(staging_read_data[2 * MACRO_BITS +: MACRO_BITS])
  );

  ralu_regfile_128x64 u_staging3 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(staging_write_valid),
    .write_addr(staging_write_slot),
    .write_data(staging_write_data[3 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_valid),
    .read_addr(stage1_slot),
    .read_data(staging_read_data[3 * MACRO_BITS +: MACRO_BITS])
  );

  ralu_regfile_128x64 u_acc0_low (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(accumulator_write_low),
    .write_addr(stage7_row[ADDRESS_BITS-1:0]),
    .write_data(stage7_result[0 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_read_low),
    .read_addr(stage1_row[ADDRESS_BITS-1:0]),
    .read_data(low_read_data[0 * MACRO_BITS +: MACRO_BITS])
  );

  ralu_regfile_128x64 u_acc0_high (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(accumulator_write_high),
    .write_addr(stage7_row[ADDRESS_BITS-1:0]),
    .write_data(stage7_result[0 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_read_high),
    .read_addr(stage1_row[ADDRESS_BITS-1:0]),
    .read_data(high_read_data[0 * MACRO_BITS +: MACRO_BITS])
  );

  ralu_regfile_128x64 u_acc1_low (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(accumulator_write_low),
    .write_addr(stage7_row[ADDRESS_BITS-1:0]),
    .write_data(stage7_result[1 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_read_low),
    .read_addr(stage1_row[ADDRESS_BITS-1:0]),
    .read_data(low_read_data[1 * MACRO_BITS +: MACRO_BITS])
  );

  ralu_regfile_128x64 u_acc1_high (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(accumulator_write_high),
    .write_addr(stage7_row[ADDRESS_BITS-1:0]),
    .write_data(stage7_result[1 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_read_high),
    .read_addr(stage1_row[ADDRESS_BITS-1:0]),
    .read_data(high_read_data[1 * MACRO_BITS +: MACRO_BITS])
  );

  ralu_regfile_128x64 u_acc2_low (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(accumulator_write_low),
    .write_addr(stage7_row[ADDRESS_BITS-1:0]),
    .write_data(stage7_result[2 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_read_low),
    .read_addr(stage1_row[ADDRESS_BITS-1:0]),
    .read_data(low_read_data[2 * MACRO_BITS +: MACRO_BITS])
  );

  ralu_regfile_128x64 u_acc2_high (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(accumulator_write_high),
    .write_addr(stage7_row[ADDRESS_BITS-1:0]),
    .write_data(stage7_result[2 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_read_high),
    .read_addr(stage1_row[ADDRESS_BITS-1:0]),
    .read_data(high_read_data[2 * MACRO_BITS +: MACRO_BITS])
  );

  ralu_regfile_128x64 u_acc3_low (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(accumulator_write_low),
    .write_addr(stage7_row[ADDRESS_BITS-1:0]),
    .write_data(stage7_result[3 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_read_low),
    .read_addr(stage1_row[ADDRESS_BITS-1:0]),
    .read_data(low_read_data[3 * MACRO_BITS +: MACRO_BITS])
  );

  ralu_regfile_128x64 u_acc3_high (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(accumulator_write_high),
    .write_addr(stage7_row[ADDRESS_BITS-1:0]),
    .write_data(stage7_result[3 * MACRO_BITS +: MACRO_BITS]),
    .read_enable(stage1_read_high),
    .read_addr(stage1_row[ADDRESS_BITS-1:0]),
    .read_data(high_read_data[3 * MACRO_BITS +: MACRO_BITS])
  );

  // register stage 3
  // Read data is captured straight from the macros, with each half and the forwarded value in its own register.
  // A forwarded row reads its half too, but that data is neither captured nor selected.
  logic                    stage3_valid;
  logic [ACC_ROW_BITS-1:0] stage3_row;
  logic [1:0]              stage3_op;
  logic                    stage3_integer;
  logic                    stage3_first;
  logic                    stage3_last;
  logic [ALU_LANES-1:0]    stage3_select_low;
  logic [ALU_LANES-1:0]    stage3_select_high;
  logic [ALU_LANES-1:0]    stage3_select_forward;
  logic                    stage3_load_low;
  logic                    stage3_load_high;
  logic [SLICE_BITS-1:0]   stage3_staged_data;
  logic [SLICE_BITS-1:0]   stage3_low_data;
  logic [SLICE_BITS-1:0]   stage3_high_data;
  logic [SLICE_BITS-1:0]   stage3_forward_data;
  logic                    stage3_staged_clk;
  logic                    stage3_low_clk;
  logic                    stage3_high_clk;
  logic                    stage3_forward_clk;

  assign stage3_load_low = stage2_read_low & ~stage2_forward;
  assign stage3_load_high = stage2_read_high & ~stage2_forward;

  // Each ALU lane gets its own copy of the operand selects, which fan out to every bit of its operand mux.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
      stage3_row <= '0;
      stage3_op <= '0;
      stage3_integer <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last <= 1'b0;
      stage3_select_low <= '0;
      stage3_select_high <= '0;
      stage3_select_forward <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_row <= stage2_row;
      stage3_op <= stage2_op;
      stage3_integer <= stage2_integer;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
      stage3_select_low <= {ALU_LANES{stage3_load_low}};
      stage3_select_high <= {ALU_LANES{stage3_load_high}};
      stage3_select_forward <= {ALU_LANES{stage2_forward}};
    end
  end

  ralu_clock_gate u_gate_stage3_staged (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gated_clk(stage3_staged_clk)
  );

  ralu_clock_gate u_gate_stage3_low (
    .clk(clk),
    .enable(stage3_load_low),
    .scan_en(scan_en),
    .gated_clk(stage3_low_clk)
  );

  ralu_clock_gate u_gate_stage3_high (
    .clk(clk),
    .enable(stage3_load_high),
    .scan_en(scan_en),
    .gated_clk(stage3_high_clk)
  );

  ralu_clock_gate u_gate_stage3_forward (
    .clk(clk),
    .enable(stage2_forward),
    .scan_en(scan_en),
    .gated_clk(stage3_forward_clk)
  );

  always_ff @(posedge stage3_staged_clk) begin
    stage3_staged_data <= staging_read_data;
  end

  always_ff @(posedge stage3_low_clk) begin
    stage3_low_data <= low_read_data;
  end

  always_ff @(posedge stage3_high_clk) begin
    stage3_high_data <= high_read_data;
  end

  always_ff @(posedge stage3_forward_clk) begin
    stage3_forward_data <= stage2_forward_data;
  end

  // run ALU lanes, stages 4 to 7
  for (genvar lane = 0; lane < ALU_LANES; lane++) begin : g_alu
    ralu_alu_lane u_alu (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .operand_valid(stage3_valid),
      .operand_first(stage3_first),
      .operand_op(stage3_op),
      .operand_integer(stage3_integer),
      .select_low(stage3_select_low[lane]),
      .select_high(stage3_select_high[lane]),
      .select_forward(stage3_select_forward[lane]),
      .staged_value(stage3_staged_data[lane * ELEMENT_BITS +: ELEMENT_BITS]),
      .low_value(stage3_low_data[lane * ELEMENT_BITS +: ELEMENT_BITS]),
      .high_value(stage3_high_data[lane * ELEMENT_BITS +: ELEMENT_BITS]),
      .forward_value(stage3_forward_data[lane * ELEMENT_BITS +: ELEMENT_BITS]),
      .result(stage7_result[lane * ELEMENT_BITS +: ELEMENT_BITS])
    );
  end

  // carry row control through stages 4 to 7
  logic                    stage4_valid;
  logic [ACC_ROW_BITS-1:0] stage4_row;
  logic                    stage4_last;
  logic                    stage5_valid;
  logic [ACC_ROW_BITS-1:0] stage5_row;
  logic                    stage5_last;
  logic                    stage6_valid;
  logic [ACC_ROW_BITS-1:0] stage6_row;
  logic                    stage6_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
      stage4_row <= '0;
      stage4_last <= 1'b0;
      stage5_valid <= 1'b0;
      stage5_row <= '0;
      stage5_last <= 1'b0;
      stage6_valid <= 1'b0;
      stage6_row <= '0;
      stage6_last <= 1'b0;
      stage7_valid <= 1'b0;
      stage7_row <= '0;
      stage7_last <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_row <= stage3_row;
      stage4_last <= stage3_last;
      stage5_valid <= stage4_valid;
      stage5_row <= stage4_row;
      stage5_last <= stage4_last;
      stage6_valid <= stage5_valid;
      stage6_row <= stage5_row;
      stage6_last <= stage5_last;
      stage7_valid <= stage6_valid;
      stage7_row <= stage6_row;
      stage7_last <= stage6_last;
    end
  end

  // track rows whose next update must be a first
  // After reset or a row's last update the accumulator holds nothing usable for that row, so a later update that
  // reads it breaks the last-update rule. The check is armed by the first reset, because a simulation from a random
  // start has random rows and stages before it. The flops have no load and are dropped in synthesis.
  logic [ACC_ROWS-1:0] row_closed;
  logic                rule_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_closed <= '1;
      rule_armed <= 1'b1;
    end else if (stage1_valid) begin
      row_closed[stage1_row] <= stage1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rule_armed && reset_n && stage1_valid && !stage1_first) begin
      assert (!row_closed[stage1_row]) else $error("row %0d updated after its last update without a first", stage1_row);
    end
  end

  // register result port
  logic result_enable;
  logic result_clk;

  assign result_enable = stage7_valid & stage7_last;

  ralu_clock_gate u_gate_result (
    .clk(clk),
    .enable(result_enable),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_enable;
    end
  end

  always_ff @(posedge result_clk) begin
    res_data <= stage7_result;
  end

endmodule
