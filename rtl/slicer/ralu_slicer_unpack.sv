// Beat unpack into decoded rows

module ralu_slicer_unpack
  import ralu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  input  logic                                 unpack_valid,
  input  logic [BEAT_BITS-1:0]                 unpack_data,
  input  logic                                 unpack_first,
  input  logic                                 unpack_last,
  input  logic [2:0]                           unpack_format,
  output logic                                 unpack_pop,

  input  logic                                 verdict_valid,
  input  logic                                 verdict_drop,

  input  logic [SLOT_BITS:0]                   free_pointer,
  output logic [SLOT_BITS:0]                   staged_pointer,

  output logic [LANE_PARTITIONS-1:0]           dec_valid,
  output logic [LANE_PARTITIONS*SLOT_BITS-1:0] dec_slot,
  output logic [ROW_BITS-1:0]                  dec_data
);

  // A verdict waits here until unpack reaches its packet. There is one entry for each ingress entry and one for
  // the packet being unpacked.
  localparam int VERDICTS = 4;

  logic [1:0]              row_q;
  logic                    pending_q;
  logic                    active_q;
  logic                    skip_q;
  logic [SLOT_BITS:0]      start_q;
  logic [SLOT_BITS:0]      write_pointer_q;
  logic [SLOT_BITS:0]      staged_pointer_q;
  logic [VERDICTS-1:0]     verdict_drop_q;
  logic [1:0]              verdict_head_q;
  logic [1:0]              verdict_tail_q;
  logic [2:0]              verdict_count_q;

  logic [LANE_PARTITIONS-1:0]           dec_valid_q;
  logic [LANE_PARTITIONS*SLOT_BITS-1:0] dec_slot_q;
  logic [ROW_BITS-1:0]                  dec_data_q;

  logic                    queue_empty;
  logic                    verdict_here;
  logic                    verdict_is_drop;
  logic                    consume;
  logic                    drop_now;
  logic                    push;
  logic [1:0]              last_row;
  logic                    row_done;
  logic                    full;
  logic                    may_start;
  logic                    skip_beat;
  logic                    emit;
  logic                    start;
  logic                    dec_clk;
  logic [ROW_BITS-1:0]     row_value;

  // take the verdict of the packet being unpacked, from the queue or straight from parse
  assign queue_empty = verdict_count_q == 3'd0;
  assign verdict_here = ~queue_empty | verdict_valid;
  assign verdict_is_drop = queue_empty ? verdict_drop : verdict_drop_q[verdict_head_q];
  assign consume = pending_q & verdict_here;
  assign drop_now = consume & verdict_is_drop;
  assign push = verdict_valid & ~(queue_empty & consume);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_head_q <= '0;
      verdict_tail_q <= '0;
      verdict_count_q <= '0;
    end else begin
      if (push) begin
        verdict_tail_q <= verdict_tail_q + 2'd1;
      end
      if (consume & ~queue_empty) begin
        verdict_head_q <= verdict_head_q + 2'd1;
      end
      verdict_count_q <= verdict_count_q + {2'b0, push} - {2'b0, consume & ~queue_empty};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      verdict_drop_q[verdict_tail_q] <= verdict_drop;
    end
  end

  // step through the rows of the head beat
  always_comb begin
    case (unpack_format)
      FMT_BF16: last_row = 2'd1;
      FMT_E4M3: last_row = 2'd3;
      FMT_E5M2: last_row = 2'd3;
      default: last_row = 2'd0;
    endcase
  end

  // A packet may start only once the verdict of the one before is known, so that a drop can rewind the write
  // pointer to where the dropped packet began.
  assign row_done = row_q == last_row;
  assign full = (write_pointer_q[SLOT_BITS] != free_pointer[SLOT_BITS]) &&
                (write_pointer_q[SLOT_BITS-1:0] == free_pointer[SLOT_BITS-1:0]);
  assign may_start = ~unpack_first | (row_q != 2'd0) | ~(pending_q & ~consume);
  assign skip_beat = ~drop_now & unpack_valid & skip_q;
  assign emit = ~drop_now & unpack_valid & ~skip_q & may_start & ~full;
  assign start = emit & unpack_first & (row_q == 2'd0);
  assign unpack_pop = skip_beat | (emit & row_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_q <= '0;
      pending_q <= 1'b0;
      active_q <= 1'b0;
      skip_q <= 1'b0;
      start_q <= '0;
      write_pointer_q <= '0;
    end else if (drop_now) begin
      row_q <= '0;
      pending_q <= 1'b0;
      skip_q <= active_q;
      write_pointer_q <= start_q;
    end else begin
      if (consume) begin
        pending_q <= 1'b0;
      end
      if (start) begin
        pending_q <= 1'b1;
        active_q <= 1'b1;
        start_q <= write_pointer_q;
      end
      if (emit) begin
        write_pointer_q <= write_pointer_q + 1'b1;
        row_q <= row_done ? 2'd0 : row_q + 2'd1;
      end
      if (unpack_pop & unpack_last) begin
        active_q <= 1'b0;
        skip_q <= 1'b0;
      end
    end
  end

  // The time-slicer sees rows as staged only up to the first slot of a packet whose verdict is still open, because
  // a dropped packet writes rows that the packet after it overwrites. The pointer is registered from the next
  // values of the unpack state, so that it leaves a flop.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_pointer_q <= '0;
    end else if (drop_now) begin
      staged_pointer_q <= start_q;
    end else if (start) begin
      staged_pointer_q <= write_pointer_q;
    end else if (pending_q & ~consume) begin
      staged_pointer_q <= start_q;
    end else if (emit) begin
      staged_pointer_q <= write_pointer_q + 1'b1;
    end else begin
      staged_pointer_q <= write_pointer_q;
    end
  end

  assign staged_pointer = staged_pointer_q;

  // convert each element of the row
  generate
    for (genvar e = 0; e < ROW_ELEMENTS; e++) begin : g_element
      logic [15:0] half;
      logic [7:0]  narrow;

      assign half = row_q[0] ? unpack_data[16*(ROW_ELEMENTS+e) +: 16] : unpack_data[16*e +: 16];

      always_comb begin
        case (row_q)
          2'd0: narrow = unpack_data[8*e +: 8];
          2'd1: narrow = unpack_data[8*(ROW_ELEMENTS+e) +: 8];
          2'd2: narrow = unpack_data[8*(2*ROW_ELEMENTS+e) +: 8];
          default: narrow = unpack_data[8*(3*ROW_ELEMENTS+e) +: 8];
        endcase
      end

      ralu_slicer_convert u_convert (
        .format(unpack_format),
        .word(unpack_data[ELEMENT_BITS*e +: ELEMENT_BITS]),
        .half(half),
        .narrow(narrow),
        .value(row_value[ELEMENT_BITS*e +: ELEMENT_BITS])
      );
    end
  endgenerate

  // drive the staging write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_valid_q <= '0;
    end else begin
      dec_valid_q <= {LANE_PARTITIONS{emit}};
    end
  end

  // Reset opens the gate too, so that the slot is known before the first row.
  ralu_clock_gate u_dec_gate (
    .clk(clk),
    .enable(emit | ~reset_n),
    .scan_en(scan_en),
    .gated_clk(dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    if (!reset_n) begin
      dec_slot_q <= '0;
    end else begin
      dec_slot_q <= {LANE_PARTITIONS{write_pointer_q[SLOT_BITS-1:0]}};
    end
  end

  always_ff @(posedge dec_clk) begin
    dec_data_q <= row_value;
  end

  assign dec_valid = dec_valid_q;
  assign dec_slot = dec_slot_q;
  assign dec_data = dec_data_q;

endmodule
