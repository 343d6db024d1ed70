// Egress rounding and packing

module ralu_egress
  import ralu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      head_valid,
  input  logic [ROW_BITS-1:0]       head_data,
  input  logic [DESC_USED_BITS-1:0] head_desc,
  input  logic [1:0]                head_position,
  input  logic                      head_end_of_beat,
  input  logic                      head_first_beat,
  input  logic                      head_last_beat,
  output logic                      read,
  input  logic                      eg_ready,
  output logic                      eg_valid,
  output logic [BEAT_BITS-1:0]      eg_data,
  output logic [DESC_USED_BITS-1:0] eg_desc,
  output logic                      eg_last,
  output logic                      egress_done
);

  localparam int QUARTERS = 4;
  localparam int QUARTER_BITS = BEAT_BITS / QUARTERS;
  localparam int HALF_BITS = ROW_ELEMENTS * 16;
  localparam int BYTE_BITS = ROW_ELEMENTS * 8;

  // stage control
  logic output_free;
  logic beat_free;
  logic prepared_free;
  logic row_free;
  logic row_move;
  logic prepared_move;
  logic output_load;

  // row read from the buffer
  logic                      row_valid;
  logic [ROW_BITS-1:0]       row_data;
  logic [DESC_USED_BITS-1:0] row_desc;
  logic [1:0]                row_position;
  logic                      row_end_of_beat;
  logic                      row_first_beat;
  logic                      row_last_beat;
  logic                      row_bf16;
  logic                      row_e4m3;
  logic                      row_e5m2;
  logic                      row_clk;
  logic [2:0]                head_format;

  // first rounding stage
  logic [ELEMENT_BITS-1:0]   prepare_value [ROW_ELEMENTS];
  logic [ROW_ELEMENTS-1:0]   prepare_round_up;
  logic [ROW_ELEMENTS-1:0]   prepare_nan;

  logic                      prepared_valid;
  logic [ELEMENT_BITS-1:0]   prepared_value [ROW_ELEMENTS];
  logic [ROW_ELEMENTS-1:0]   prepared_round_up;
  logic [ROW_ELEMENTS-1:0]   prepared_nan;
  logic [DESC_USED_BITS-1:0] prepared_desc;
  logic [1:0]                prepared_position;
  logic                      prepared_end_of_beat;
  logic                      prepared_first_beat;
  logic                      prepared_last_beat;
  logic                      prepared_bf16;
  logic                      prepared_e4m3;
  logic                      prepared_e5m2;
  logic                      prepared_clk;

  // second rounding stage and placement
  logic [ROW_BITS-1:0]       wide_row;
  logic [HALF_BITS-1:0]      half_row;
  logic [BYTE_BITS-1:0]      byte_row;
  logic [QUARTER_BITS-1:0]   quarter_data [QUARTERS];
  logic [QUARTERS-1:0]       quarter_write;
  logic [QUARTERS-1:0]       quarter_clk;

  // beat assembly
  logic                      beat_complete;
  logic [BEAT_BITS-1:0]      beat_data;
  logic [DESC_USED_BITS-1:0] beat_desc;
  logic                      beat_first;
  logic                      beat_last;
  logic                      beat_clk;

  logic                      output_clk;

  // The stage enables reduce to eg_ready OR a bubble further down, so eg_ready reaches the registers through two
  // gates and the pipeline runs at one row per cycle while eg_ready is high.
  assign output_free = !eg_valid | eg_ready;
  assign beat_free = !beat_complete | output_free;
  assign prepared_free = !prepared_valid | beat_free;
  assign row_free = !row_valid | prepared_free;
  assign read = head_valid & row_free;
  assign row_move = row_valid & prepared_free;
  assign prepared_move = prepared_valid & beat_free;
  assign output_load = (beat_complete | eg_valid) & output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      prepared_valid <= 1'b0;
      beat_complete <= 1'b0;
      eg_valid <= 1'b0;
      egress_done <= 1'b0;
    end else begin
      row_valid <= read | (row_valid & !prepared_free);
      prepared_valid <= row_move | (prepared_valid & !beat_free);
      beat_complete <= (beat_complete & !output_free) | (prepared_move & prepared_end_of_beat);
      if (output_free) begin
        eg_valid <= beat_complete;
      end
      egress_done <= eg_valid & eg_ready & eg_last;
    end
  end

  // take the head row and decode its format once for all elements
  assign head_format = head_desc[DESC_FORMAT_LSB +: 3];

  ralu_clock_gate u_row_gate (
    .clk(clk),
    .enable(read),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= head_data;
    row_desc <= head_desc;
    row_position <= head_position;
    row_end_of_beat <= head_end_of_beat;
    row_first_beat <= head_first_beat;
    row_last_beat <= head_last_beat;
    row_bf16 <= head_format == FMT_BF16;
    row_e4m3 <= head_format == FMT_E4M3;
    row_e5m2 <= head_format == FMT_E5M2;
  end

  // round, first stage
  for (genvar element = 0; element < ROW_ELEMENTS; element++) begin : g_prepare
    ralu_round_prepare u_prepare (
      .value(row_data[element*ELEMENT_BITS +: ELEMENT_BITS]),
      .bf16(row_bf16),
      .e4m3(row_e4m3),
      .e5m2(row_e5m2),
      .prepared(prepare_value[element]),
      .round_up(prepare_round_up[element]),
      .is_nan(prepare_nan[element])
    );
  end

  ralu_clock_gate u_prepared_gate (
    .clk(clk),
    .enable(row_move),
    .scan_en(scan_en),
    .gated_clk(prepared_clk)
  );

  always_ff @(posedge prepared_clk) begin
    prepared_value <= prepare_value;
    prepared_round_up <= prepare_round_up;
    prepared_nan <= prepare_nan;
    prepared_desc <= row_desc;
    prepared_position <= row_position;
    prepared_end_of_beat <= row_end_of_beat;
    prepared_first_beat <= row_first_beat;
    prepared_last_beat <= row_last_beat;
    prepared_bf16 <= row_bf16;
    prepared_e4m3 <= row_e4m3;
    prepared_e5m2 <= row_e5m2;
  end

  // round, second stage, for FP8 only
  for (genvar element = 0; element < ROW_ELEMENTS; element++) begin : g_finish
    ralu_round_finish u_finish (
      .prepared(prepared_value[element][7:0]),
      .round_up(prepared_round_up[element]),
      .is_nan(prepared_nan[element]),
      .e5m2(prepared_e5m2),
      .encoded(byte_row[element*8 +: 8])
    );

    assign wide_row[element*ELEMENT_BITS +: ELEMENT_BITS] = prepared_value[element];
    assign half_row[element*16 +: 16] = prepared_value[element][15:0];
  end

  // place the row in its quarters of the beat
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
    logic [QUARTER_BITS-1:0] stored;

    always_comb begin
      if (prepared_bf16) begin
        quarter_data[quarter] = half_row[(quarter%2)*QUARTER_BITS +: QUARTER_BITS];
        quarter_write[quarter] = prepared_position[0] == 1'(quarter / 2);
      end else if (prepared_e4m3 || prepared_e5m2) begin
        quarter_data[quarter] = byte_row;
        quarter_write[quarter] = prepared_position == 2'(quarter);
      end else begin
        quarter_data[quarter] = wide_row[quarter*QUARTER_BITS +: QUARTER_BITS];
        quarter_write[quarter] = 1'b1;
      end
    end

    ralu_clock_gate u_gate (
      .clk(clk),
      .enable(prepared_move & quarter_write[quarter]),
      .scan_en(scan_en),
      .gated_clk(quarter_clk[quarter])
    );

    always_ff @(posedge quarter_clk[quarter]) begin
      stored <= quarter_data[quarter];
    end

    assign beat_data[quarter*QUARTER_BITS +: QUARTER_BITS] = stored;
  end

  // keep the beat's descriptor and flags
  ralu_clock_gate u_beat_gate (
    .clk(clk),
    .enable(prepared_move),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_desc <= prepared_desc;
    beat_first <= prepared_first_beat;
    beat_last <= prepared_last_beat;
  end

  // drive the egress register, zero while no beat is offered
  ralu_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load | !rst_n),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n || !beat_complete) begin
      eg_data <= '0;
      eg_desc <= '0;
      eg_last <= 1'b0;
    end else begin
      eg_data <= beat_data;
      eg_desc <= beat_first ? beat_desc : '0;
      eg_last <= beat_last;
    end
  end

endmodule
