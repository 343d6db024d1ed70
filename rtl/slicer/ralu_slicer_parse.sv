// Descriptor parse and job contexts

module ralu_slicer_parse
  import ralu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      parse_valid,
  input  logic [DESC_USED_BITS-1:0] parse_desc,
  input  logic                      parse_last,
  output logic                      parse_take,
  output logic                      parse_first,
  output logic [2:0]                parse_format,

  input  logic                      csr_valid,
  input  logic [1:0]                csr_cmd,
  input  logic [JOB_BITS-1:0]       csr_job,
  input  logic [ACC_ROW_BITS-1:0]   csr_base,

  output logic                      verdict_valid,
  output logic                      verdict_drop,

  output logic                      push_valid,
  output logic [DESC_USED_BITS-1:0] push_desc,
  output logic [ACC_ROW_BITS-1:0]   push_base,
  output logic                      push_first,
  output logic                      push_last,
  output logic [ROW_INDEX_BITS-1:0] push_rows_minus_one,

  output logic                      sts_drop_valid,
  output logic [JOB_BITS-1:0]       sts_drop_job,
  output logic [3:0]                sts_drop_cause,
  output logic                      sts_accept_valid,
  output logic                      sts_rd_valid,
  output logic [31:0]               sts_rd_data
);

  localparam int FORMAT_BITS = DESC_OP_LSB - DESC_FORMAT_LSB;
  localparam int OP_BITS = DESC_BEATS_LSB - DESC_OP_LSB;
  localparam int BEATS_BITS = DESC_CHUNK_LSB - DESC_BEATS_LSB;
  localparam int CHUNK_BITS = DESC_COUNT_LSB - DESC_CHUNK_LSB;
  localparam int COUNT_BITS = DESC_USED_BITS - DESC_COUNT_LSB;
  localparam int CHUNK_LOW_BITS = 5;
  localparam int CHUNK_HIGH_BITS = CHUNK_BITS - CHUNK_LOW_BITS;

  // descriptor without its reserved bits
  typedef struct packed {
    logic [COUNT_BITS-1:0]  count;
    logic [CHUNK_BITS-1:0]  chunk;
    logic [BEATS_BITS-1:0]  beats_minus_one;
    logic [OP_BITS-1:0]     op;
    logic [FORMAT_BITS-1:0] format;
    logic [JOB_BITS-1:0]    job;
  } fields_t;

  // context SRAM word
  typedef struct packed {
    logic [COUNT_BITS-1:0]     count;
    logic [2:0]                beats_minus_one;
    logic [1:0]                op;
    logic [2:0]                format;
    logic [CHUNK_LOW_BITS-1:0] chunk_low;
    logic [ACC_ROW_BITS-1:0]   base;
  } context_t;

  // per-job flops
  typedef struct packed {
    logic                       window_valid;
    logic                       open;
    logic [COUNT_BITS-1:0]      received;
    logic [CHUNK_HIGH_BITS-1:0] chunk_high;
  } job_state_t;

  // control command register
  logic                      csr_valid_q;
  logic [1:0]                csr_cmd_q;
  logic [JOB_BITS-1:0]       csr_job_q;
  logic [ACC_ROW_BITS-1:0]   csr_base_q;

  // packet tracking
  logic                      in_packet_q;
  logic                      draining_q;
  logic [2:0]                beat_index_q;
  fields_t                   packet_desc_q;

  // second stage
  logic                      stage_valid_q;
  logic                      stage_command_q;
  logic [1:0]                stage_cmd_q;
  logic                      stage_first_q;
  logic                      stage_end_q;
  logic                      stage_short_q;
  logic                      stage_long_q;
  fields_t                   stage_desc_q;
  logic [ACC_ROW_BITS-1:0]   stage_base_q;
  job_state_t                stage_state_q;
  logic                      stage_follow_q;

  // open packet context
  job_state_t                context_state_q;
  context_t                  context_word_q;
  logic                      context_window_first_q;

  // commit register
  logic                      commit_valid_q;
  logic                      commit_packet_q;
  logic                      commit_drop_q;
  logic                      commit_state_write_q;
  logic                      commit_chunk_write_q;
  logic                      commit_ram_write_q;
  job_state_t                commit_state_q;
  context_t                  commit_word_q;
  fields_t                   commit_desc_q;
  logic                      commit_first_q;
  logic                      commit_last_q;
  logic [ROW_INDEX_BITS-1:0] commit_rows_minus_one_q;

  // job flops, read by job
  logic                       window_valid [JOBS];
  logic                       open [JOBS];
  logic [COUNT_BITS-1:0]      received [JOBS];
  logic [CHUNK_HIGH_BITS-1:0] chunk_high [JOBS];

  // status registers
  logic                      drop_valid_q;
  logic [JOB_BITS-1:0]       drop_job_q;
  logic [3:0]                drop_cause_q;
  logic                      accept_valid_q;
  logic                      read_valid_q;
  logic [31:0]               read_data_q;

  logic                      command;
  logic                      port_busy;
  logic                      first_beat;
  logic                      beat_go;
  logic                      stage_load;
  fields_t                   entry_desc;
  fields_t                   packet_desc;
  logic [2:0]                index;
  logic                      planned_last;
  logic                      end_long;
  logic                      end_short;
  logic                      beat_end;
  logic                      ram_read;
  logic                      ram_enable;
  logic [JOB_BITS-1:0]       ram_address;
  context_t                  ram_data;
  logic [JOB_BITS-1:0]       sample_job;
  job_state_t                sample_flops;
  job_state_t                sample;
  logic                      sample_hit;
  logic [JOB_BITS-1:0]       stage_job;
  logic                      view_state_hit;
  logic                      view_word_hit;
  logic                      context_job_match;
  logic                      stage_clk;
  logic                      packet_clk;
  logic                      commit_clk;

  logic                      stage_beat;
  job_state_t                view_state;
  context_t                  view_word;
  job_state_t                context_state_next;
  context_t                  context_word_next;
  logic                      window_first;
  logic                      bad_format;
  logic                      bad_op;
  logic                      bad_count;
  logic                      no_window;
  logic                      chunk_differs;
  logic                      format_differs;
  logic                      op_differs;
  logic                      length_differs;
  logic                      count_differs;
  logic [3:0]                cause;
  logic                      drop;
  logic                      chunk_first;
  logic [COUNT_BITS-1:0]     received_next;
  logic                      chunk_last;
  logic                      verdict;
  logic                      window_command;
  logic                      abort_command;
  logic                      read_command;
  logic                      commit_load;
  job_state_t                commit_state_next;
  context_t                  commit_word_next;
  logic [ROW_INDEX_BITS-1:0] rows_minus_one;

  // Apply the commit register to a job's state when it is for the same job. Its flop and SRAM writes land only
  // at the end of the cycle, so an operation sampled one cycle earlier would otherwise miss them.
  function automatic job_state_t bypass_state(job_state_t state, logic hit);
    job_state_t result;
    result = state;
    if (hit) begin
      result.window_valid = commit_state_q.window_valid;
      result.open = commit_state_q.open;
      result.received = commit_state_q.received;
      if (commit_chunk_write_q) begin
        result.chunk_high = commit_state_q.chunk_high;
      end
    end
    return result;
  endfunction

  // register the control command port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      csr_valid_q <= 1'b0;
    end else begin
      csr_valid_q <= csr_valid;
    end
  end

  always_ff @(posedge clk) begin
    csr_cmd_q <= csr_cmd;
    csr_job_q <= csr_job;
    csr_base_q <= csr_base;
  end

  // arbitrate the first stage
  // A command takes the stage ahead of a beat, and a first beat waits while the commit register writes the SRAM.
  assign command = csr_valid_q & (csr_cmd_q != 2'd0);
  assign port_busy = commit_valid_q & commit_ram_write_q;
  assign first_beat = ~in_packet_q;
  assign beat_go = ~command & parse_valid & ~(first_beat & port_busy);
  assign parse_take = beat_go;
  assign parse_first = first_beat;

  // find the end of the packet
  assign entry_desc = fields_t'(parse_desc);
  assign packet_desc = first_beat ? entry_desc : packet_desc_q;
  assign parse_format = packet_desc.format;
  assign index = first_beat ? 3'd0 : beat_index_q;
  assign planned_last = index == packet_desc.beats_minus_one;
  assign end_long = ~draining_q & ~parse_last & planned_last;
  assign end_short = ~draining_q & parse_last & ~planned_last;
  assign beat_end = ~draining_q & (parse_last | planned_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_packet_q <= 1'b0;
      draining_q <= 1'b0;
      beat_index_q <= '0;
    end else if (beat_go) begin
      in_packet_q <= ~parse_last;
      draining_q <= (draining_q | end_long) & ~parse_last;
      beat_index_q <= index + 3'd1;
    end
  end

  ralu_clock_gate u_packet_gate (
    .clk(clk),
    .enable(beat_go & first_beat),
    .scan_en(scan_en),
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_desc_q <= entry_desc;
  end

  // read the context on the first beat, write it from the commit register
  assign ram_read = beat_go & first_beat;
  assign ram_enable = ram_read | port_busy;
  assign ram_address = port_busy ? commit_desc_q.job : entry_desc.job;

  ralu_ram_64x28 u_context (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable),
    .write(port_busy),
    .addr(ram_address),
    .write_data(commit_word_q),
    .read_data(ram_data)
  );

  // sample the job flops
  assign sample_job = command ? csr_job_q : entry_desc.job;

  always_comb begin
    sample_flops.window_valid = window_valid[sample_job];
    sample_flops.open = open[sample_job];
    sample_flops.received = received[sample_job];
    sample_flops.chunk_high = chunk_high[sample_job];
  end

  assign sample_hit = commit_valid_q & commit_state_write_q & (commit_desc_q.job == sample_job);
  assign sample = bypass_state(sample_flops, sample_hit);

  // load the second stage, noting whether the commit ahead of it is for the same job
  assign stage_job = command ? csr_job_q : packet_desc.job;
  assign stage_load = command | (beat_go & ~draining_q & (first_beat | beat_end));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= stage_load;
    end
  end

  ralu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_command_q <= command;
    stage_cmd_q <= csr_cmd_q;
    stage_first_q <= ~command & first_beat;
    stage_end_q <= ~command & beat_end;
    stage_short_q <= end_short;
    stage_long_q <= end_long;
    stage_desc_q <= packet_desc;
    stage_desc_q.job <= stage_job;
    stage_base_q <= csr_base_q;
    stage_state_q <= sample;
    stage_follow_q <= stage_valid_q & (stage_job == stage_desc_q.job);
  end

  // form the view of the job at the second stage
  assign stage_beat = stage_valid_q & ~stage_command_q;
  assign view_state_hit = stage_follow_q & commit_valid_q & commit_state_write_q;
  assign view_word_hit = stage_follow_q & commit_valid_q & commit_ram_write_q;
  assign view_state = bypass_state(stage_first_q | stage_command_q ? stage_state_q : context_state_q, view_state_hit);
  assign view_word = view_word_hit ? commit_word_q : (stage_first_q ? ram_data : context_word_q);
  assign window_first = stage_first_q ? view_state.window_valid : context_window_first_q;

  // follow every later update of the open packet's job
  assign context_job_match = commit_valid_q & (commit_desc_q.job == packet_desc_q.job);
  assign context_state_next = bypass_state(stage_beat & stage_first_q ? stage_state_q : context_state_q,
                                           context_job_match & commit_state_write_q);
  assign context_word_next = context_job_match & commit_ram_write_q ? commit_word_q :
                             (stage_beat & stage_first_q ? ram_data : context_word_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_state_q <= '0;
      context_word_q <= '0;
      context_window_first_q <= 1'b0;
    end else begin
      context_state_q <= context_state_next;
      context_word_q <= context_word_next;
      if (stage_beat & stage_first_q) begin
        context_window_first_q <= view_state.window_valid;
      end
    end
  end

  // check the packet
  assign bad_format = stage_desc_q.format > FMT_INT32;
  assign bad_op = stage_desc_q.op == 2'd3;
  assign bad_count = stage_desc_q.count == '0 || stage_desc_q.count > COUNT_BITS'(MAX_CONTRIBUTORS);
  assign no_window = ~window_first | ~view_state.window_valid;
  assign chunk_differs = stage_desc_q.chunk != {view_state.chunk_high, view_word.chunk_low};
  assign format_differs = stage_desc_q.format != view_word.format;
  assign op_differs = stage_desc_q.op != view_word.op;
  assign length_differs = stage_desc_q.beats_minus_one != view_word.beats_minus_one;
  assign count_differs = stage_desc_q.count != view_word.count;

  // pick the cause in priority order
  always_comb begin
    if (bad_format) begin
      cause = DROP_FORMAT;
    end else if (bad_op) begin
      cause = DROP_OP;
    end else if (bad_count) begin
      cause = DROP_COUNT_RANGE;
    end else if (no_window) begin
      cause = DROP_NO_WINDOW;
    end else if (stage_short_q) begin
      cause = DROP_SHORT;
    end else if (stage_long_q) begin
      cause = DROP_LONG;
    end else if (view_state.open && chunk_differs) begin
      cause = DROP_CHUNK;
    end else if (view_state.open && format_differs) begin
      cause = DROP_FORMAT_MISMATCH;
    end else if (view_state.open && op_differs) begin
      cause = DROP_OP_MISMATCH;
    end else if (view_state.open && length_differs) begin
      cause = DROP_LENGTH_MISMATCH;
    end else if (view_state.open && count_differs) begin
      cause = DROP_COUNT_MISMATCH;
    end else begin
      cause = 4'd0;
    end
  end

  assign drop = cause != 4'd0;

  // count the contribution
  assign chunk_first = ~view_state.open;
  assign received_next = chunk_first ? COUNT_BITS'(1) : view_state.received + COUNT_BITS'(1);
  assign chunk_last = received_next == stage_desc_q.count;

  // size the packet in rows
  always_comb begin
    case (stage_desc_q.format)
      FMT_BF16: rows_minus_one = {1'b0, stage_desc_q.beats_minus_one, 1'b1};
      FMT_E4M3: rows_minus_one = {stage_desc_q.beats_minus_one, 2'b11};
      FMT_E5M2: rows_minus_one = {stage_desc_q.beats_minus_one, 2'b11};
      default: rows_minus_one = {2'b00, stage_desc_q.beats_minus_one};
    endcase
  end

  // form the commit
  assign verdict = stage_beat & stage_end_q;
  assign window_command = stage_valid_q & stage_command_q & (stage_cmd_q == CSR_WINDOW);
  assign abort_command = stage_valid_q & stage_command_q & (stage_cmd_q == CSR_ABORT);
  assign read_command = stage_valid_q & stage_command_q & (stage_cmd_q == CSR_READ);
  assign commit_load = verdict | window_command | abort_command;

  always_comb begin
    commit_state_next.window_valid = window_command | (~abort_command & view_state.window_valid);
    commit_state_next.open = ~stage_command_q & ~chunk_last;
    commit_state_next.received = stage_command_q ? '0 : received_next;
    commit_state_next.chunk_high = stage_desc_q.chunk[CHUNK_BITS-1:CHUNK_LOW_BITS];
    if (stage_command_q) begin
      commit_word_next = '0;
      commit_word_next.base = stage_base_q;
    end else begin
      commit_word_next.count = stage_desc_q.count;
      commit_word_next.beats_minus_one = stage_desc_q.beats_minus_one;
      commit_word_next.op = stage_desc_q.op;
      commit_word_next.format = stage_desc_q.format;
      commit_word_next.chunk_low = stage_desc_q.chunk[CHUNK_LOW_BITS-1:0];
      commit_word_next.base = view_word.base;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_valid_q <= 1'b0;
    end else begin
      commit_valid_q <= commit_load;
    end
  end

  ralu_clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit_load),
    .scan_en(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_packet_q <= ~stage_command_q;
    commit_drop_q <= ~stage_command_q & drop;
    commit_state_write_q <= stage_command_q | ~drop;
    commit_chunk_write_q <= ~stage_command_q & ~drop;
    commit_ram_write_q <= window_command | (~stage_command_q & ~drop & chunk_first & ~chunk_last);
    commit_state_q <= commit_state_next;
    commit_word_q <= commit_word_next;
    commit_desc_q <= stage_desc_q;
    commit_first_q <= chunk_first;
    commit_last_q <= chunk_last;
    commit_rows_minus_one_q <= rows_minus_one;
  end

  // write the job flops
  // Each job's flops are clocked only by a commit to that job, or in reset, so that the 64 sets of state hold still
  // between their job's packets.
  logic [JOBS-1:0] job_write;
  logic [JOBS-1:0] job_clk;

  for (genvar j = 0; j < JOBS; j++) begin : g_job
    logic                       window_valid_q;
    logic                       open_q;
    logic [COUNT_BITS-1:0]      received_q;
    logic [CHUNK_HIGH_BITS-1:0] chunk_high_q;

    assign job_write[j] = ~reset_n | (commit_valid_q & commit_state_write_q & (commit_desc_q.job == JOB_BITS'(j)));

    ralu_clock_gate u_gate (
      .clk(clk),
      .enable(job_write[j]),
      .scan_en(scan_en),
      .gated_clk(job_clk[j])
    );

    always_ff @(posedge job_clk[j]) begin
      if (!reset_n) begin
        window_valid_q <= 1'b0;
        open_q <= 1'b0;
        received_q <= '0;
        chunk_high_q <= '0;
      end else begin
        window_valid_q <= commit_state_q.window_valid;
        open_q <= commit_state_q.open;
        received_q <= commit_state_q.received;
        if (commit_chunk_write_q) begin
          chunk_high_q <= commit_state_q.chunk_high;
        end
      end
    end

    assign window_valid[j] = window_valid_q;
    assign open[j] = open_q;
    assign received[j] = received_q;
    assign chunk_high[j] = chunk_high_q;
  end

  // hand the verdict to unpack and the commit to the queue
  assign verdict_valid = commit_valid_q & commit_packet_q;
  assign verdict_drop = commit_drop_q;
  assign push_valid = commit_valid_q & commit_packet_q & ~commit_drop_q;
  assign push_desc = commit_desc_q;
  assign push_base = commit_word_q.base;
  assign push_first = commit_first_q;
  assign push_last = commit_last_q;
  assign push_rows_minus_one = commit_rows_minus_one_q;

  // report drops, commits and reads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_valid_q <= 1'b0;
      accept_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      drop_valid_q <= verdict & drop;
      accept_valid_q <= verdict & ~drop;
      read_valid_q <= read_command;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_job_q <= '0;
      drop_cause_q <= '0;
      read_data_q <= '0;
    end else if (verdict) begin
      drop_job_q <= stage_desc_q.job;
      drop_cause_q <= cause;
    end else if (read_command) begin
      read_data_q <= {view_state.window_valid, view_state.open, 7'h0, view_state.received, 5'h0,
                      view_state.chunk_high};
    end
  end

  assign sts_drop_valid = drop_valid_q;
  assign sts_drop_job = drop_job_q;
  assign sts_drop_cause = drop_cause_q;
  assign sts_accept_valid = accept_valid_q;
  assign sts_rd_valid = read_valid_q;
  assign sts_rd_data = read_data_q;

endmodule
