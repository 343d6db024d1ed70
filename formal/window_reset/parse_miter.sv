// Parse miter for the window reset

module parse_miter
  import ralu_pkg::*;
(
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      parse_valid,
  input  logic [DESC_USED_BITS-1:0] parse_desc,
  input  logic                      parse_last,
  input  logic                      csr_valid,
  input  logic [1:0]                csr_cmd,
  input  logic [JOB_BITS-1:0]       csr_job,
  input  logic [ACC_ROW_BITS-1:0]   csr_base,
  input  logic [27:0]               context_read_data
);

  localparam int MUTANT_JOB = 55;

  logic clk;

  // design copy
  logic                      design_parse_take;
  logic                      design_parse_first;
  logic [2:0]                design_parse_format;
  logic                      design_verdict_valid;
  logic                      design_verdict_drop;
  logic                      design_push_valid;
  logic [DESC_USED_BITS-1:0] design_push_desc;
  logic [ACC_ROW_BITS-1:0]   design_push_base;
  logic                      design_push_first;
  logic                      design_push_last;
  logic [ROW_INDEX_BITS-1:0] design_push_rows_minus_one;
  logic                      design_sts_drop_valid;
  logic [JOB_BITS-1:0]       design_sts_drop_job;
  logic [3:0]                design_sts_drop_cause;
  logic                      design_sts_accept_valid;
  logic                      design_sts_rd_valid;
  logic [31:0]               design_sts_rd_data;

  // mutant copy
  logic                      mutant_parse_take;
  logic                      mutant_parse_first;
  logic [2:0]                mutant_parse_format;
  logic                      mutant_verdict_valid;
  logic                      mutant_verdict_drop;
  logic                      mutant_push_valid;
  logic [DESC_USED_BITS-1:0] mutant_push_desc;
  logic [ACC_ROW_BITS-1:0]   mutant_push_base;
  logic                      mutant_push_first;
  logic                      mutant_push_last;
  logic [ROW_INDEX_BITS-1:0] mutant_push_rows_minus_one;
  logic                      mutant_sts_drop_valid;
  logic [JOB_BITS-1:0]       mutant_sts_drop_job;
  logic [3:0]                mutant_sts_drop_cause;
  logic                      mutant_sts_accept_valid;
  logic                      mutant_sts_rd_valid;
  logic [31:0]               mutant_sts_rd_data;

  // reset history at the clk edges
  logic                      reset_last;
  logic                      reset_before;
  logic                      seen_difference;

  formal_clock u_clock (
    .clk(clk)
  );

  // The proof script removes each copy's context RAM and drives the read data from context_read_data, which
  // stands for any RAM contents while the two copies access the RAM alike.
  ralu_slicer_parse u_design (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .parse_valid(parse_valid),
    .parse_desc(parse_desc),
    .parse_last(parse_last),
    .parse_take(design_parse_take),
    .parse_first(design_parse_first),
    .parse_format(design_parse_format),
    .csr_valid(csr_valid),
    .csr_cmd(csr_cmd),
    .csr_job(csr_job),
    .csr_base(csr_base),
    .verdict_valid(design_verdict_valid),
    .verdict_drop(design_verdict_drop),
    .push_valid(design_push_valid),
    .push_desc(design_push_desc),
    .push_base(design_push_base),
    .push_first(design_push_first),
    .push_last(design_push_last),
    .push_rows_minus_one(design_push_rows_minus_one),
    .sts_drop_valid(design_sts_drop_valid),
    .sts_drop_job(design_sts_drop_job),
    .sts_drop_cause(design_sts_drop_cause),
    .sts_accept_valid(design_sts_accept_valid),
    .sts_rd_valid(design_sts_rd_valid),
    .sts_rd_data(design_sts_rd_data)
  );

  ralu_slicer_parse_mutant u_mutant (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .parse_valid(parse_valid),
    .parse_desc(parse_desc),
    .parse_last(parse_last),
    .parse_take(mutant_parse_take),
    .parse_first(mutant_parse_first),
    .parse_format(mutant_parse_format),
    .csr_valid(csr_valid),
    .csr_cmd(csr_cmd),
    .csr_job(csr_job),
    .csr_base(csr_base),
    .verdict_valid(mutant_verdict_valid),
    .verdict_drop(mutant_verdict_drop),
    .push_valid(mutant_push_valid),
    .push_desc(mutant_push_desc),
    .push_base(mutant_push_base),
    .push_first(mutant_push_first),
    .push_last(mutant_push_last),
    .push_rows_minus_one(mutant_push_rows_minus_one),
    .sts_drop_valid(mutant_sts_drop_valid),
    .sts_drop_job(mutant_sts_drop_job),
    .sts_drop_cause(mutant_sts_drop_cause),
    .sts_accept_valid(mutant_sts_accept_valid),
    .sts_rd_valid(mutant_sts_rd_valid),
    .sts_rd_data(mutant_sts_rd_data)
  );

  // record the reset at each edge
  always_ff @(posedge clk) begin
    reset_last <= reset_n;
    reset_before <= reset_last;
  end

  // hold the clock gates' test pin low, as in the functional mode
