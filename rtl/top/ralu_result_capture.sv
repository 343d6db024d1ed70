// Result capture and sideband alignment

module ralu_result_capture
  import ralu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       checking,
  input  logic                       iss_eg_valid,
  input  logic [ROW_INDEX_BITS-1:0]  iss_eg_index,
  input  logic [DESC_USED_BITS-1:0]  iss_eg_desc,
  input  logic [LANE_PARTITIONS-1:0] res_valid,
  input  logic [ROW_BITS-1:0]        res_data,
  output logic                       row_valid,
  output logic [ROW_BITS-1:0]        row_data,
  output logic [DESC_USED_BITS-1:0]  row_desc,
  output logic [1:0]                 row_position,
  output logic                       row_end_of_beat,
  output logic                       row_first_beat,
  output logic                       row_last_beat
);

  // The sideband is captured one edge after issue and the results one edge after the LANE output register, so the
  // sideband waits LANE_LATENCY + 1 edges in the delay line.
  localparam int DELAY_STAGES = LANE_LATENCY + 1;
  localparam int META_BITS = DESC_USED_BITS + 5;

  logic                      issue_valid;
  logic [ROW_INDEX_BITS-1:0] issue_index;
  logic [DESC_USED_BITS-1:0] issue_desc;
  logic                      issue_clk;

  logic [2:0]                format;
  logic [2:0]                beats_minus_one;
  logic [ROW_INDEX_BITS-1:0] beat;
  logic [1:0]                position;
  logic                      end_of_beat;
  logic [META_BITS-1:0]      issue_meta;

  logic [DELAY_STAGES-1:0]   stage_valid;
  logic [DELAY_STAGES-1:0]   stage_clk;

  logic [LANE_PARTITIONS-1:0] result_clk;
  logic [LANE_PARTITIONS-1:0] result_valid;

  // capture the issue sideband
  ralu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(iss_eg_valid),
    .scan_en(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= iss_eg_valid;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_index <= iss_eg_index;
    issue_desc <= iss_eg_desc;
  end

  // place the row in its beat
  assign format = issue_desc[DESC_FORMAT_LSB +: 3];
  assign beats_minus_one = issue_desc[DESC_BEATS_LSB +: 3];

  always_comb begin
    case (format)
      FMT_BF16: begin
        position = {1'b0, issue_index[0]};
        beat = {1'b0, issue_index[ROW_INDEX_BITS-1:1]};
        end_of_beat = issue_index[0];
      end
      FMT_E4M3, FMT_E5M2: begin
        position = issue_index[1:0];
        beat = {2'b00, issue_index[ROW_INDEX_BITS-1:2]};
        end_of_beat = issue_index[1:0] == 2'b11;
      end
      default: begin
        position = 2'b00;
        beat = issue_index;
        end_of_beat = 1'b1;
      end
    endcase
  end

  assign issue_meta = {
    issue_desc,
    position,
    end_of_beat,
    beat == '0,
    beat == {2'b00, beats_minus_one}
  };

  // delay the sideband to meet the results
  for (genvar stage = 0; stage < DELAY_STAGES; stage++) begin : g_stage
    logic                 stage_load;
    logic [META_BITS-1:0] stage_input;
    logic [META_BITS-1:0] meta;

    if (stage == 0) begin : g_first
      assign stage_load = issue_valid;
      assign stage_input = issue_meta;
    end else begin : g_next
      assign stage_load = stage_valid[stage-1];
      assign stage_input = g_stage[stage-1].meta;
    end

    ralu_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_load;
      end
    end

    always_ff @(posedge stage_clk[stage]) begin
      meta <= stage_input;
    end
  end

  // The result registers are gated by the sideband stage that meets them at the next edge, so that the LANE outputs
  // reach plain register inputs and no clock gate enable crosses a partition boundary.
  for (genvar lane = 0; lane < LANE_PARTITIONS; lane++) begin : g_lane
    logic [SLICE_BITS-1:0] slice;

    ralu_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[DELAY_STAGES-2]),
      .scan_en(scan_en),
      .gated_clk(result_clk[lane])
    );

    always_ff @(posedge result_clk[lane]) begin
      slice <= res_data[lane*SLICE_BITS +: SLICE_BITS];
    end

    assign row_data[lane*SLICE_BITS +: SLICE_BITS] = slice;
  end

  assign row_valid = stage_valid[DELAY_STAGES-1];
  assign {row_desc, row_position, row_end_of_beat, row_first_beat, row_last_beat} = g_stage[DELAY_STAGES-1].meta;

  // check that every LANE result meets its sideband
  always_ff @(posedge clk) begin
    result_valid <= res_valid;
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (result_valid == {LANE_PARTITIONS{row_valid}});
    end
  end

endmodule
