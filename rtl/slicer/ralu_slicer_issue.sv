// Packet queue and time-slicer

module ralu_slicer_issue
  import ralu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  input  logic                                 push_valid,
  input  logic [DESC_USED_BITS-1:0]            push_desc,
  input  logic [ACC_ROW_BITS-1:0]              push_base,
  input  logic                                 push_first,
  input  logic                                 push_last,
  input  logic [ROW_INDEX_BITS-1:0]            push_rows_minus_one,

  input  logic [SLOT_BITS:0]                   staged_pointer,
  output logic [SLOT_BITS:0]                   free_pointer,

  input  logic                                 crd_valid,

  output logic [LANE_PARTITIONS-1:0]           iss_valid,
  output logic [LANE_PARTITIONS*SLOT_BITS-1:0] iss_slot,
  output logic [LANE_PARTITIONS*ACC_ROW_BITS-1:0] iss_row,
  output logic [LANE_PARTITIONS*2-1:0]         iss_op,
  output logic [LANE_PARTITIONS-1:0]           iss_int,
  output logic [LANE_PARTITIONS-1:0]           iss_first,
  output logic [LANE_PARTITIONS-1:0]           iss_last,
  output logic                                 iss_eg_valid,
  output logic [ROW_INDEX_BITS-1:0]            iss_eg_index,
  output logic [DESC_USED_BITS-1:0]            iss_eg_desc,
  output logic                                 sts_issue_valid
);

  localparam int WINDOW = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_ENTRIES);
  localparam int HISTORY = 5;
  localparam int CREDIT_BITS = $clog2(RESULT_ROWS + 1);

  // queue SRAM word
  typedef struct packed {
    logic [ROW_INDEX_BITS-1:0] rows_minus_one;
    logic                      last;
    logic                      first;
    logic [SLOT_BITS:0]        first_slot;
    logic [ACC_ROW_BITS-1:0]   base;
    logic [DESC_USED_BITS-1:0] desc;
  } entry_t;

  localparam int ENTRY_BITS = ROW_INDEX_BITS + 2 + SLOT_BITS + 1 + ACC_ROW_BITS + DESC_USED_BITS;

  // window entry fields that stay fixed while it issues
  typedef struct packed {
    logic [ROW_INDEX_BITS-1:0] rows_minus_one;
    logic                      last;
    logic                      first;
    logic [DESC_USED_BITS-1:0] desc;
  } packet_t;

  // window entry progress
  typedef struct packed {
    logic                      valid;
    logic                      started;
    logic                      done;
    logic [ROW_INDEX_BITS-1:0] index;
    logic [ROW_INDEX_BITS-1:0] left;
    logic [SLOT_BITS:0]        slot;
    logic [ACC_ROW_BITS-1:0]   row;
  } progress_t;

  function automatic desc_t widen(logic [DESC_USED_BITS-1:0] bits);
    return desc_t'({{(DESC_BITS - DESC_USED_BITS){1'b0}}, bits});
  endfunction

  logic [SLOT_BITS:0]        allocate_q;
  logic [QUEUE_BITS-1:0]     queue_write_q;
  logic [QUEUE_BITS-1:0]     queue_read_q;
  logic [QUEUE_BITS:0]       queue_count_q;
  logic                      fetch_pending_q;
  logic [SLOT_BITS:0]        free_pointer_q;
  logic                      credit_return_q;
  logic [CREDIT_BITS-1:0]    credit_count_q;
  logic [HISTORY-1:0]        history_valid_q;
  logic [ACC_ROW_BITS-1:0]   history_row_q [HISTORY];
  progress_t                 progress_q [WINDOW];
  packet_t                   packet_q [WINDOW];

  logic [LANE_PARTITIONS-1:0]           iss_valid_q;
  logic [LANE_PARTITIONS*SLOT_BITS-1:0] iss_slot_q;
  logic [LANE_PARTITIONS*ACC_ROW_BITS-1:0] iss_row_q;
  logic [LANE_PARTITIONS*2-1:0]         iss_op_q;
  logic [LANE_PARTITIONS-1:0]           iss_int_q;
  logic [LANE_PARTITIONS-1:0]           iss_first_q;
  logic [LANE_PARTITIONS-1:0]           iss_last_q;
  logic                                 iss_eg_valid_q;
  logic [ROW_INDEX_BITS-1:0]            iss_eg_index_q;
  logic [DESC_USED_BITS-1:0]            iss_eg_desc_q;
  logic                                 sts_issue_valid_q;

  entry_t                    push_entry;
  entry_t                    fetched;
  logic [63:0]               queue_read_data;
  logic                      fetch;
  logic [2:0]                window_count;
  logic                      retire;
  logic [2:0]                fill_position;
  logic                      credit_available;
  logic [CREDIT_BITS-1:0]    credit_kept;
  logic [CREDIT_BITS-1:0]    credit_spent;
  logic                      last_busy;
  logic [WINDOW-1:0]         eligible;
  logic [WINDOW-1:0]         select;
  logic                      issue;
  logic                      issue_last;
  progress_t                 advanced [WINDOW];
  progress_t                 progress_next [WINDOW];
  logic [WINDOW-1:0]         packet_load;
  logic [WINDOW-1:0]         packet_clk;
  packet_t                   packet_next [WINDOW];
  progress_t                 chosen_progress;
  packet_t                   chosen_packet;
  logic                      iss_clk;

  // append each commit to the queue, with its place in the staging ring
  always_comb begin
    push_entry.rows_minus_one = push_rows_minus_one;
    push_entry.last = push_last;
    push_entry.first = push_first;
    push_entry.first_slot = allocate_q;
    push_entry.base = push_base;
    push_entry.desc = push_desc;
  end

  ralu_regfile_128x64 u_queue (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(push_valid),
    .write_addr(queue_write_q),
    .write_data({{(MACRO_BITS - ENTRY_BITS){1'b0}}, push_entry}),
    .read_enable(fetch),
    .read_addr(queue_read_q),
    .read_data(queue_read_data)
  );

  assign fetched = entry_t'(queue_read_data[ENTRY_BITS-1:0]);

  // fetch while the window, with the entry in flight, has room
  always_comb begin
    window_count = '0;
    for (int k = 0; k < WINDOW; k++) begin
      window_count = window_count + {2'b0, progress_q[k].valid};
    end
  end

  assign retire = progress_q[0].valid & progress_q[0].done;
  assign fetch = (queue_count_q != '0) &
                 ((window_count + {2'b0, fetch_pending_q}) <= (3'(WINDOW - 1) + {2'b0, retire}));
  assign fill_position = window_count - {2'b0, retire};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocate_q <= '0;
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
      fetch_pending_q <= 1'b0;
    end else begin
      if (push_valid) begin
        allocate_q <= allocate_q + {1'b0, SLOT_BITS'(push_rows_minus_one)} + 1'b1;
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (fetch) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + {{QUEUE_BITS{1'b0}}, push_valid} - {{QUEUE_BITS{1'b0}}, fetch};
      fetch_pending_q <= fetch;
    end
  end

  // capture credits and keep the count
  assign credit_available = (credit_count_q != '0) | credit_return_q;

  // The issue decision settles late in the cycle, so both next counts are formed ahead of it.
  assign credit_kept = credit_count_q + {{(CREDIT_BITS-1){1'b0}}, credit_return_q};
  assign credit_spent = credit_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return_q <= 1'b0;
      credit_count_q <= CREDIT_BITS'(RESULT_ROWS);
    end else begin
      credit_return_q <= crd_valid;
      credit_count_q <= issue_last ? credit_spent : credit_kept;
    end
  end

  // find the eligible packets
  always_comb begin
    last_busy = 1'b0;
    for (int k = 0; k < WINDOW; k++) begin
      last_busy = last_busy | (progress_q[k].valid & packet_q[k].last & progress_q[k].started & ~progress_q[k].done);
    end
  end

  generate
    for (genvar k = 0; k < WINDOW; k++) begin : g_eligible
      logic [SLOT_BITS:0] behind;
      logic               staged;
      logic               hazard;
      logic               overtake;
      logic               last_ahead;

      // A slot is staged when the staged pointer has passed it, which puts the dec_ of the slot at least one cycle
      // ahead of its iss_ and keeps the rows of a packet with an open or drop verdict out.
      assign behind = staged_pointer - progress_q[k].slot - 1'b1;
      assign staged = ~behind[SLOT_BITS];

      always_comb begin
        hazard = 1'b0;
        for (int h = 0; h < HISTORY; h++) begin
          hazard = hazard | (history_valid_q[h] & (history_row_q[h] == progress_q[k].row));
        end
      end

      // Hold a row that an older packet in the window has still to issue, whatever its job and base. A chunk sent
      // early, or a job whose window moved or went to another job, must not overtake a last packet held by credits.
      always_comb begin
        overtake = 1'b0;
        for (int j = 0; j < k; j++) begin
          logic [ACC_ROW_BITS-1:0] ahead;
          ahead = progress_q[k].row - progress_q[j].row;
          overtake = overtake | (progress_q[j].valid & ~progress_q[j].done &
                                 (ahead[ACC_ROW_BITS-1:ROW_INDEX_BITS] == '0) &
                                 (ahead[ROW_INDEX_BITS-1:0] <= progress_q[j].left));
        end
      end

      // Start last packets in commit order. A last packet that started ahead of an older one could reach a row
      // that the older one has still to issue, and the older one could then never start.
      always_comb begin
        last_ahead = 1'b0;
        for (int j = 0; j < k; j++) begin
          last_ahead = last_ahead | (progress_q[j].valid & ~progress_q[j].done & packet_q[j].last);
        end
      end

      assign eligible[k] = progress_q[k].valid & ~progress_q[k].done & staged & ~hazard & ~overtake &
                           (~packet_q[k].last |
                            (credit_available & ~last_ahead & (~last_busy | progress_q[k].started)));
    end
  endgenerate

  // take the oldest eligible packet
  always_comb begin
    select = '0;
    for (int k = WINDOW - 1; k >= 0; k--) begin
      if (eligible[k]) begin
        select = '0;
        select[k] = 1'b1;
      end
    end
  end

  assign issue = |eligible;

  always_comb begin
    chosen_progress = '0;
    chosen_packet = '0;
    for (int k = 0; k < WINDOW; k++) begin
      chosen_progress = chosen_progress | (select[k] ? progress_q[k] : '0);
      chosen_packet = chosen_packet | (select[k] ? packet_q[k] : '0);
    end
  end

  assign issue_last = issue & chosen_packet.last;

  // advance the issuing packet, retire the oldest finished one and fill behind
  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      advanced[k] = progress_q[k];
      if (select[k]) begin
        advanced[k].started = 1'b1;
        advanced[k].done = progress_q[k].index == packet_q[k].rows_minus_one;
        advanced[k].index = progress_q[k].index + 1'b1;
        advanced[k].left = progress_q[k].left - 1'b1;
        advanced[k].slot = progress_q[k].slot + 1'b1;
        advanced[k].row = progress_q[k].row + 1'b1;
      end
    end
    for (int k = 0; k < WINDOW; k++) begin
      if (!retire) begin
        progress_next[k] = advanced[k];
        packet_next[k] = packet_q[k];
      end else if (k < WINDOW - 1) begin
        progress_next[k] = advanced[k+1];
        packet_next[k] = packet_q[k+1];
      end else begin
        progress_next[k] = '0;
        packet_next[k] = packet_q[k];
      end
      packet_load[k] = retire;
      if (fetch_pending_q && fill_position == 3'(k)) begin
        progress_next[k].valid = 1'b1;
        progress_next[k].started = 1'b0;
        progress_next[k].done = 1'b0;
        progress_next[k].index = '0;
        progress_next[k].left = fetched.rows_minus_one;
        progress_next[k].slot = fetched.first_slot;
        progress_next[k].row = fetched.base;
        packet_next[k].rows_minus_one = fetched.rows_minus_one;
        packet_next[k].last = fetched.last;
        packet_next[k].first = fetched.first;
        packet_next[k].desc = fetched.desc;
        packet_load[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WINDOW; k++) begin
      if (!reset_n) begin
        progress_q[k] <= '0;
      end else begin
        progress_q[k] <= progress_next[k];
      end
    end
  end

  generate
    for (genvar k = 0; k < WINDOW; k++) begin : g_packet
      ralu_clock_gate u_gate (
        .clk(clk),
        .enable(packet_load[k]),
        .scan_en(scan_en),
        .gated_clk(packet_clk[k])
      );

      packet_t entry_q;

      always_ff @(posedge packet_clk[k]) begin
        entry_q <= packet_next[k];
      end

      assign packet_q[k] = entry_q;
    end
  endgenerate

  // free the staging slots of a retired packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_pointer_q <= '0;
    end else if (retire) begin
      free_pointer_q <= progress_q[0].slot;
    end
  end

  assign free_pointer = free_pointer_q;

  // remember the rows of the last five cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_valid_q <= '0;
    end else begin
      history_valid_q <= {history_valid_q[HISTORY-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    history_row_q[0] <= chosen_progress.row;
    for (int h = 1; h < HISTORY; h++) begin
      history_row_q[h] <= history_row_q[h-1];
    end
  end

  // drive the issue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      iss_valid_q <= '0;
      iss_eg_valid_q <= 1'b0;
      sts_issue_valid_q <= 1'b0;
    end else begin
      iss_valid_q <= {LANE_PARTITIONS{issue}};
      iss_eg_valid_q <= issue_last;
      sts_issue_valid_q <= issue;
    end
  end

  // Reset opens the gate too, so that the qualifiers are known before the first issue.
  ralu_clock_gate u_iss_gate (
    .clk(clk),
    .enable(issue | ~reset_n),
    .scan_en(scan_en),
    .gated_clk(iss_clk)
  );

  always_ff @(posedge iss_clk) begin
    if (!reset_n) begin
      iss_slot_q <= '0;
      iss_row_q <= '0;
      iss_op_q <= '0;
      iss_int_q <= '0;
      iss_first_q <= '0;
      iss_last_q <= '0;
      iss_eg_index_q <= '0;
    end else begin
      iss_slot_q <= {LANE_PARTITIONS{chosen_progress.slot[SLOT_BITS-1:0]}};
      iss_row_q <= {LANE_PARTITIONS{chosen_progress.row}};
      iss_op_q <= {LANE_PARTITIONS{widen(chosen_packet.desc).op}};
      iss_int_q <= {LANE_PARTITIONS{widen(chosen_packet.desc).format == FMT_INT32}};
      iss_first_q <= {LANE_PARTITIONS{chosen_packet.first}};
      iss_last_q <= {LANE_PARTITIONS{chosen_packet.last}};
      iss_eg_index_q <= chosen_progress.index;
    end
  end

  always_ff @(posedge iss_clk) begin
    iss_eg_desc_q <= chosen_packet.desc;
  end

  assign iss_valid = iss_valid_q;
  assign iss_slot = iss_slot_q;
  assign iss_row = iss_row_q;
  assign iss_op = iss_op_q;
  assign iss_int = iss_int_q;
  assign iss_first = iss_first_q;
  assign iss_last = iss_last_q;
  assign iss_eg_valid = iss_eg_valid_q;
  assign iss_eg_index = iss_eg_index_q;
  assign iss_eg_desc = iss_eg_desc_q;
  assign sts_issue_valid = sts_issue_valid_q;

endmodule