`ifndef FREE_SCAN
  always_comb begin
    assume (!scan_en);
  end
`endif

  // Keep every low reset to at least two edges. The history starts low, so a reset at the first edge may be one
  // edge long.
`ifndef FREE_RESET
  always_comb begin
    if (!reset_last && reset_before) begin
      assume (!reset_n);
    end
  end
`endif

  // compare the outputs
  always_comb begin
    assert (mutant_parse_take == design_parse_take);
    assert (mutant_parse_first == design_parse_first);
    assert (mutant_parse_format == design_parse_format);
    assert (mutant_verdict_valid == design_verdict_valid);
    assert (mutant_verdict_drop == design_verdict_drop);
    assert (mutant_push_valid == design_push_valid);
    assert (mutant_push_desc == design_push_desc);
    assert (mutant_push_base == design_push_base);
    assert (mutant_push_first == design_push_first);
    assert (mutant_push_last == design_push_last);
    assert (mutant_push_rows_minus_one == design_push_rows_minus_one);
    assert (mutant_sts_drop_valid == design_sts_drop_valid);
    assert (mutant_sts_drop_job == design_sts_drop_job);
    assert (mutant_sts_drop_cause == design_sts_drop_cause);
    assert (mutant_sts_accept_valid == design_sts_accept_valid);
    assert (mutant_sts_rd_valid == design_sts_rd_valid);
    assert (mutant_sts_rd_data == design_sts_rd_data);
  end

  // compare the context RAM pins where the RAM uses them
  always_comb begin
    assert (u_mutant.ram_enable == u_design.ram_enable);
    if (u_design.ram_enable) begin
      assert (u_mutant.port_busy == u_design.port_busy);
      assert (u_mutant.ram_address == u_design.ram_address);
    end
    if (u_design.ram_enable && u_design.port_busy) begin
      assert (u_mutant.commit_word_q == u_design.commit_word_q);
    end
  end

  // The copies hold the same state, but for two registers. Job 55's window flop differs only in the cycle after
  // the first edge of a reset, and the stage's job state only while the stage is empty. These assertions make the
  // proof inductive.
