// ARETE-RALU top-level testbench

`timescale 1ns/1ps

module ralu_tb;

  import ralu_pkg::*;

  // case buffers
  localparam int COMMAND_WORDS = 8192;
  localparam int COMMAND_BITS = 1152;
  localparam int EXPECTED_WORDS = 8192;
  localparam int EXPECTED_BITS = 1096;
  localparam int EXPECTED_PACKETS = 4096;
  localparam int BEAT_WORD_BITS = 1089;
  localparam int QUARTERS = 4;
  localparam int QUARTER_BITS = BEAT_BITS / QUARTERS;

  // command kinds
  localparam int KIND_END = 0;
  localparam int KIND_BEAT = 1;
  localparam int KIND_APB_WRITE = 2;
  localparam int KIND_APB_READ = 3;
  localparam int KIND_IDLE = 4;
  localparam int KIND_WAIT_EGRESS = 5;
  localparam int KIND_CORE_RESET = 6;
  localparam int KIND_APB_RESET = 7;
  localparam int KIND_MARK = 8;
  localparam int KIND_MEASURE_START = 9;
  localparam int KIND_MEASURE_STOP = 10;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_DROP_STATUS = 12'h008;
  localparam logic [11:0] REG_DROP_COUNT = 12'h00c;
  localparam logic [11:0] REG_PACKET_COUNT = 12'h010;
  localparam logic [11:0] REG_ROW_COUNT = 12'h014;
  localparam logic [11:0] REG_EGRESS_COUNT = 12'h018;
  localparam logic [11:0] REG_ABORT = 12'h020;
  localparam logic [11:0] REG_JOB_WINDOW = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5241_4c55;
  localparam logic [31:0] CONFIG_VALUE = {8'd1, 8'(LANE_PARTITIONS), 8'(RESULT_ROWS), 8'(ALU_LANES)};

  // minimum reset lengths
  localparam int CORE_RESET_CLK_CYCLES = 8;
  localparam int CORE_RESET_APB_CYCLES = 4;
  localparam int APB_RESET_APB_CYCLES = 4;
  localparam int APB_RESET_CLK_CYCLES = 4;
  localparam int RESET_SETTLE_CYCLES = 16;

  // limits of the bench
  localparam int APB_WAIT_LIMIT = 64;
  localparam int DURING_RESET_WAITS = 2;
  localparam int EGRESS_HOLD_EDGES = 3;
  localparam int STALL_LIMIT = 5000;
  localparam int DRAIN_QUIET_CYCLES = 2000;
  localparam int DETAILED_ERRORS = 40;
  localparam real APB_HIGH_NS = 2.500;
  localparam real APB_LOW_NS = 2.502;
  localparam real APB_PHASE_NS = 1.237;

  // packet states
  localparam int PENDING = 0;
  localparam int MATCHED = 1;
  localparam int DROPPED = 2;
  localparam int FAILED = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  real period_ns = 0.952;
  real clk_high_ns = 0.476;
  real clk_low_ns = 0.476;
  logic core_sample = 1'b0;
  logic apb_sample = 1'b0;
  realtime last_clk_rise = 0.0;

  // ports
  logic ig_valid = 1'b0;
  logic ig_ready;
  logic [BEAT_BITS-1:0] ig_data = '0;
  logic [DESC_BITS-1:0] ig_desc = '0;
  logic ig_last = 1'b0;
  logic eg_valid;
  logic eg_ready = 1'b1;
  logic [BEAT_BITS-1:0] eg_data;
  logic [DESC_BITS-1:0] eg_desc;
  logic eg_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  ralu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .ig_valid(ig_valid),
    .ig_ready(ig_ready),
    .ig_data(ig_data),
    .ig_desc(ig_desc),
    .ig_last(ig_last),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_desc(eg_desc),
    .eg_last(eg_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  string case_name = "";
  string case_dir = "tests/cases";
  int errors = 0;
  longint core_cycle = 0;
  longint watchdog_cycles = 50000;
  logic finished = 1'b0;

  // case contents
  logic [COMMAND_BITS-1:0] commands [0:COMMAND_WORDS-1];
  logic [EXPECTED_BITS-1:0] expected_beats [0:EXPECTED_WORDS-1];
  int expected_beat_count = 0;
  int packet_first [0:EXPECTED_PACKETS-1];
  int packet_beats [0:EXPECTED_PACKETS-1];
  int packet_next [0:EXPECTED_PACKETS-1];
  logic [5:0] packet_job [0:EXPECTED_PACKETS-1];
  logic packet_optional [0:EXPECTED_PACKETS-1];
  int packet_state [0:EXPECTED_PACKETS-1];
  int packet_count = 0;
  int job_head [0:JOBS-1];
  int job_tail [0:JOBS-1];
  int pending_required = 0;
  int packets_matched = 0;
  int packets_optional_dropped = 0;

  // egress capture
  logic [BEAT_WORD_BITS-1:0] received [0:MAX_BEATS-1];
  int received_count = 0;
  realtime received_start = 0.0;
  longint egress_beats_total = 0;
  longint egress_required_beats = 0;
  longint egress_packets_total = 0;
  longint ingress_beats_total = 0;
  longint last_progress_cycle = 0;
  logic waiting_on_dut = 1'b0;
  logic mark_request = 1'b0;
  logic held_valid = 1'b0;
  logic [BEAT_WORD_BITS-1:0] held_beat = '0;

  // ingress tracking and measurement
  logic ingress_first = 1'b1;
  logic [2:0] ingress_format = 3'd0;
  logic [2:0] previous_format = 3'd0;
  logic previous_format_valid = 1'b0;
  logic measuring = 1'b0;
  longint measure_cycles = 0;
  longint measure_elements = 0;
  longint measure_rows = 0;
  longint measure_beats = 0;
  longint measure_format_changes = 0;
  longint measure_first_beat_cycle = -1;
  longint measure_last_beat_cycle = -1;
  longint ingress_stalled_in_hold = 0;

  // reset bookkeeping
  logic core_judged = 1'b0;
  int edges_since_core_reset_fall = EGRESS_HOLD_EDGES;
  logic apb_judged = 1'b0;
  int core_reset_clk_edges = 0;
  int core_reset_apb_edges = 0;
  int apb_reset_clk_edges = 0;
  int apb_reset_apb_edges = 0;
  logic apb_abort = 1'b0;
  logic backpressure = 1'b0;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // print progress until the verdict is out
  function automatic void say(string message);
    if (!finished) begin
      $display("%s", message);
    end
  endfunction

  // report an error
  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    if (errors <= DETAILED_ERRORS) begin
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, core_cycle, message);
    end else if (errors == DETAILED_ERRORS + 1) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic string direction(logic write);
    return write ? "write" : "read";
  endfunction

  // end the run with a verdict
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    $display("SUMMARY ingress beats %0d, egress beats %0d, egress packets %0d, matched %0d, optional not seen %0d",
             ingress_beats_total, egress_beats_total, egress_packets_total, packets_matched,
             packets_optional_dropped);
    $display("errors %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // draw pseudo-random words
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] beat;
    for (int word = 0; word < BEAT_BITS / 32; word++) begin
      beat[32*word +: 32] = next_random();
    end
    return beat;
  endfunction

  function automatic logic [DESC_BITS-1:0] make_desc(int job, int format, int op, int beats, int chunk, int count);
    desc_t desc;
    desc = '0;
    desc.job = 6'(job);
    desc.format = 3'(format);
    desc.op = 2'(op);
    desc.beats_minus_one = 3'(beats - 1);
    desc.chunk = 16'(chunk);
    desc.count = 7'(count);
    return desc;
  endfunction

  // clocks
  initial begin : core_clock
    int period_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      say($sformatf("PHASE clock: clk period %0.3f ns from the command line", period_ns));
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns / 2.0);
      core_sample = 1'b1;
      #(clk_low_ns - clk_low_ns / 2.0);
      core_sample = 1'b0;
      clk = 1'b1;
      last_clk_rise = $realtime;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The APB clock starts out of phase and runs 2 ps slow, so its edges slide across the core clock's.
  initial begin : apb_clock
    #(APB_PHASE_NS);
    forever begin
      apb_sample = 1'b0;
      apb_clk = 1'b1;
      #(APB_HIGH_NS);
      apb_clk = 1'b0;
      #(APB_LOW_NS / 2.0);
      apb_sample = 1'b1;
      #(APB_LOW_NS / 2.0);
    end
  end

  // Inputs change at falling edges and outputs are sampled a quarter period before each rising edge, so that
  // no check depends on the order of processes at a clock edge.
  always @(posedge clk) begin
    core_cycle++;
  end

  // watchdog
  always @(posedge clk) begin
    if (!finished) begin
      if (core_cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d core cycles", watchdog_cycles));
        finish_run();
      end
      if (waiting_on_dut && core_cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("watchdog: no ingress, egress or APB progress for %0d cycles", STALL_LIMIT));
        finish_run();
      end
    end
  end

  // The egress payload may keep its last beat for three edges after rst_n falls, while eg_valid is forced low.
  always @(negedge rst_n) begin
    edges_since_core_reset_fall = 0;
  end

  always @(posedge clk) begin
    if (edges_since_core_reset_fall < EGRESS_HOLD_EDGES) begin
      edges_since_core_reset_fall++;
    end
  end

  // count reset edges and judge outputs only once each reset has acted
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_clk_edges++;
      if (core_reset_clk_edges >= CORE_RESET_CLK_CYCLES) begin
        core_judged = 1'b1;
      end
    end
    if (!apb_rst_n) begin
      apb_reset_clk_edges++;
    end
  end

  always @(posedge apb_clk) begin
    if (!rst_n) begin
      core_reset_apb_edges++;
    end
    if (!apb_rst_n) begin
      apb_reset_apb_edges++;
      if (apb_reset_apb_edges >= APB_RESET_APB_CYCLES) begin
        apb_judged = 1'b1;
      end
    end
  end

  // check reset gating at the port as soon as the reset falls
  always @(negedge rst_n) begin
    #0.001;
    if (ig_ready !== 1'b0) begin
      fail($sformatf("ig_ready is %b right after rst_n fell", ig_ready));
    end
    if (eg_valid !== 1'b0) begin
      fail($sformatf("eg_valid is %b right after rst_n fell", eg_valid));
    end
  end

  // monitor the core clock domain
  always @(posedge core_sample) begin : core_monitor
    logic [BEAT_WORD_BITS-1:0] beat;
    int rows;

    // apply a mark from the stimulus
    if (mark_request) begin
      apply_mark();
      mark_request = 1'b0;
    end

    // check reset gating
    if (!rst_n) begin
      if (ig_ready !== 1'b0) begin
        fail($sformatf("ig_ready is %b while rst_n is low", ig_ready));
      end
      if (eg_valid !== 1'b0) begin
        fail($sformatf("eg_valid is %b while rst_n is low", eg_valid));
      end
      if (received_count != 0) begin
        say($sformatf("NOTE %0.3f ns: core reset cut an egress packet after %0d beats", $realtime, received_count));
      end
      received_count = 0;
      ingress_first = 1'b1;
      held_valid = 1'b0;
    end

    // check for unknown outputs
    if (core_judged) begin
      if ($isunknown(ig_ready)) begin
        fail("ig_ready is unknown");
      end
      if ($isunknown(eg_valid)) begin
        fail("eg_valid is unknown");
      end
      if ($isunknown(eg_data) || $isunknown(eg_desc) || $isunknown(eg_last)) begin
        fail("eg_data, eg_desc or eg_last is unknown");
      end
      if ($isunknown(scan_out)) begin
        fail("scan_out is unknown");
      end
      if (eg_valid === 1'b0 && edges_since_core_reset_fall >= EGRESS_HOLD_EDGES && (eg_data !== '0 || eg_desc !== '0 || eg_last !== 1'b0)) begin
        fail($sformatf("eg_data, eg_desc or eg_last is not zero while eg_valid is low (desc %h, last %b)",
                       eg_desc, eg_last));
      end
    end

    // check that a stalled egress beat holds
    if (held_valid && rst_n) begin
      if (eg_valid !== 1'b1) begin
        fail("eg_valid fell before the beat was taken");
      end else if ({eg_last, eg_desc, eg_data} !== held_beat) begin
        fail($sformatf("egress beat changed while eg_ready was low (desc %h, held %h)",
                       eg_desc, held_beat[1087:1024]));
      end
    end
    held_valid = rst_n && eg_valid === 1'b1 && eg_ready !== 1'b1;
    held_beat = {eg_last, eg_desc, eg_data};

    // take an ingress beat
    if (rst_n && ig_valid === 1'b1 && ig_ready === 1'b1) begin
      ingress_beats_total++;
      last_progress_cycle = core_cycle;
      if (ingress_first) begin
        ingress_format = ig_desc[DESC_FORMAT_LSB +: 3];
        if (measuring) begin
          if (previous_format_valid && previous_format != ingress_format) begin
            measure_format_changes++;
          end
        end
        previous_format = ingress_format;
        previous_format_valid = 1'b1;
      end
      ingress_first = ig_last;
      rows = rows_per_beat(ingress_format);
      if (measuring) begin
        measure_beats++;
        measure_rows += rows;
        measure_elements += rows * ROW_ELEMENTS;
        if (measure_first_beat_cycle < 0) begin
          measure_first_beat_cycle = core_cycle;
        end
        measure_last_beat_cycle = core_cycle;
      end
    end
    if (measuring) begin
      measure_cycles++;
    end
    if (backpressure && eg_ready === 1'b0 && ig_valid === 1'b1 && ig_ready === 1'b0) begin
      ingress_stalled_in_hold++;
    end

    // take an egress beat
    if (rst_n && eg_valid === 1'b1 && eg_ready === 1'b1) begin
      beat = {eg_last, eg_desc, eg_data};
      egress_beats_total++;
      last_progress_cycle = core_cycle;
      if (received_count == 0) begin
        received_start = $realtime;
      end
      if (received_count < MAX_BEATS) begin
        received[received_count] = beat;
      end
      received_count++;
      if (eg_last === 1'b1) begin
        egress_packets_total++;
        match_packet();
        received_count = 0;
      end else if (received_count > MAX_BEATS) begin
        fail($sformatf("egress packet of job %0d runs past %0d beats without eg_last", received[0][5 + 1024:1024],
                       MAX_BEATS));
        received_count = 0;
      end
    end
  end

  // monitor the APB clock domain
  always @(posedge apb_sample) begin : apb_monitor
    if (apb_judged) begin
      if ($isunknown(apb_pready)) begin
        fail("apb_pready is unknown");
      end
      if ($isunknown(apb_pslverr)) begin
        fail("apb_pslverr is unknown");
      end
      if ($isunknown(apb_prdata)) begin
        fail("apb_prdata is unknown");
      end
    end
    if (!apb_rst_n && apb_psel && apb_penable && apb_pready === 1'b1) begin
      fail("apb_pready completed a transfer while apb_rst_n is low");
    end
  end

  // drive egress backpressure patterns
  always @(negedge clk) begin : backpressure_driver
    longint phase;
    logic [31:0] draw;
    if (backpressure) begin
      phase = core_cycle % 2560;
      draw = next_random();
      if (phase < 512) begin
        eg_ready = draw[0];
      end else if (phase < 1280) begin
        eg_ready = 1'b0;
      end else if (phase < 1536) begin
        eg_ready = draw[1:0] == 2'b00;
      end else if (phase < 1792) begin
        eg_ready = phase[0];
      end else if (phase < 2048) begin
        eg_ready = draw[3:0] != 4'b0000;
      end else begin
        eg_ready = 1'b1;
      end
    end
  end

  // expected packets
  function automatic void add_packet(int first, int beats, logic optional);
    int job;
    if (packet_count >= EXPECTED_PACKETS) begin
      fail("expected packet table is full");
      return;
    end
    job = expected_beats[first][1029:1024];
    packet_first[packet_count] = first;
    packet_beats[packet_count] = beats;
    packet_next[packet_count] = -1;
    packet_job[packet_count] = 6'(job);
    packet_optional[packet_count] = optional;
    packet_state[packet_count] = PENDING;
    if (job_head[job] < 0) begin
      job_head[job] = packet_count;
    end else begin
      packet_next[job_tail[job]] = packet_count;
    end
    job_tail[job] = packet_count;
    if (!optional) begin
      pending_required++;
    end
    packet_count++;
  endfunction

  function automatic void add_expected_beat(logic optional, logic last, logic [DESC_BITS-1:0] desc,
                                            logic [BEAT_BITS-1:0] data);
    if (expected_beat_count >= EXPECTED_WORDS) begin
      fail("expected beat table is full");
      return;
    end
    expected_beats[expected_beat_count] = {6'd0, optional, last, desc, data};
    expected_beat_count++;
  endfunction

  // compare a received packet with an expected one
  function automatic string packet_difference(int packet);
    logic [BEAT_WORD_BITS-1:0] expected;
    logic [BEAT_WORD_BITS-1:0] got;
    int differing;
    if (packet_beats[packet] != received_count) begin
      return $sformatf("%0d beats received, %0d expected", received_count, packet_beats[packet]);
    end
    for (int index = 0; index < received_count; index++) begin
      expected = expected_beats[packet_first[packet] + index][BEAT_WORD_BITS-1:0];
      got = received[index];
      if (expected[1088] !== got[1088]) begin
        return $sformatf("beat %0d: eg_last %b, expected %b", index, got[1088], expected[1088]);
      end
      if (expected[1087:1024] !== got[1087:1024]) begin
        return $sformatf("beat %0d: eg_desc %h, expected %h", index, got[1087:1024], expected[1087:1024]);
      end
      if (expected[1023:0] !== got[1023:0]) begin
        differing = 0;
        for (int word = 0; word < 32; word++) begin
          if (expected[32*word +: 32] !== got[32*word +: 32]) begin
            differing++;
          end
        end
        for (int word = 0; word < 32; word++) begin
          if (expected[32*word +: 32] !== got[32*word +: 32]) begin
            return $sformatf("beat %0d: eg_data word %0d is %h, expected %h (%0d of 32 words differ)", index, word,
                             got[32*word +: 32], expected[32*word +: 32], differing);
          end
        end
      end
    end
    return "";
  endfunction

  function automatic void advance_head(int job);
    while (job_head[job] >= 0 && packet_state[job_head[job]] != PENDING) begin
      job_head[job] = packet_next[job_head[job]];
    end
  endfunction

  // Look up each quarter beat that differs from the packet's own expected beat in every expected packet. A quarter
  // holds one FP8 row or a part of a wider row, always in the same place, so quarters of two result packets in
  // one egress packet show that the results interleaved.
  function automatic void check_row_sources(int own);
    logic [QUARTER_BITS-1:0] value;
    int source;
    int first_source;
    int second_source;
    int second_beat;
    int second_quarter;
    first_source = -1;
    second_source = -1;
    second_beat = 0;
    second_quarter = 0;
    for (int index = 0; index < received_count && index < MAX_BEATS; index++) begin
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        value = received[index][quarter*QUARTER_BITS +: QUARTER_BITS];
        source = -1;
        if (own >= 0 && index < packet_beats[own]
            && expected_beats[packet_first[own] + index][quarter*QUARTER_BITS +: QUARTER_BITS] === value) begin
          source = own;
        end
        for (int packet = 0; packet < packet_count && source < 0; packet++) begin
          for (int beat = 0; beat < packet_beats[packet]; beat++) begin
            if (expected_beats[packet_first[packet] + beat][quarter*QUARTER_BITS +: QUARTER_BITS] === value) begin
              source = packet;
              break;
            end
          end
        end
        if (source >= 0 && first_source < 0) begin
          first_source = source;
        end else if (source >= 0 && source != first_source && second_source < 0) begin
          second_source = source;
          second_beat = index;
          second_quarter = quarter;
        end
      end
    end
    rows_from_one_packet: assert (second_source < 0)
      else fail({$sformatf("egress packet of job %0d started %0.3f ns holds rows of two result packets: ",
                           received[0][1029:1024], received_start),
                 $sformatf("expected packet %0d (job %0d), and from beat %0d quarter %0d expected packet %0d (job %0d)",
                           first_source, packet_job[first_source], second_beat, second_quarter, second_source,
                           packet_job[second_source])});
  endfunction

  // match a received packet to the first pending expected packet of its job
  function automatic void match_packet();
    int job;
    int found;
    int first_required;
    int first_pending;
    job = received[0][1029:1024];
    found = -1;
    first_required = -1;
    first_pending = -1;
    for (int packet = job_head[job]; packet >= 0; packet = packet_next[packet]) begin
      if (packet_state[packet] == PENDING) begin
        if (first_pending < 0) begin
          first_pending = packet;
        end
        if (first_required < 0 && !packet_optional[packet]) begin
          first_required = packet;
        end
        if (packet_difference(packet) == "") begin
          found = packet;
          break;
        end
      end
    end
    check_row_sources(found >= 0 ? found : first_required >= 0 ? first_required : first_pending);
    if (found >= 0) begin
      for (int packet = job_head[job]; packet != found; packet = packet_next[packet]) begin
        if (packet_state[packet] == PENDING) begin
          if (packet_optional[packet]) begin
            packet_state[packet] = DROPPED;
            packets_optional_dropped++;
          end else begin
            packet_state[packet] = FAILED;
            pending_required--;
            fail($sformatf("job %0d: expected packet %0d (chunk %0d) is missing, a later one arrived first", job,
                           packet, expected_beats[packet_first[packet]][1024 + DESC_CHUNK_LSB +: 16]));
          end
        end
      end
      packet_state[found] = MATCHED;
      packets_matched++;
      if (!packet_optional[found]) begin
        pending_required--;
        egress_required_beats += received_count;
      end
    end else if (first_pending < 0) begin
      egress_required_beats += received_count;
      fail($sformatf("unexpected egress packet of job %0d, %0d beats, desc %h, started %0.3f ns", job,
                     received_count, received[0][1087:1024], received_start));
    end else begin
      first_pending = first_required >= 0 ? first_required : first_pending;
      egress_required_beats += received_count;
      fail($sformatf("job %0d: egress packet started %0.3f ns differs from expected packet %0d: %s", job,
                     received_start, first_pending, packet_difference(first_pending)));
      if (first_required >= 0) begin
        packet_state[first_required] = FAILED;
        pending_required--;
      end
    end
    advance_head(job);
  endfunction

  // Drop optional packets that did not arrive before a mark. Expected packets are in commit order, and every
  // required packet before a mark has arrived, so the first pending required packet bounds the earlier ones.
  function automatic void apply_mark();
    int boundary;
    boundary = packet_count;
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_state[packet] == PENDING && !packet_optional[packet]) begin
        boundary = packet;
        break;
      end
    end
    for (int packet = 0; packet < boundary; packet++) begin
      if (packet_state[packet] == PENDING && packet_optional[packet]) begin
        packet_state[packet] = DROPPED;
        packets_optional_dropped++;
      end
    end
    for (int job = 0; job < JOBS; job++) begin
      advance_head(job);
    end
  endfunction

  function automatic logic readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // load the case files
  task automatic load_case();
    string path;
    int first;
    logic optional;
    logic [EXPECTED_BITS-1:0] sentinel;
    for (int index = 0; index < COMMAND_WORDS; index++) begin
      commands[index] = {8'hff, 1144'd0};
    end
    sentinel = '0;
    sentinel[EXPECTED_BITS-1 -: 6] = 6'h3f;
    for (int index = 0; index < EXPECTED_WORDS; index++) begin
      expected_beats[index] = sentinel;
    end
    for (int job = 0; job < JOBS; job++) begin
      job_head[job] = -1;
      job_tail[job] = -1;
    end

    path = {case_dir, "/", case_name, ".in.hex"};
    if (readable(path)) begin
      $readmemh(path, commands);
    end
    if (commands[0][COMMAND_BITS-1 -: 8] == 8'hff) begin
      fail($sformatf("cannot read stimulus %s", path));
      finish_run();
      return;
    end
    if (commands[COMMAND_WORDS-1][COMMAND_BITS-1 -: 8] != 8'hff) begin
      fail($sformatf("stimulus %s holds more than %0d commands", path, COMMAND_WORDS - 1));
      finish_run();
      return;
    end

    path = {case_dir, "/", case_name, ".out.hex"};
    if (!readable(path)) begin
      fail($sformatf("cannot read expected egress %s", path));
      finish_run();
      return;
    end
    $readmemh(path, expected_beats);
    expected_beat_count = 0;
    while (expected_beat_count < EXPECTED_WORDS
           && expected_beats[expected_beat_count][EXPECTED_BITS-1 -: 6] == 6'd0) begin
      expected_beat_count++;
    end
    if (expected_beat_count >= EXPECTED_WORDS) begin
      fail($sformatf("expected egress %s holds more than %0d beats", path, EXPECTED_WORDS - 1));
      finish_run();
      return;
    end

    // group beats into packets
    first = 0;
    optional = 1'b0;
    for (int index = 0; index < expected_beat_count; index++) begin
      optional = optional | expected_beats[index][1089];
      if (expected_beats[index][1088]) begin
        add_packet(first, index - first + 1, optional);
        first = index + 1;
        optional = 1'b0;
      end
    end
    if (first != expected_beat_count) begin
      fail($sformatf("expected egress %s ends inside a packet", path));
    end
    say($sformatf("PHASE load: %s, %0d expected beats in %0d packets (%0d required)", case_name, expected_beat_count,
             packet_count, pending_required));
  endtask

  // wait for falling clock edges, where the bench drives its inputs
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // offer one ingress beat and wait until it is taken; a core reset abandons it
  task automatic send_beat(int idle, logic last, logic [DESC_BITS-1:0] desc, logic [BEAT_BITS-1:0] data,
                           output logic taken);
    taken = 1'b0;
    if (idle > 0) begin
      ig_valid = 1'b0;
      core_cycles(idle);
    end
    ig_valid = 1'b1;
    ig_desc = desc;
    ig_data = data;
    ig_last = last;
    waiting_on_dut = 1'b1;
    forever begin
      @(posedge core_sample);
      if (!rst_n) begin
        break;
      end
      if (ig_ready === 1'b1) begin
        taken = 1'b1;
        break;
      end
    end
    waiting_on_dut = 1'b0;
    @(negedge clk);
    ig_valid = 1'b0;
  endtask

  // one APB transfer; start_now drives the setup phase at once instead of at the next falling edge
  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] write_data, logic start_now,
                              output logic [31:0] read_data, output logic slave_error, output int waits,
                              output logic completed);
    completed = 1'b0;
    read_data = '0;
    slave_error = 1'b0;
    waits = 0;
    if (!start_now) begin
      @(negedge apb_clk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge apb_clk);
    @(negedge apb_clk);
    if (apb_abort) begin
      apb_psel = 1'b0;
      return;
    end
    apb_penable = 1'b1;
    waiting_on_dut = 1'b1;
    forever begin
      @(posedge apb_sample);
      if (apb_abort) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        read_data = apb_prdata;
        slave_error = apb_pslverr;
        last_progress_cycle = core_cycle;
        break;
      end
      waits++;
      if (waits >= APB_WAIT_LIMIT) begin
        break;
      end
    end
    waiting_on_dut = 1'b0;
    if (!apb_abort) begin
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // APB access whose outcome must be exact
  task automatic apb_check(logic write, logic [11:0] address, logic [31:0] data, logic expect_error,
                           string context_text);
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    logic completed;
    apb_transfer(write, address, data, 1'b0, read_data, slave_error, waits, completed);
    if (!completed) begin
      fail($sformatf("%s: APB %s of %h did not complete within %0d wait states", context_text,
                     direction(write), address, APB_WAIT_LIMIT));
    end else if (slave_error !== expect_error) begin
      fail($sformatf("%s: APB %s of %h gave pslverr %b, expected %b", context_text, direction(write),
                     address, slave_error, expect_error));
    end else if (!write && read_data !== data) begin
      fail($sformatf("%s: APB read of %h gave %h, expected %h", context_text, address, read_data, data));
    end
    @(negedge clk);
  endtask

  // replay the stimulus
  task automatic replay();
    logic [COMMAND_BITS-1:0] command;
    int kind;
    int count;
    logic taken;
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    logic completed;
    int index;
    int resets;
    int marks;
    resets = 0;
    marks = 0;
    say($sformatf("PHASE replay: %s", case_name));
    for (index = 0; index < COMMAND_WORDS; index++) begin
      command = commands[index];
      kind = command[1151:1144];
      count = command[1143:1128];
      case (kind)
        KIND_END: begin
          break;
        end
        KIND_BEAT: begin
          send_beat(count, command[1088], command[1087:1024], command[1023:0], taken);
        end
        KIND_APB_WRITE, KIND_APB_READ: begin
          apb_transfer(kind == KIND_APB_WRITE, command[43:32], command[31:0], 1'b0, read_data, slave_error, waits,
                       completed);
          if (!completed) begin
            fail($sformatf("command %0d: APB access to %h did not complete", index, command[43:32]));
          end else if (kind == KIND_APB_READ && (read_data !== command[31:0] || slave_error !== command[44])) begin
            fail($sformatf("command %0d: APB read of %h gave %h pslverr %b, expected %h pslverr %b", index,
                           command[43:32], read_data, slave_error, command[31:0], command[44]));
          end
          @(negedge clk);
        end
        KIND_IDLE: begin
          core_cycles(count);
        end
        KIND_WAIT_EGRESS: begin
          waiting_on_dut = 1'b1;
          while (egress_required_beats < count) begin
            @(negedge clk);
          end
          waiting_on_dut = 1'b0;
        end
        KIND_CORE_RESET: begin
          resets++;
          say($sformatf("PHASE replay: core reset %0d at command %0d, %0d cycles", resets, index, count));
          pulse_core_reset(count);
          core_cycles(RESET_SETTLE_CYCLES);
        end
        KIND_APB_RESET: begin
          resets++;
          say($sformatf("PHASE replay: APB reset %0d at command %0d, %0d APB cycles", resets, index, count));
          pulse_apb_reset(count);
          core_cycles(RESET_SETTLE_CYCLES);
        end
        KIND_MARK: begin
          marks++;
          mark_request = 1'b1;
          core_cycles(1);
        end
        KIND_MEASURE_START: begin
          say($sformatf("PHASE replay: measurement starts at command %0d", index));
          measuring = 1'b1;
        end
        KIND_MEASURE_STOP: begin
          measuring = 1'b0;
          say($sformatf("PHASE replay: measurement stops at command %0d, %0d cycles", index, measure_cycles));
        end
        default: begin
          fail($sformatf("command %0d has unknown kind %0d", index, kind));
          break;
        end
      endcase
    end
    say($sformatf("PHASE replay: %0d commands, %0d resets, %0d marks, done at cycle %0d", index, resets, marks,
             core_cycle));
  endtask

  // core reset for a number of core cycles, asserted and released a quarter cycle after a rising edge
  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic pulse_apb_reset(int cycles);
    @(posedge apb_clk);
    #(APB_HIGH_NS / 2.0);
    apb_abort = 1'b1;
    apb_rst_n = 1'b0;
    repeat (cycles) @(posedge apb_clk);
    #(APB_HIGH_NS / 2.0);
    apb_rst_n = 1'b1;
    apb_abort = 1'b0;
    @(negedge clk);
  endtask

  // wait for every required packet, then for stragglers
  task automatic drain(string context_text);
    say($sformatf("PHASE drain: %s, %0d required packets outstanding", context_text, pending_required));
    while (pending_required > 0 && core_cycle - last_progress_cycle < DRAIN_QUIET_CYCLES) begin
      @(negedge clk);
    end
    core_cycles(200);
    if (pending_required > 0) begin
      for (int packet = 0; packet < packet_count; packet++) begin
        if (packet_state[packet] == PENDING && !packet_optional[packet]) begin
          fail($sformatf("%s: expected packet %0d of job %0d (desc %h) never arrived", context_text, packet,
                         packet_job[packet], expected_beats[packet_first[packet]][1087:1024]));
          packet_state[packet] = FAILED;
        end
      end
      pending_required = 0;
    end
    mark_request = 1'b1;
    core_cycles(1);
  endtask

  // figures
  task automatic report_figures();
    real value;
    longint whole;
    if (test_name == "workload" || test_name == "same_row" || test_name == "format_change") begin
      if (measure_cycles == 0 || measure_beats < 2) begin
        fail("measurement window is empty");
        return;
      end
      say($sformatf("MEASURE %0d cycles, %0d beats, %0d rows, %0d elements, %0d format changes", measure_cycles,
               measure_beats, measure_rows, measure_elements, measure_format_changes));
    end
    if (test_name == "workload") begin
      value = real'(measure_elements) / real'(measure_cycles);
      say($sformatf("FIGURE sustained_elements_per_cycle %0.3f", value));
      if (value < ROW_ELEMENTS * 7.0 / 8.0) begin
        fail($sformatf("sustained rate %0.3f elements per cycle is below seven eighths of %0d", value,
                       ROW_ELEMENTS));
      end
    end
    if (test_name == "same_row") begin
      value = real'(measure_last_beat_cycle - measure_first_beat_cycle) / real'(measure_beats - 1);
      whole = longint'($ceil(value - 1e-9));
      say($sformatf("FIGURE same_row_reissue_cycles %0d", whole));
      if (whole > 6) begin
        fail($sformatf("same-row reissue takes %0d cycles, more than 6", whole));
      end
    end
    if (test_name == "format_change") begin
      if (measure_format_changes == 0) begin
        fail("no format change inside the measurement window");
        return;
      end
      value = real'(measure_cycles - measure_rows) / real'(measure_format_changes);
      whole = longint'($ceil(value - 1e-9));
      say($sformatf("FIGURE format_change_bubble_cycles %0d", whole));
      if (whole > 1) begin
        fail($sformatf("a format change costs %0d cycles, more than 1", whole));
      end
    end
  endtask

  // main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "formats";
    end
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    say($sformatf("PHASE start: test %s", test_name));

    // hold both resets from time zero for their minimum lengths only, from whatever state the design starts in
    load_case();
    if (finished) begin
      wait (1'b0);
    end
    wait_core_minimum();
    wait_apb_minimum();
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    say($sformatf("PHASE reset: both resets released together after their minimum lengths, at cycle %0d", core_cycle));
    core_cycles(RESET_SETTLE_CYCLES);

    if (test_name == "backpressure") begin
      backpressure = 1'b1;
      say($sformatf("PHASE backpressure: eg_ready patterns on"));
    end
    replay();
    drain("replay");
    if (backpressure) begin
      say($sformatf("PHASE backpressure: ingress was refused in %0d cycles while eg_ready was low", ingress_stalled_in_hold));
    end
    backpressure = 1'b0;
    @(negedge clk);
    eg_ready = 1'b1;
    report_figures();

    if (test_name == "reset_core") begin
      core_reset_sequences();
    end else if (test_name == "reset_apb") begin
      apb_reset_sequences();
    end else if (test_name == "reset_both") begin
      both_reset_sequences();
    end else if (test_name == "apb") begin
      apb_changed_bus_sequences();
      window_base_sequences();
      abandoned_next_sequences();
    end else if (test_name == "backpressure") begin
      early_chunk_sequences();
    end

    finish_run();
  end

  // bench traffic of its own: single-contributor chunks pass their data unchanged
  localparam int BENCH_JOB_STREAM = 40;
  localparam int BENCH_JOB_SUM = 42;
  localparam int BENCH_JOB_ORPHAN = 47;
  localparam int BENCH_BASE_STREAM = 0;
  localparam int BENCH_BASE_SUM = 64;

  int bench_chunk = 1;

  // turn every outstanding expectation optional, because a core reset may cut it
  function automatic void expect_nothing_certain();
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_state[packet] == PENDING && !packet_optional[packet]) begin
        packet_optional[packet] = 1'b1;
        pending_required--;
      end
    end
  endfunction

  function automatic logic [DESC_BITS-1:0] with_reserved_noise(logic [DESC_BITS-1:0] desc);
    logic [31:0] noise;
    noise = next_random();
    desc[DESC_BITS-1:DESC_USED_BITS] = {noise[25:0], 1'b1};
    return desc;
  endfunction

  // send one single-contributor FP32 packet and expect it back unchanged
  task automatic send_passthrough(int job, int beats, int idle, output logic complete);
    logic [DESC_BITS-1:0] desc;
    logic [BEAT_BITS-1:0] data [0:MAX_BEATS-1];
    logic taken;
    int first;
    desc = make_desc(job, FMT_FP32, OP_SUM, beats, bench_chunk, 1);
    bench_chunk++;
    complete = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      data[beat] = random_beat();
      send_beat(beat == 0 ? idle : 0, beat == beats - 1, with_reserved_noise(desc), data[beat], taken);
      if (!taken) begin
        return;
      end
    end
    first = expected_beat_count;
    for (int beat = 0; beat < beats; beat++) begin
      add_expected_beat(1'b0, beat == beats - 1, beat == 0 ? desc : '0, data[beat]);
    end
    add_packet(first, beats, 1'b0);
    complete = 1'b1;
  endtask

  // send one INT32 sum contribution of one beat
  task automatic send_sum_contribution(int job, int chunk, int count, logic [BEAT_BITS-1:0] data,
                                       output logic taken);
    send_beat(0, 1'b1, with_reserved_noise(make_desc(job, FMT_INT32, OP_SUM, 1, chunk, count)), data, taken);
  endtask

  function automatic void expect_sum(int job, int chunk, int count, logic [BEAT_BITS-1:0] first_data,
                                     logic [BEAT_BITS-1:0] second_data);
    logic [BEAT_BITS-1:0] sum;
    int first;
    for (int word = 0; word < BEAT_BITS / 32; word++) begin
      sum[32*word +: 32] = first_data[32*word +: 32] + second_data[32*word +: 32];
    end
    first = expected_beat_count;
    add_expected_beat(1'b0, 1'b1, make_desc(job, FMT_INT32, OP_SUM, 1, chunk, count), sum);
    add_packet(first, 1, 1'b0);
  endfunction

  task automatic write_window(int job, int base);
    apb_check(1'b1, REG_JOB_WINDOW + 12'(4 * job), 32'(base), 1'b0, "window");
  endtask

  // assert a reset a quarter cycle after the next rising core edge
  task automatic at_quarter_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic assert_core_reset();
    core_reset_clk_edges = 0;
    core_reset_apb_edges = 0;
    rst_n = 1'b0;
    expect_nothing_certain();
  endtask

  task automatic assert_apb_reset();
    apb_reset_clk_edges = 0;
    apb_reset_apb_edges = 0;
    apb_abort = 1'b1;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Hold a reset for its minimum length, then return a quarter cycle after a rising core edge, ahead of the
  // sample point.
  task automatic wait_core_minimum();
    wait (core_reset_clk_edges >= CORE_RESET_CLK_CYCLES && core_reset_apb_edges >= CORE_RESET_APB_CYCLES);
    if ($realtime != last_clk_rise) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
  endtask

  task automatic wait_apb_minimum();
    wait (apb_reset_apb_edges >= APB_RESET_APB_CYCLES && apb_reset_clk_edges >= APB_RESET_CLK_CYCLES);
    if ($realtime != last_clk_rise) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
  endtask

  // offer a beat from this instant, so that it is valid in the first cycle after a reset ends
  task automatic offer_first_cycle(logic [DESC_BITS-1:0] desc, logic [BEAT_BITS-1:0] data, string context_text);
    int cycles;
    ig_valid = 1'b1;
    ig_desc = desc;
    ig_data = data;
    ig_last = 1'b1;
    cycles = 0;
    forever begin
      @(posedge core_sample);
      if (ig_ready === 1'b1) begin
        break;
      end
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("%s: the beat offered in the first cycle after the reset was not taken in 64 cycles",
                       context_text));
        break;
      end
    end
    @(negedge clk);
    ig_valid = 1'b0;
  endtask

  // An access that starts right after a core reset may still see the core in reset; it must then fail cleanly.
  task automatic apb_after_core_reset(logic [11:0] address, logic [31:0] value, logic start_now, string context_text);
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    logic completed;
    apb_transfer(1'b0, address, '0, start_now, read_data, slave_error, waits, completed);
    if (!completed) begin
      fail($sformatf("%s: APB read of %h did not complete", context_text, address));
    end else if (slave_error !== 1'b0 && slave_error !== 1'b1) begin
      fail($sformatf("%s: APB read of %h gave pslverr %b", context_text, address, slave_error));
    end else if (slave_error === 1'b1 && read_data !== '0) begin
      fail($sformatf("%s: APB read of %h failed with prdata %h, expected 0", context_text, address, read_data));
    end else if (slave_error === 1'b0 && read_data !== value) begin
      fail($sformatf("%s: APB read of %h gave %h, expected %h", context_text, address, read_data, value));
    end
  endtask

  // an access in the first cycle after an APB reset alone must succeed
  task automatic apb_first_cycle_check(logic [11:0] address, logic [31:0] value, string context_text);
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    logic completed;
    apb_transfer(1'b0, address, '0, 1'b1, read_data, slave_error, waits, completed);
    if (!completed || slave_error !== 1'b0 || read_data !== value) begin
      fail($sformatf("%s: read of %h right after the APB reset: completed %b, pslverr %b, %h, expected %h",
                     context_text, address, completed, slave_error, read_data, value));
    end
  endtask

  // An access while the core is in reset completes in its first access cycle with an error.
  task automatic apb_during_core_reset(logic write, logic [11:0] address, string context_text);
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    logic completed;
    apb_transfer(write, address, 32'h0000_0011, 1'b0, read_data, slave_error, waits, completed);
    if (!completed || waits > DURING_RESET_WAITS || slave_error !== 1'b1 || (!write && read_data !== '0)) begin
      fail($sformatf("%s: APB %s of %h during core reset: completed %b after %0d wait states, pslverr %b, prdata %h",
                     context_text, direction(write), address, completed, waits, slave_error, read_data));
    end
  endtask

  // check the registers that a beat in the first cycle after a core reset leaves
  task automatic check_orphan_drop(string context_text);
    apb_check(1'b0, REG_DROP_COUNT, 32'd1, 1'b0, context_text);
    apb_check(1'b0, REG_DROP_STATUS, 32'h8000_0000 | (32'(BENCH_JOB_ORPHAN) << 8) | 32'(DROP_NO_WINDOW), 1'b0,
              context_text);
  endtask

  function automatic logic [DESC_BITS-1:0] orphan_desc();
    return with_reserved_noise(make_desc(BENCH_JOB_ORPHAN, FMT_FP32, OP_SUM, 1, 3, 1));
  endfunction

  task automatic apply_mark_now();
    mark_request = 1'b1;
    core_cycles(1);
  endtask

  // length of a plain APB transfer in core cycles
  task automatic measure_transfer(output int cycles);
    longint start;
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    logic completed;
    fork
      begin
        apb_transfer(1'b0, REG_ID, '0, 1'b0, read_data, slave_error, waits, completed);
      end
      begin
        wait (apb_psel === 1'b1);
        start = core_cycle;
        wait (apb_psel === 1'b0);
      end
    join
    cycles = int'(core_cycle - start);
    say($sformatf("PHASE transfer: an APB read takes %0d core cycles, %0d wait states", cycles, waits));
    if (!completed || read_data !== ID_VALUE) begin
      fail("plain APB read of ID failed");
    end
    @(negedge clk);
  endtask

  // a reset of one or both domains at each core cycle of an APB transfer
  task automatic reset_across_transfer(logic core, logic apb, string context_text);
    int length;
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    logic completed;
    logic write;
    string label;
    measure_transfer(length);
    for (int offset = 0; offset <= length + 1; offset++) begin
      write = offset % 2;
      label = $sformatf("%s offset %0d", context_text, offset);
      fork
        begin
          apb_transfer(write, write ? REG_ABORT : REG_ID, 32'(BENCH_JOB_ORPHAN), 1'b0, read_data, slave_error,
                       waits, completed);
        end
        begin
          wait (apb_psel === 1'b1);
          repeat (offset) @(posedge clk);
          #(period_ns / 4.0);
          if (core) begin
            assert_core_reset();
          end
          if (apb) begin
            assert_apb_reset();
          end
          if (core) begin
            wait_core_minimum();
          end
          if (apb) begin
            wait_apb_minimum();
          end

          // start the next access in the first cycle after the resets end
          rst_n = 1'b1;
          apb_rst_n = 1'b1;
          apb_abort = 1'b0;
          if (apb) begin
            if (core) begin
              apb_after_core_reset(REG_CONFIG, CONFIG_VALUE, 1'b1, {label, " next"});
            end else begin
              apb_first_cycle_check(REG_CONFIG, CONFIG_VALUE, {label, " next"});
            end
          end
        end
      join

      // judge the interrupted transfer
      if (!apb && !completed) begin
        fail($sformatf("%s: APB transfer hung across the core reset", label));
      end else if (completed && !core && (slave_error !== 1'b0 || !write && read_data !== ID_VALUE)) begin
        fail($sformatf("%s: interrupted %s gave pslverr %b, prdata %h", label, direction(write),
                       slave_error, read_data));
      end else if (completed && !write && slave_error === 1'b0 && read_data !== ID_VALUE) begin
        fail($sformatf("%s: interrupted read of ID gave %h", label, read_data));
      end else if (completed && slave_error === 1'b1 && read_data !== '0) begin
        fail($sformatf("%s: failed transfer gave prdata %h", label, read_data));
      end

      // check the next accesses
      if (!apb) begin
        apb_after_core_reset(REG_CONFIG, CONFIG_VALUE, 1'b0, {label, " next"});
      end
      if (core) begin
        core_cycles(RESET_SETTLE_CYCLES);
      end
      apb_check(1'b0, REG_CONFIG, CONFIG_VALUE, 1'b0, label);
      apb_check(1'b1, REG_JOB_WINDOW + 12'(4 * (offset % JOBS)), 32'(offset), 1'b0, label);
      apb_check(1'b0, REG_JOB_WINDOW + 12'(4 * (offset % JOBS)), 32'h8000_0000, 1'b0, {label, " window"});
    end
    apply_mark_now();
  endtask

  // a fresh engine: core reset, windows for the bench's jobs
  task automatic clean_start(string context_text);
    at_quarter_cycle();
    assert_core_reset();
    wait_core_minimum();
    rst_n = 1'b1;
    core_cycles(RESET_SETTLE_CYCLES);
    apply_mark_now();
    apb_check(1'b1, REG_DROP_STATUS, 32'h8000_0000, 1'b0, context_text);
    apb_check(1'b1, REG_DROP_COUNT, 32'd0, 1'b0, context_text);
    write_window(BENCH_JOB_STREAM, BENCH_BASE_STREAM);
    write_window(BENCH_JOB_SUM, BENCH_BASE_SUM);
  endtask

  // packets of one to eight beats; a core reset ends the stream
  task automatic passthrough_traffic(int packets, string context_text);
    logic complete;
    for (int packet = 0; packet < packets; packet++) begin
      send_passthrough(BENCH_JOB_STREAM, 1 + packet % MAX_BEATS, packet % 3, complete);
      if (!complete) begin
        say($sformatf("PHASE %s: stream cut by the core reset in packet %0d", context_text, packet));
        break;
      end
    end
  endtask

  // core reset checks
  task automatic core_reset_sequences();
    logic complete;
    logic taken;
    logic [BEAT_BITS-1:0] first_data;
    logic [BEAT_BITS-1:0] second_data;
    logic [BEAT_BITS-1:0] orphan_data;
    longint packets_before;
    longint beats_before;

    say($sformatf("PHASE reset_core: minimum core reset, beat and APB access in the first cycle after it"));
    at_quarter_cycle();
    assert_core_reset();
    wait_core_minimum();
    orphan_data = random_beat();
    rst_n = 1'b1;
    fork
      offer_first_cycle(orphan_desc(), orphan_data, "reset_core minimum");
      apb_after_core_reset(REG_ID, ID_VALUE, 1'b1, "reset_core first access");
    join
    core_cycles(RESET_SETTLE_CYCLES);
    check_orphan_drop("reset_core orphan");
    apply_mark_now();

    say($sformatf("PHASE reset_core: APB accesses during a core reset"));
    at_quarter_cycle();
    assert_core_reset();
    wait (core_reset_apb_edges >= CORE_RESET_APB_CYCLES);
    apb_during_core_reset(1'b0, REG_ID, "reset_core");
    apb_during_core_reset(1'b1, REG_JOB_WINDOW + 12'(4 * BENCH_JOB_STREAM), "reset_core");
    apb_during_core_reset(1'b0, REG_CONFIG, "reset_core");
    apb_during_core_reset(1'b1, REG_DROP_COUNT, "reset_core");
    at_quarter_cycle();
    rst_n = 1'b1;
    core_cycles(RESET_SETTLE_CYCLES);
    apb_check(1'b0, REG_JOB_WINDOW + 12'(4 * BENCH_JOB_STREAM), 32'h0, 1'b0, "window write during core reset");

    say($sformatf("PHASE reset_core: core reset during an egress packet"));
    clean_start("reset_core egress");
    packets_before = egress_packets_total;
    passthrough_traffic(3, "reset_core before egress cut");
    send_passthrough(BENCH_JOB_STREAM, MAX_BEATS, 0, complete);
    wait (egress_packets_total >= packets_before + 3 && received_count >= 2);
    at_quarter_cycle();
    assert_core_reset();
    repeat (EGRESS_HOLD_EDGES) @(posedge clk);
    #0.001;
    if (eg_data !== '0 || eg_desc !== '0 || eg_last !== 1'b0) begin
      fail("egress outputs are not zero three edges after rst_n fell during a packet");
    end
    wait_core_minimum();
    orphan_data = random_beat();
    rst_n = 1'b1;
    fork
      offer_first_cycle(orphan_desc(), orphan_data, "reset_core after egress cut");
      apb_after_core_reset(REG_CONFIG, CONFIG_VALUE, 1'b1, "reset_core after egress cut");
    join
    core_cycles(RESET_SETTLE_CYCLES);
    apply_mark_now();
    check_orphan_drop("reset_core after egress cut");
    write_window(BENCH_JOB_STREAM, BENCH_BASE_STREAM);
    passthrough_traffic(4, "reset_core after egress cut");
    drain("reset_core egress cut");

    say($sformatf("PHASE reset_core: core reset while ig_valid is high in mid-packet"));
    beats_before = ingress_beats_total;
    fork
      begin
        passthrough_traffic(6, "reset_core stream");
      end
      begin
        wait (ingress_beats_total >= beats_before + 7 && !ingress_first);
        at_quarter_cycle();
        say($sformatf("PHASE reset_core: core reset asserted with ig_valid %b, ig_ready %b", ig_valid, ig_ready));
        assert_core_reset();
        wait_core_minimum();
        rst_n = 1'b1;
      end
    join
    core_cycles(RESET_SETTLE_CYCLES);
    apply_mark_now();
    write_window(BENCH_JOB_STREAM, BENCH_BASE_STREAM);
    passthrough_traffic(5, "reset_core after mid-packet reset");
    drain("reset_core mid-packet");

    say($sformatf("PHASE reset_core: core reset in mid-chunk, chunk resent"));
    for (int variant = 0; variant < 2; variant++) begin
      clean_start("reset_core mid-chunk");
      first_data = random_beat();
      send_sum_contribution(BENCH_JOB_SUM, 7, 2, first_data, taken);
      core_cycles(variant == 0 ? 1 : 60);
      at_quarter_cycle();
      assert_core_reset();
      wait_core_minimum();
      rst_n = 1'b1;
      core_cycles(RESET_SETTLE_CYCLES);
      write_window(BENCH_JOB_SUM, BENCH_BASE_SUM);
      first_data = random_beat();
      second_data = random_beat();
      send_sum_contribution(BENCH_JOB_SUM, 7, 2, first_data, taken);
      expect_sum(BENCH_JOB_SUM, 7, 2, first_data, second_data);
      send_sum_contribution(BENCH_JOB_SUM, 7, 2, second_data, taken);
      drain("reset_core mid-chunk");
    end

    say($sformatf("PHASE reset_core: a window and a packet for every job, core reset, packets without a new window"));
    for (int job = 0; job < JOBS; job++) begin
      write_window(job, 4 * job);
      send_passthrough(job, 1, 0, complete);
    end
    drain("reset_core every window");

    // Assert the reset in the cycle after the beat, so that its commit meets the edge at which the reset clears
    // the job flops.
    send_passthrough(JOBS - 1, 1, 0, complete);
    assert_core_reset();
    wait_core_minimum();
    rst_n = 1'b1;
    core_cycles(RESET_SETTLE_CYCLES);
    apply_mark_now();
    for (int job = 0; job < JOBS; job++) begin
      send_beat(0, 1'b1, with_reserved_noise(make_desc(job, FMT_FP32, OP_SUM, 1, bench_chunk, 1)), random_beat(),
                taken);
      bench_chunk++;
    end
    core_cycles(RESET_SETTLE_CYCLES);
    apb_check(1'b0, REG_DROP_COUNT, 32'(JOBS), 1'b0, "reset_core no window");
    apb_check(1'b0, REG_DROP_STATUS, 32'h8000_0000 | 32'(DROP_NO_WINDOW), 1'b0, "reset_core no window");
    apb_check(1'b0, REG_JOB_WINDOW + 12'(4 * (JOBS - 1)), 32'h0, 1'b0, "reset_core no window");

    // give every job its window back
    for (int job = 0; job < JOBS; job++) begin
      write_window(job, 4 * job);
      send_passthrough(job, 1, 0, complete);
    end
    drain("reset_core windows written again");

    say($sformatf("PHASE reset_core: core reset at each cycle of an APB transfer"));
    reset_across_transfer(1'b1, 1'b0, "reset_core transfer");
    drain("reset_core");
  endtask

  // APB reset checks
  task automatic apb_reset_sequences();
    logic [BEAT_BITS-1:0] data;
    logic [DESC_BITS-1:0] desc;
    int first;

    say($sformatf("PHASE reset_apb: minimum APB reset with an access held during it"));
    clean_start("reset_apb");
    @(posedge apb_clk);
    #(APB_HIGH_NS / 2.0);
    assert_apb_reset();
    apb_abort = 1'b0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = REG_ID;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    wait_apb_minimum();

    // release with a beat and an access in the first cycle
    data = random_beat();
    desc = make_desc(BENCH_JOB_STREAM, FMT_FP32, OP_SUM, 1, bench_chunk, 1);
    bench_chunk++;
    first = expected_beat_count;
    add_expected_beat(1'b0, 1'b1, desc, data);
    add_packet(first, 1, 1'b0);
    apb_rst_n = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    fork
      offer_first_cycle(with_reserved_noise(desc), data, "reset_apb minimum");
      apb_first_cycle_check(REG_ID, ID_VALUE, "reset_apb minimum");
    join
    apb_check(1'b0, REG_CONFIG, CONFIG_VALUE, 1'b0, "reset_apb after minimum");
    drain("reset_apb minimum");

    say($sformatf("PHASE reset_apb: APB reset in mid-traffic"));
    fork
      passthrough_traffic(8, "reset_apb traffic");
      begin
        repeat (12) @(posedge apb_clk);
        at_quarter_cycle();
        assert_apb_reset();
        wait_apb_minimum();
        apb_rst_n = 1'b1;
        apb_abort = 1'b0;
        apb_first_cycle_check(REG_ID, ID_VALUE, "reset_apb in traffic");
      end
    join
    drain("reset_apb traffic");

    say($sformatf("PHASE reset_apb: APB reset at each cycle of an APB transfer"));
    reset_across_transfer(1'b0, 1'b1, "reset_apb transfer");
    passthrough_traffic(3, "reset_apb after loop");
    drain("reset_apb");
  endtask

  // both resets together
  task automatic both_reset_sequences();
    logic [BEAT_BITS-1:0] orphan_data;

    say($sformatf("PHASE reset_both: both resets at their minimum together"));
    clean_start("reset_both");
    passthrough_traffic(4, "reset_both before");
    at_quarter_cycle();
    assert_core_reset();
    assert_apb_reset();
    wait_core_minimum();
    wait_apb_minimum();
    orphan_data = random_beat();
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_abort = 1'b0;
    fork
      offer_first_cycle(orphan_desc(), orphan_data, "reset_both minimum");
      apb_after_core_reset(REG_ID, ID_VALUE, 1'b1, "reset_both first access");
    join
    core_cycles(RESET_SETTLE_CYCLES);
    apply_mark_now();
    check_orphan_drop("reset_both orphan");
    write_window(BENCH_JOB_STREAM, BENCH_BASE_STREAM);
    passthrough_traffic(4, "reset_both after");
    drain("reset_both minimum");

    say($sformatf("PHASE reset_both: both resets at each cycle of an APB transfer"));
    reset_across_transfer(1'b1, 1'b1, "reset_both transfer");
    write_window(BENCH_JOB_STREAM, BENCH_BASE_STREAM);
    passthrough_traffic(3, "reset_both after loop");
    drain("reset_both");
  endtask

  // transfers whose bus the master changes before apb_pready
  localparam int BENCH_JOB_HELD = 44;
  localparam int BENCH_JOB_LATE = 45;
  localparam int PULSE_WATCH_CYCLES = 4;

  // Hold the access phase for one edge, then drive the late direction, address and data until the pulse, with
  // apb_psel and apb_penable held high or dropped.
  task automatic apb_changed_transfer(logic write, logic [11:0] address, logic [31:0] write_data, logic hold,
                                      logic late_write, logic [11:0] late_address, logic [31:0] late_data,
                                      logic [31:0] expected_data, string context_text);
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    int pulses;

    // start the transfer
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waiting_on_dut = 1'b1;
    @(posedge apb_sample);
    if (apb_pready !== 1'b0) begin
      fail($sformatf("%s: apb_pready is %b in the first access cycle", context_text, apb_pready));
    end

    // change the bus
    @(negedge apb_clk);
    apb_psel = hold;
    apb_penable = hold;
    apb_pwrite = late_write;
    apb_paddr = late_address;
    apb_pwdata = late_data;

    // wait for the pulse, then watch for another
    waits = 1;
    pulses = 0;
    read_data = '0;
    slave_error = 1'b0;
    while (pulses == 0 && waits < APB_WAIT_LIMIT) begin
      @(posedge apb_sample);
      if (apb_pready === 1'b1) begin
        pulses++;
        read_data = apb_prdata;
        slave_error = apb_pslverr;
        last_progress_cycle = core_cycle;
      end else begin
        waits++;
      end
    end
    waiting_on_dut = 1'b0;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (PULSE_WATCH_CYCLES) begin
      @(posedge apb_sample);
      if (apb_pready !== 1'b0) begin
        pulses++;
      end
    end
    say($sformatf("PHASE apb: %s, %0d wait states, %0d pulses, pslverr %b, prdata %h", context_text, waits, pulses,
                  slave_error, read_data));
    if (pulses != 1 || slave_error !== 1'b0 || read_data !== expected_data) begin
      fail($sformatf("%s: %0d apb_pready pulses, pslverr %b, prdata %h, expected one pulse, pslverr 0, prdata %h",
                     context_text, pulses, slave_error, read_data, expected_data));
    end
    @(negedge clk);
  endtask

  // only the first access cycle of each transfer may reach the core
  task automatic apb_changed_bus_sequences();
    logic [11:0] held_window;
    logic [11:0] late_window;
    held_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_HELD);
    late_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_LATE);

    say($sformatf("PHASE apb: read whose address, direction and data change before apb_pready"));
    apb_changed_transfer(1'b0, REG_ID, '0, 1'b1, 1'b1, late_window, 32'h0000_0060, ID_VALUE, "read of ID held");
    apb_check(1'b0, late_window, 32'h0, 1'b0, "late window after the held read");

    say($sformatf("PHASE apb: write abandoned with another address and data before apb_pready"));
    apb_changed_transfer(1'b1, held_window, 32'h0000_0030, 1'b0, 1'b1, late_window, 32'h0000_0060, '0,
                         "window write dropped");
    apb_check(1'b0, held_window, 32'h8000_0000, 1'b0, "window of the dropped write");
    apb_check(1'b0, late_window, 32'h0, 1'b0, "late window after the dropped write");
  endtask

  // INT32 sum chunks of several beats
  typedef logic [BEAT_BITS-1:0] packet_data_t [0:MAX_BEATS-1];

  function automatic void random_packet(int beats, output packet_data_t data);
    for (int beat = 0; beat < MAX_BEATS; beat++) begin
      data[beat] = beat < beats ? random_beat() : '0;
    end
  endfunction

  task automatic send_int32_packet(int job, int chunk, int count, int beats, input packet_data_t data,
                                   output logic taken);
    logic [DESC_BITS-1:0] desc;
    desc = make_desc(job, FMT_INT32, OP_SUM, beats, chunk, count);
    taken = 1'b1;
    for (int beat = 0; beat < beats && taken; beat++) begin
      send_beat(0, beat == beats - 1, with_reserved_noise(desc), data[beat], taken);
    end
  endtask

  function automatic void expect_int32_sum(int job, int chunk, int count, int beats, input packet_data_t first_data,
                                           input packet_data_t second_data);
    logic [BEAT_BITS-1:0] sum;
    logic [DESC_BITS-1:0] desc;
    int first;
    desc = make_desc(job, FMT_INT32, OP_SUM, beats, chunk, count);
    first = expected_beat_count;
    for (int beat = 0; beat < beats; beat++) begin
      for (int word = 0; word < BEAT_BITS / 32; word++) begin
        sum[32*word +: 32] = first_data[beat][32*word +: 32] + second_data[beat][32*word +: 32];
      end
      add_expected_beat(1'b0, beat == beats - 1, beat == 0 ? desc : '0, sum);
    end
    add_packet(first, beats, 1'b0);
  endfunction

  // APB read whose value the caller judges
  task automatic apb_read(logic [11:0] address, output logic [31:0] value, input string context_text);
    logic slave_error;
    int waits;
    logic completed;
    apb_transfer(1'b0, address, '0, 1'b0, value, slave_error, waits, completed);
    if (!completed || slave_error !== 1'b0) begin
      fail($sformatf("%s: APB read of %h: completed %b, pslverr %b", context_text, address, completed, slave_error));
    end
    @(negedge clk);
  endtask

  task automatic clear_counters(string context_text);
    apb_check(1'b1, REG_PACKET_COUNT, 32'd0, 1'b0, context_text);
    apb_check(1'b1, REG_ROW_COUNT, 32'd0, 1'b0, context_text);
    apb_check(1'b1, REG_EGRESS_COUNT, 32'd0, 1'b0, context_text);
  endtask

  // chunk c+1 of a job sent while the last packet of chunk c waits for result credits
  localparam int BENCH_JOB_FILL = 41;
  localparam int BENCH_JOB_EARLY = 46;
  localparam int BENCH_BASE_FILL = 32;
  localparam int BENCH_BASE_EARLY = 128;
  localparam int FILL_PACKETS = 3;
  localparam int EARLY_BEATS = 4;
  localparam int EARLY_SETTLE_CYCLES = 64;
  localparam int EARLY_HOLD_CYCLES = 160;

  int stall_capacity = 0;

  // Last rows of other jobs go first, with eg_ready low from an empty egress path. Egress takes a few rows more
  // than the 16 credits, because each stage after the result buffer holds a row, so the pass with no spare credit
  // sends more than it can take and measures how many it took. The pass with spare credits sends that many rows
  // fewer, and chunk c issues its first rows. Rows of chunk c+1 may issue only below the first row that chunk c
  // still holds, which ROW_COUNT shows during the stall.
  task automatic early_chunk_under_stall(int spare_credits, string context_text);
    packet_data_t closing_first;
    packet_data_t closing_last;
    packet_data_t next_first;
    packet_data_t next_last;
    int fill_jobs [0:FILL_PACKETS-1];
    logic complete;
    logic taken;
    int fill_rows;
    int fill_left;
    int fill_sent;
    int beats;
    int chunk;
    int rows_expected;
    longint arrival_cycle;
    longint waited;
    logic [31:0] rows_filled;
    logic [31:0] packets;
    logic [31:0] rows_settled;
    logic [31:0] rows_held;
    logic [31:0] egress_packets;

    fill_jobs = '{BENCH_JOB_STREAM, BENCH_JOB_SUM, BENCH_JOB_FILL};
    fill_rows = spare_credits == 0 ? FILL_PACKETS * MAX_BEATS : stall_capacity - spare_credits;
    say($sformatf("PHASE backpressure: %s, eg_ready low, %0d last rows of other jobs ahead of chunk c", context_text,
                  fill_rows));

    // start with empty egress and cleared counters
    write_window(BENCH_JOB_STREAM, BENCH_BASE_STREAM);
    write_window(BENCH_JOB_SUM, BENCH_BASE_SUM);
    write_window(BENCH_JOB_FILL, BENCH_BASE_FILL);
    write_window(BENCH_JOB_EARLY, BENCH_BASE_EARLY);
    clear_counters(context_text);
    @(negedge clk);
    eg_ready = 1'b0;

    // take the credits with last rows of other jobs
    fill_left = fill_rows;
    fill_sent = 0;
    while (fill_left > 0 && fill_sent < FILL_PACKETS) begin
      beats = fill_left < MAX_BEATS ? fill_left : MAX_BEATS;
      send_passthrough(fill_jobs[fill_sent], beats, 0, complete);
      fill_left -= beats;
      fill_sent++;
    end
    core_cycles(EARLY_SETTLE_CYCLES);
    apb_read(REG_ROW_COUNT, rows_filled, context_text);
    if (spare_credits == 0) begin
      stall_capacity = int'(rows_filled);
      say($sformatf("PHASE backpressure: %s, egress took %0d last rows with eg_ready low", context_text,
                    rows_filled));
      if (rows_filled < RESULT_ROWS || rows_filled >= fill_rows) begin
        fail($sformatf("%s: %0d of %0d last rows issued with eg_ready low, expected 16 or more and not all",
                       context_text, rows_filled, fill_rows));
      end
    end else if (rows_filled != 32'(fill_rows)) begin
      fail($sformatf("%s: %0d of %0d last rows issued with eg_ready low, expected all", context_text, rows_filled,
                     fill_rows));
    end

    // close chunk c, then open chunk c+1 without waiting for the result
    chunk = bench_chunk;
    bench_chunk += 2;
    random_packet(EARLY_BEATS, closing_first);
    random_packet(EARLY_BEATS, closing_last);
    random_packet(EARLY_BEATS, next_first);
    random_packet(EARLY_BEATS, next_last);
    expect_int32_sum(BENCH_JOB_EARLY, chunk, 2, EARLY_BEATS, closing_first, closing_last);
    expect_int32_sum(BENCH_JOB_EARLY, chunk + 1, 2, EARLY_BEATS, next_first, next_last);
    send_int32_packet(BENCH_JOB_EARLY, chunk, 2, EARLY_BEATS, closing_first, taken);
    send_int32_packet(BENCH_JOB_EARLY, chunk, 2, EARLY_BEATS, closing_last, taken);
    send_int32_packet(BENCH_JOB_EARLY, chunk + 1, 2, EARLY_BEATS, next_first, taken);
    arrival_cycle = core_cycle;
    send_int32_packet(BENCH_JOB_EARLY, chunk + 1, 2, EARLY_BEATS, next_last, taken);

    // Chunk c issues its first contribution and as many last rows as the spare credits allow, and chunk c+1 only
    // the rows below those.
    rows_expected = int'(rows_filled) + EARLY_BEATS + 2 * spare_credits;
    core_cycles(EARLY_SETTLE_CYCLES);
    apb_read(REG_PACKET_COUNT, packets, context_text);
    apb_read(REG_ROW_COUNT, rows_settled, context_text);
    core_cycles(EARLY_HOLD_CYCLES);
    apb_read(REG_ROW_COUNT, rows_held, context_text);
    apb_read(REG_EGRESS_COUNT, egress_packets, context_text);
    waited = core_cycle - arrival_cycle;
    say($sformatf("PHASE backpressure: %s, chunk c+1 waited %0d cycles with eg_ready low after its first packet",
                  context_text, waited));
    say($sformatf("PHASE backpressure: %s, %0d packets committed, %0d then %0d rows issued (expected %0d), %0d out",
                  context_text, packets, rows_settled, rows_held, rows_expected, egress_packets));
    if (packets != 32'(fill_sent + 4) || egress_packets != 0 || rows_settled != 32'(rows_expected)
        || rows_held != 32'(rows_expected)) begin
      fail($sformatf("%s: chunk c+1 did not stand behind the last packet of chunk c as specified", context_text));
    end

    // release egress and check both results in order
    @(negedge clk);
    eg_ready = 1'b1;
    drain(context_text);
    apb_check(1'b0, REG_ROW_COUNT, 32'(fill_rows + 4 * EARLY_BEATS), 1'b0, context_text);
    apb_check(1'b0, REG_EGRESS_COUNT, 32'(fill_sent + 2), 1'b0, context_text);
  endtask

  task automatic early_chunk_sequences();
    early_chunk_under_stall(0, "no credit left for chunk c");
    early_chunk_under_stall(2, "two credits left for chunk c");
  endtask

  // window bases, which show only in the accumulator rows that a job's packets use
  localparam int BENCH_JOB_BASE_FIRST = 48;
  localparam int BENCH_JOB_BASE_SECOND = 49;
  localparam int BENCH_JOB_BASE_LATE = 50;
  localparam int BENCH_JOB_BASE_CHANGED = 51;
  localparam int BENCH_BASE_FIRST = 'ha0;
  localparam int BENCH_BASE_SECOND = 'hc0;
  localparam int BENCH_BASE_LATE = 'h60;
  localparam int BENCH_BASE_CHANGED = 'h90;
  localparam int PROBE_BEATS = 4;

  // Interleave a two-contribution chunk of each job. Rows that the two windows share take the other job's
  // contribution in between, so both results differ from the expected sums.
  task automatic overlap_probe(int first_job, int second_job, string context_text);
    packet_data_t first_a;
    packet_data_t first_b;
    packet_data_t second_a;
    packet_data_t second_b;
    logic taken;
    int chunk;
    chunk = bench_chunk;
    bench_chunk++;
    random_packet(PROBE_BEATS, first_a);
    random_packet(PROBE_BEATS, first_b);
    random_packet(PROBE_BEATS, second_a);
    random_packet(PROBE_BEATS, second_b);
    expect_int32_sum(first_job, chunk, 2, PROBE_BEATS, first_a, first_b);
    expect_int32_sum(second_job, chunk, 2, PROBE_BEATS, second_a, second_b);
    send_int32_packet(first_job, chunk, 2, PROBE_BEATS, first_a, taken);
    send_int32_packet(second_job, chunk, 2, PROBE_BEATS, second_a, taken);
    send_int32_packet(first_job, chunk, 2, PROBE_BEATS, first_b, taken);
    send_int32_packet(second_job, chunk, 2, PROBE_BEATS, second_b, taken);
    drain(context_text);
  endtask

  task automatic window_base_sequences();
    logic [11:0] changed_window;
    changed_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_BASE_CHANGED);

    // A write that took the previous transfer's data would give both jobs the first base.
    say($sformatf("PHASE apb: window writes back to back, checked through the rows of two jobs"));
    write_window(BENCH_JOB_BASE_FIRST, BENCH_BASE_FIRST);
    write_window(BENCH_JOB_BASE_FIRST, BENCH_BASE_FIRST);
    write_window(BENCH_JOB_BASE_SECOND, BENCH_BASE_SECOND);
    overlap_probe(BENCH_JOB_BASE_FIRST, BENCH_JOB_BASE_SECOND, "window writes back to back");

    // The dropped write gave the held job its first data, not the late data.
    say($sformatf("PHASE apb: base of the dropped window write against a window at its late data"));
    write_window(BENCH_JOB_BASE_LATE, BENCH_BASE_LATE);
    overlap_probe(BENCH_JOB_HELD, BENCH_JOB_BASE_LATE, "dropped window write");

    say($sformatf("PHASE apb: window write held to the end whose data changes before apb_pready"));
    apb_changed_transfer(1'b1, changed_window, 32'(BENCH_BASE_CHANGED), 1'b1, 1'b1, changed_window,
                         32'(BENCH_BASE_LATE), '0, "window write with late data");
    overlap_probe(BENCH_JOB_BASE_CHANGED, BENCH_JOB_BASE_LATE, "window write with late data");
  endtask

  // the next transfer placed around the ready edge of an abandoned one
  localparam int BENCH_JOB_AFTER_READ = 52;
  localparam int BENCH_JOB_AFTER_WRITE = 53;
  localparam int BENCH_JOB_ACCESS_AT_READY = 54;
  localparam int BENCH_JOB_ACCESS_BEFORE_READY = 55;
  localparam int BENCH_JOB_SETUP_ALONE = 56;
  localparam int BENCH_JOB_AFTER_READ_PROBE = 57;
  localparam int BENCH_JOB_AFTER_WRITE_PROBE = 58;
  localparam logic [31:0] AFTER_READ_DATA = 32'h0000_002d;
  localparam logic [31:0] AFTER_WRITE_DATA = 32'h8000_004b;
  localparam logic [31:0] READ_BUS_DATA = 32'h0000_0055;
  localparam logic [11:0] REG_UNMAPPED = 12'h024;
  localparam int READY_RECORDS = 8;
  localparam int READY_WATCH_CYCLES = 8;

  // expected handling of the next transfer
  localparam int NEXT_CARRIED_OUT = 0;
  localparam int NEXT_ENDS_AT_READY = 1;
  localparam int NEXT_NO_READY = 2;

  longint apb_edge = 0;
  int ready_count = 0;
  longint ready_edge [0:READY_RECORDS-1];
  logic [31:0] ready_prdata [0:READY_RECORDS-1];
  logic ready_pslverr [0:READY_RECORDS-1];

  // number the apb_clk edges and record each one at which apb_pready is sampled high
  always @(posedge apb_clk) begin
    apb_edge++;
  end

  always @(posedge apb_sample) begin
    if (apb_pready === 1'b1) begin
      if (ready_count < READY_RECORDS) begin
        ready_edge[ready_count] = apb_edge + 1;
        ready_prdata[ready_count] = apb_prdata;
        ready_pslverr[ready_count] = apb_pslverr;
      end
      ready_count++;
    end
  end

  // wait states of a plain transfer, whose outcome must be exact
  task automatic plain_latency(logic write, logic [11:0] address, logic [31:0] data, logic expect_error,
                               logic [31:0] expect_prdata, output int latency, input string context_text);
    logic [31:0] read_data;
    logic slave_error;
    logic completed;
    apb_transfer(write, address, data, 1'b0, read_data, slave_error, latency, completed);
    if (!completed || slave_error !== expect_error || read_data !== expect_prdata) begin
      fail($sformatf("%s: plain %s of %h: completed %b, pslverr %b, prdata %h, expected pslverr %b, prdata %h",
                     context_text, direction(write), address, completed, slave_error, read_data, expect_error,
                     expect_prdata));
    end
    @(negedge clk);
  endtask

  // Drop a transfer after its first access edge, then drive the setup phase of the next one so that it is
  // sampled setup_offset edges after the dropped transfer's ready edge. Its access phase is held until
  // apb_pready, or left out for a setup phase alone.
  task automatic abandoned_then_next(string context_text, logic first_write, logic [11:0] first_address,
                                     logic [31:0] first_data, logic first_error, logic [31:0] first_prdata,
                                     int setup_offset, logic setup_only, logic next_write,
                                     logic [11:0] next_address, logic [31:0] next_data, int handling,
                                     logic next_error, logic [31:0] next_prdata);
    int latency;
    longint access_edge;
    longint ready_at;
    longint setup_edge;
    longint next_ready_at;
    logic [31:0] read_data;
    logic slave_error;
    int waits;
    int expected_pulses;

    // Place the next setup phase by the wait states of a plain transfer of the same direction and address. The
    // dropped transfer's ready edge is checked against that count below, so a placement that misses fails.
    plain_latency(first_write, first_address, first_data, first_error, first_prdata, latency, context_text);

    // start the transfer, then drop it after its first access edge
    @(negedge apb_clk);
    ready_count = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = first_write;
    apb_paddr = first_address;
    apb_pwdata = first_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    access_edge = apb_edge + 1;
    waiting_on_dut = 1'b1;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // drive the next setup phase one falling edge ahead of its edge
    ready_at = access_edge + latency;
    setup_edge = ready_at + setup_offset;
    if (setup_edge <= access_edge + 1) begin
      fail($sformatf("%s: setup edge %0d is not after the dropped access edge %0d", context_text, setup_edge,
                     access_edge));
    end
    while (apb_edge < setup_edge - 1) begin
      @(negedge apb_clk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = next_write;
    apb_paddr = next_address;
    apb_pwdata = next_data;
    @(negedge apb_clk);
    if (setup_only) begin
      apb_psel = 1'b0;
    end else begin
      apb_penable = 1'b1;
    end

    // hold the access phase until apb_pready
    next_ready_at = -1;
    read_data = '0;
    slave_error = 1'b0;
    if (!setup_only) begin
      waits = 0;
      while (waits < APB_WAIT_LIMIT) begin
        @(posedge apb_sample);
        if (apb_pready === 1'b1) begin
          next_ready_at = apb_edge + 1;
          read_data = apb_prdata;
          slave_error = apb_pslverr;
          last_progress_cycle = core_cycle;
          break;
        end
        waits++;
      end
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end

    // watch for further pulses
    repeat (READY_WATCH_CYCLES) @(posedge apb_sample);
    waiting_on_dut = 1'b0;
    expected_pulses = handling == NEXT_CARRIED_OUT ? 2 : 1;
    say($sformatf("PHASE apb: %s, first access edge %0d, ready edge %0d (expected %0d), next setup edge %0d, %0d pulses",
                  context_text, access_edge, ready_count > 0 ? ready_edge[0] : -1, ready_at, setup_edge,
                  ready_count));

    // judge the dropped transfer's pulse
    if (ready_count == 0 || ready_edge[0] != ready_at) begin
      fail($sformatf("%s: the dropped transfer's ready edge is %0d, the bench placed the next setup phase for %0d",
                     context_text, ready_count > 0 ? ready_edge[0] : -1, ready_at));
    end else if (ready_pslverr[0] !== first_error || ready_prdata[0] !== first_prdata) begin
      fail($sformatf("%s: the dropped transfer ended with pslverr %b, prdata %h, expected pslverr %b, prdata %h",
                     context_text, ready_pslverr[0], ready_prdata[0], first_error, first_prdata));
    end
    if (ready_count != expected_pulses) begin
      fail($sformatf("%s: %0d apb_pready pulses, expected %0d", context_text, ready_count, expected_pulses));
    end

    // judge the next transfer's completion
    if (handling == NEXT_ENDS_AT_READY && next_ready_at != ready_at) begin
      fail($sformatf("%s: the next transfer completed at edge %0d, expected the ready edge %0d", context_text,
                     next_ready_at, ready_at));
    end else if (handling == NEXT_ENDS_AT_READY && (slave_error !== first_error || read_data !== first_prdata)) begin
      fail($sformatf("%s: the next transfer ended with pslverr %b, prdata %h, expected the dropped one's %b, %h",
                     context_text, slave_error, read_data, first_error, first_prdata));
    end else if (handling == NEXT_CARRIED_OUT && next_ready_at <= ready_at) begin
      fail($sformatf("%s: the next transfer completed at edge %0d, expected a request of its own after %0d",
                     context_text, next_ready_at, ready_at));
    end else if (handling == NEXT_CARRIED_OUT && (slave_error !== next_error || read_data !== next_prdata)) begin
      fail($sformatf("%s: the next %s of %h ended with pslverr %b, prdata %h, expected pslverr %b, prdata %h",
                     context_text, direction(next_write), next_address, slave_error, read_data, next_error,
                     next_prdata));
    end
    @(negedge clk);
  endtask

  task automatic abandoned_next_sequences();
    logic [11:0] after_read_window;
    logic [11:0] after_write_window;
    logic [11:0] at_ready_window;
    logic [11:0] before_ready_window;
    logic [11:0] setup_alone_window;
    after_read_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_AFTER_READ);
    after_write_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_AFTER_WRITE);
    at_ready_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_ACCESS_AT_READY);
    before_ready_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_ACCESS_BEFORE_READY);
    setup_alone_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_SETUP_ALONE);

    // The dropped read has the complement of the next write's address and data, so each of address, direction
    // and data taken from the dropped transfer shows. A wrong base meets the probe job's window.
    say($sformatf("PHASE apb: window write with its setup phase at the ready edge of a dropped read"));
    abandoned_then_next("write at the ready edge of a dropped read", 1'b0, ~after_read_window, ~AFTER_READ_DATA,
                        1'b1, '0, 0, 1'b0, 1'b1, after_read_window, AFTER_READ_DATA, NEXT_CARRIED_OUT, 1'b0, '0);
    apb_check(1'b0, after_read_window, 32'h8000_0000, 1'b0, "window written at the ready edge of a dropped read");
    write_window(BENCH_JOB_AFTER_READ_PROBE, int'(~AFTER_READ_DATA[7:0]));
    overlap_probe(BENCH_JOB_AFTER_READ, BENCH_JOB_AFTER_READ_PROBE, "base written at the ready edge of a dropped read");

    say($sformatf("PHASE apb: window write with its setup phase at the ready edge of a dropped write"));
    abandoned_then_next("write at the ready edge of a dropped write", 1'b1, ~after_write_window, ~AFTER_WRITE_DATA,
                        1'b1, '0, 0, 1'b0, 1'b1, after_write_window, AFTER_WRITE_DATA, NEXT_CARRIED_OUT, 1'b0, '0);
    apb_check(1'b0, after_write_window, 32'h8000_0000, 1'b0, "window written at the ready edge of a dropped write");
    write_window(BENCH_JOB_AFTER_WRITE_PROBE, int'(~AFTER_WRITE_DATA[7:0]));
    overlap_probe(BENCH_JOB_AFTER_WRITE, BENCH_JOB_AFTER_WRITE_PROBE,
                  "base written at the ready edge of a dropped write");

    say($sformatf("PHASE apb: read of ID with its setup phase at the ready edge of a dropped write"));
    abandoned_then_next("read at the ready edge of a dropped write", 1'b1, ~REG_ID, ~READ_BUS_DATA, 1'b1, '0, 0,
                        1'b0, 1'b0, REG_ID, READ_BUS_DATA, NEXT_CARRIED_OUT, 1'b0, ID_VALUE);

    say($sformatf("PHASE apb: read of CONFIG with its setup phase one edge after the ready edge of a dropped read"));
    abandoned_then_next("read one edge after the ready edge", 1'b0, REG_ID, '0, 1'b0, ID_VALUE, 1, 1'b0, 1'b0,
                        REG_CONFIG, '0, NEXT_CARRIED_OUT, 1'b0, CONFIG_VALUE);

    say($sformatf("PHASE apb: window write whose access phase meets the ready edge of a dropped read"));
    abandoned_then_next("access at the ready edge", 1'b0, REG_ID, '0, 1'b0, ID_VALUE, -1, 1'b0, 1'b1,
                        at_ready_window, 32'h0000_0077, NEXT_ENDS_AT_READY, 1'b0, '0);
    apb_check(1'b0, at_ready_window, 32'h0, 1'b0, "window of the access at the ready edge");

    say($sformatf("PHASE apb: window write whose access phase starts one edge before the ready edge"));
    abandoned_then_next("access from one edge before the ready edge", 1'b0, REG_UNMAPPED, '0, 1'b1, '0, -2, 1'b0,
                        1'b1, before_ready_window, 32'h0000_0088, NEXT_ENDS_AT_READY, 1'b0, '0);
    apb_check(1'b0, before_ready_window, 32'h0, 1'b0, "window of the access from one edge before the ready edge");

    say($sformatf("PHASE apb: setup phase alone at the ready edge of a dropped write"));
    abandoned_then_next("setup phase alone at the ready edge", 1'b1, REG_UNMAPPED, 32'h0000_0099, 1'b1, '0, 0, 1'b1,
                        1'b1, setup_alone_window, 32'h0000_00aa, NEXT_NO_READY, 1'b0, '0);
    apb_check(1'b0, setup_alone_window, 32'h0, 1'b0, "window of the setup phase alone");
  endtask

endmodule