`ifdef INDUCTION
  always_comb begin
    if (!reset_last) begin
      assert (!u_design.commit_valid_q);
    end
    if (u_mutant.window_valid_q[MUTANT_JOB] != u_design.window_valid_q[MUTANT_JOB]) begin
      assert (!reset_last && reset_before);
    end
    if (u_design.stage_valid_q) begin
      assert (u_mutant.stage_state_q == u_design.stage_state_q);
    end
  end

  // compare the rest of the state
  always_comb begin
    for (int job = 0; job < JOBS; job++) begin
      if (job != MUTANT_JOB) begin
        assert (u_mutant.window_valid_q[job] == u_design.window_valid_q[job]);
      end
      assert (u_mutant.open_q[job] == u_design.open_q[job]);
      assert (u_mutant.received_q[job] == u_design.received_q[job]);
      assert (u_mutant.chunk_high_q[job] == u_design.chunk_high_q[job]);
    end
    assert (u_mutant.csr_valid_q == u_design.csr_valid_q);
    assert (u_mutant.csr_cmd_q == u_design.csr_cmd_q);
    assert (u_mutant.csr_job_q == u_design.csr_job_q);
    assert (u_mutant.csr_base_q == u_design.csr_base_q);
    assert (u_mutant.in_packet_q == u_design.in_packet_q);
    assert (u_mutant.draining_q == u_design.draining_q);
    assert (u_mutant.beat_index_q == u_design.beat_index_q);
    assert (u_mutant.packet_desc_q == u_design.packet_desc_q);
    assert (u_mutant.stage_valid_q == u_design.stage_valid_q);
    assert (u_mutant.stage_command_q == u_design.stage_command_q);
    assert (u_mutant.stage_cmd_q == u_design.stage_cmd_q);
    assert (u_mutant.stage_first_q == u_design.stage_first_q);
    assert (u_mutant.stage_end_q == u_design.stage_end_q);
    assert (u_mutant.stage_short_q == u_design.stage_short_q);
    assert (u_mutant.stage_long_q == u_design.stage_long_q);
    assert (u_mutant.stage_desc_q == u_design.stage_desc_q);
    assert (u_mutant.stage_base_q == u_design.stage_base_q);
    assert (u_mutant.stage_follow_q == u_design.stage_follow_q);
    assert (u_mutant.context_state_q == u_design.context_state_q);
    assert (u_mutant.context_word_q == u_design.context_word_q);
    assert (u_mutant.context_window_first_q == u_design.context_window_first_q);
    assert (u_mutant.commit_valid_q == u_design.commit_valid_q);
    assert (u_mutant.commit_packet_q == u_design.commit_packet_q);
    assert (u_mutant.commit_drop_q == u_design.commit_drop_q);
    assert (u_mutant.commit_state_write_q == u_design.commit_state_write_q);
    assert (u_mutant.commit_chunk_write_q == u_design.commit_chunk_write_q);
    assert (u_mutant.commit_ram_write_q == u_design.commit_ram_write_q);
    assert (u_mutant.commit_state_q == u_design.commit_state_q);
    assert (u_mutant.commit_word_q == u_design.commit_word_q);
    assert (u_mutant.commit_desc_q == u_design.commit_desc_q);
    assert (u_mutant.commit_first_q == u_design.commit_first_q);
    assert (u_mutant.commit_last_q == u_design.commit_last_q);
    assert (u_mutant.commit_rows_minus_one_q == u_design.commit_rows_minus_one_q);
    assert (u_mutant.drop_valid_q == u_design.drop_valid_q);
    assert (u_mutant.drop_job_q == u_design.drop_job_q);
    assert (u_mutant.drop_cause_q == u_design.drop_cause_q);
    assert (u_mutant.accept_valid_q == u_design.accept_valid_q);
    assert (u_mutant.read_valid_q == u_design.read_valid_q);
    assert (u_mutant.read_data_q == u_design.read_data_q);
  end
`endif

  // note the mutant's own effect
  always_ff @(posedge clk) begin
    if (u_mutant.window_valid_q[MUTANT_JOB] != u_design.window_valid_q[MUTANT_JOB]) begin
      seen_difference <= 1'b1;
    end
  end

  // reach that effect, and a later verdict on the same job
  always_comb begin
    cover (u_mutant.window_valid_q[MUTANT_JOB] != u_design.window_valid_q[MUTANT_JOB]);
    cover (seen_difference && design_verdict_valid && design_push_desc[JOB_BITS-1:0] == JOB_BITS'(MUTANT_JOB));
  end

endmodule
