// APB bridge at core resets

`timescale 1ns / 1ps

module ralu_apb_bridge_tb;
  import ralu_pkg::*;

  // Edge n of apb_clk (n >= 1) lies at APB_START_NS + (n - 1) * APB_PERIOD_NS. The bench moves rst_n only at odd
  // multiples of 125 ps, and clk and apb_clk edges fall on even picoseconds, so a reset edge never meets a clock
  // edge and the order of events at an edge cannot decide a case.
  localparam real APB_PERIOD_NS = 5.0;
  localparam real APB_START_NS = 2.0;
  localparam real CLOCK_START_NS = 0.3;
  localparam real DRIVE_NS = 1.25;
  localparam real SAMPLE_NS = 3.75;
  localparam real LOOK_NS = 0.05;
  localparam real SPLIT_NS = 0.125;
  localparam real DEPOSIT_NS = 0.25;
  localparam real RELEASE_NS = 0.25;
  localparam real PHASE_FIRST_NS = 0.125;
  localparam real PHASE_STEP_NS = 0.25;
  localparam int PHASES = 20;

  // reset lengths, the specification's minimum for rst_n and apb_rst_n
  localparam real CORE_RESET_NS = 20.0;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_RESTART_EDGES = 6;

  // limits of the bench
  localparam int WAIT_LIMIT = 50;
  localparam int DETAILED_ERRORS = 40;
  localparam int SPLIT_EDGES = 4;
  localparam int SPLIT_SEARCH = 12;
  localparam int FALL_FIRST = -1;
  localparam int FALL_LAST = 7;
  localparam int RISE_FIRST = -2;
  localparam int RISE_LAST = 5;
  localparam int RISE_LEAD = 8;

  // edges of the rules under test, counted from the reset edge
  localparam int READY_EDGE = 3;
  localparam int ERROR_WAITS = 2;
  localparam int FALL_DONE_EDGE = 3;
  localparam int REQUEST_LOW_EDGE = 2;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_ABORT = 12'h020;
  localparam logic [11:0] REG_WINDOW_CUT = 12'h41c;
  localparam logic [11:0] REG_WINDOW_CHECK = 12'h414;
  localparam logic [31:0] ID_VALUE = 32'h5241_4c55;
  localparam logic [31:0] CUT_JOB = 32'd7;
  localparam logic [31:0] CUT_BASE = 32'h20;
  localparam logic [31:0] CHECK_BASE = 32'h40;
  localparam logic [31:0] NO_WINDOW = 32'h0;
  localparam logic [31:0] WINDOW_VALID = 32'h8000_0000;

  // transfers
  localparam int KIND_ID_READ = 0;
  localparam int KIND_WINDOW_WRITE = 1;
  localparam int KIND_ABORT = 2;
  localparam int KIND_WINDOW_READ = 3;

  // bridge state codes
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_REQUEST = 2'd1;
  localparam logic [1:0] STATE_RESPOND = 2'd2;
  localparam logic [1:0] STATE_FINISH = 2'd3;

  // flop groups of a split, by bit of a mask
  localparam int GROUPS = 6;
  localparam int GROUP_STATE_LOW = 0;
  localparam int GROUP_STATE_HIGH = 1;
  localparam int GROUP_REQUEST = 2;
  localparam int GROUP_READY = 3;
  localparam int GROUP_ERROR = 4;
  localparam int GROUP_DATA = 5;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  typedef struct {
    logic        completed;
    logic        error;
    logic [31:0] data;
    int          access_edge;
    int          done_edge;
  } result_t;

  typedef struct packed {
    logic [1:0]  state;
    logic        request;
    logic        ready;
    logic        error;
    logic [31:0] data;
  } handshake_t;

  // clocks and resets
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_sample = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  int   apb_edge = 0;
  int   core_falls = 0;
  int   last_rise_edge = 0;

  // ports
  logic                   ig_valid = 1'b0;
  logic                   ig_ready;
  logic [BEAT_BITS-1:0]   ig_data = '0;
  logic [DESC_BITS-1:0]   ig_desc = '0;
  logic                   ig_last = 1'b0;
  logic                   eg_valid;
  logic                   eg_ready = 1'b1;
  logic [BEAT_BITS-1:0]   eg_data;
  logic [DESC_BITS-1:0]   eg_desc;
  logic                   eg_last;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en = 1'b0;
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

  // probe the bridge and the registers
  logic [1:0] bridge_state;
  logic       bridge_request;
  logic       bridge_access;
  logic       bridge_acknowledge;
  logic       bridge_response_error;
  logic [31:0] bridge_response_data;

  assign bridge_state = dut.u_apb_bridge.state;
  assign bridge_request = dut.u_apb_bridge.request;
  assign bridge_access = dut.u_apb_bridge.access_seen;
  assign bridge_acknowledge = dut.u_apb_bridge.acknowledge_seen;
  assign bridge_response_error = dut.u_apb_bridge.response_error;
  assign bridge_response_data = dut.u_apb_bridge.response_data;

  // run state
  int errors = 0;
  int detailed_errors = DETAILED_ERRORS;
  int cases = 0;
  int deposit_edge = -1;
  int reference_edge = 0;
  string reference_name = "the start";
  int low_from = 0;
  int low_until = -1;
  bit request_stray = 1'b0;
  bit request_high = 1'b0;
  bit finished = 1'b0;
  string case_label = "start";
  handshake_t deposit_value;
  access_t carried [$];
  access_t expected [$];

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
    if (errors <= detailed_errors) begin
      $display("ERROR %0.3f ns, %s: %s", $realtime, case_label, message);
    end else if (errors == detailed_errors + 1) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("SUMMARY %0d cases, %0d errors", cases, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // clocks
  initial begin : core_clock
    real period_ns;
    real half_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    half_ns = 0.002 * $rtoi(period_ns * 250.0 + 0.5);
    #(CLOCK_START_NS);
    forever begin
      clk = 1'b1;
      #(half_ns);
      clk = 1'b0;
      #(half_ns);
    end
  end

  initial begin : apb_clock
    #(APB_START_NS);
    forever begin
      apb_edge++;
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(SAMPLE_NS - APB_PERIOD_NS / 2.0);
      apb_sample = 1'b1;
      #(APB_PERIOD_NS - SAMPLE_NS);
      apb_sample = 1'b0;
    end
  end

  // watchdog
  initial begin
    #(3ms);
    fail("watchdog expired");
    finish_run();
  end

  function automatic realtime edge_time(int edge_number);
    return APB_START_NS + (edge_number - 1) * APB_PERIOD_NS;
  endfunction

  function automatic real phase_ns(int phase_index);
    return PHASE_FIRST_NS + phase_index * PHASE_STEP_NS;
  endfunction

  task automatic wait_until(realtime target);
    if (target < $realtime) begin
      fail($sformatf("bench schedule is late for %0.3f ns", target));
      finish_run();
    end
    #(target - $realtime);
  endtask

  // The outputs that the master takes at edge n are read 1.25 ns before it, and inputs change 1.25 ns after an edge.
  task automatic at_sample(int edge_number);
    wait_until(edge_time(edge_number) - (APB_PERIOD_NS - SAMPLE_NS));
  endtask

  task automatic after_edge(int edge_number);
    wait_until(edge_time(edge_number) + DRIVE_NS);
  endtask

  task automatic set_core_reset(logic level, realtime at);
    wait_until(at);
    rst_n = level;
    if (level) begin
      last_rise_edge = apb_edge;
    end else begin
      core_falls++;
    end
  endtask

  // describe accesses and states
  function automatic access_t kind_access(int kind);
    case (kind)
      KIND_ID_READ: return '{write: 1'b0, address: REG_ID, data: '0};
      KIND_WINDOW_WRITE: return '{write: 1'b1, address: REG_WINDOW_CUT, data: CUT_BASE};
      KIND_ABORT: return '{write: 1'b1, address: REG_ABORT, data: CUT_JOB};
      default: return '{write: 1'b0, address: REG_WINDOW_CUT, data: '0};
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_ID_READ: return "ID read";
      KIND_WINDOW_WRITE: return "JOB_WINDOW[7] write";
      KIND_ABORT: return "ABORT write";
      default: return "JOB_WINDOW[7] read";
    endcase
  endfunction

  // read data of a carried-out read, with no window open
  function automatic logic [31:0] read_value(int kind);
    return kind == KIND_ID_READ ? ID_VALUE : NO_WINDOW;
  endfunction

  function automatic string access_text(access_t request);
    if (request.write) begin
      return $sformatf("write of %h with %h", request.address, request.data);
    end
    return $sformatf("read of %h", request.address);
  endfunction

  function automatic string state_name(logic [1:0] state);
    case (state)
      STATE_IDLE: return "IDLE";
      STATE_REQUEST: return "REQUEST";
      STATE_RESPOND: return "RESPOND";
      STATE_FINISH: return "FINISH";
      default: return "unknown";
    endcase
  endfunction

  function automatic string handshake_text(handshake_t value);
    return $sformatf("%s request %b pready %b pslverr %b prdata %h", state_name(value.state), value.request,
                     value.ready, value.error, value.data);
  endfunction

  // record what the core carries out after its last reset
  always @(negedge clk) begin
    if (dut.u_registers.rst_n !== 1'b1) begin
      carried.delete();
      expected.delete();
    end else if (dut.u_registers.decode === 1'b1) begin
      carried.push_back({dut.u_registers.access_write, dut.u_registers.access_addr, dut.u_registers.access_wdata});
    end
  end

  // Check the request at every sample. The cycle after a deposit is skipped, because the bench has set it.
  always @(posedge apb_sample) begin
    if (apb_edge != deposit_edge && bridge_request === 1'b1 && bridge_state !== STATE_REQUEST) begin
      if (!request_stray) begin
        fail($sformatf("request is 1 in bridge state %s after apb_clk edge %0d from %s",
                       state_name(bridge_state), apb_edge - reference_edge, reference_name));
      end
      request_stray = 1'b1;
    end else begin
      request_stray = 1'b0;
    end
    if (apb_edge >= low_from && apb_edge <= low_until && bridge_request !== 1'b0) begin
      if (!request_high) begin
        fail($sformatf("request is %b after apb_clk edge %0d from the fall of rst_n", bridge_request,
                       apb_edge - low_from + REQUEST_LOW_EDGE));
      end
      request_high = 1'b1;
    end else begin
      request_high = 1'b0;
    end
  end

  // Drive a transfer whose access phase is first sampled at access_edge, and wait for apb_pready. The bus keeps
  // its address and data after the transfer.
  task automatic transfer(input access_t request, input int access_edge, output result_t result);
    int falls;
    int edge_number;
    logic clean;
    result.completed = 1'b0;
    result.error = 1'b0;
    result.data = '0;
    result.access_edge = access_edge;
    result.done_edge = 0;
    after_edge(access_edge - 2);
    falls = core_falls;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request.write;
    apb_paddr = request.address;
    apb_pwdata = request.data;
    after_edge(access_edge - 1);
    apb_penable = 1'b1;
    for (edge_number = access_edge; edge_number < access_edge + WAIT_LIMIT; edge_number++) begin
      at_sample(edge_number);
      if (apb_pready === 1'b1) begin
        result.completed = 1'b1;
        result.error = apb_pslverr;
        result.data = apb_prdata;
        result.done_edge = edge_number;
        break;
      end
    end
    after_edge(result.completed ? result.done_edge : access_edge + WAIT_LIMIT - 1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // only a transfer answered without error, wholly after the last core reset, may reach the core
    clean = falls == core_falls && rst_n === 1'b1 && access_edge > last_rise_edge;
    if (result.completed && result.error === 1'b0 && clean) begin
      expected.push_back(request);
    end
  endtask

  function automatic logic judge_normal(string what, access_t request, logic [31:0] read_data, result_t result);
    if (!result.completed) begin
      fail($sformatf("%s got no apb_pready in %0d apb_clk cycles", what, WAIT_LIMIT));
    end else if (result.error !== 1'b0) begin
      fail($sformatf("%s completed at edge %0d with pslverr %b, expected 0", what, result.done_edge, result.error));
    end else if (!request.write && result.data !== read_data) begin
      fail($sformatf("%s returned %h, expected %h", what, result.data, read_data));
    end else begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic judge_error(string what, result_t result, int last_edge);
    if (!result.completed) begin
      fail($sformatf("%s got no apb_pready in %0d apb_clk cycles", what, WAIT_LIMIT));
    end else if (result.done_edge > last_edge) begin
      fail($sformatf("%s completed at edge %0d, later than edge %0d", what, result.done_edge, last_edge));
    end else if (result.error !== 1'b1) begin
      fail($sformatf("%s completed with pslverr %b, expected 1", what, result.error));
    end else if (result.data !== '0) begin
      fail($sformatf("%s completed with pslverr 1 and prdata %h, expected 0", what, result.data));
    end else begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Reset both sides together at their minimum lengths
  task automatic clean_start();
    int edge_number;
    edge_number = apb_edge + 1;
    wait_until(edge_time(edge_number) + PHASE_FIRST_NS);
    apb_rst_n = 1'b0;
    set_core_reset(1'b0, edge_time(edge_number) + PHASE_FIRST_NS);
    set_core_reset(1'b1, edge_time(edge_number) + PHASE_FIRST_NS + CORE_RESET_NS);
    apb_rst_n = 1'b1;
    after_edge(last_rise_edge + APB_RESTART_EDGES);
  endtask

  // Reset the APB side alone, so that the checks can go on after a bridge that hangs
  task automatic recover_bridge();
    say($sformatf("  %s: APB reset alone to go on", case_label));
    after_edge(apb_edge + 1);
    apb_rst_n = 1'b0;
    after_edge(apb_edge + APB_RESET_CYCLES);
    apb_rst_n = 1'b1;
    after_edge(apb_edge + APB_RESTART_EDGES);
  endtask

  function automatic logic same_access(access_t first, access_t second);
    return first.write == second.write && first.address == second.address
           && (!first.write || first.data == second.data);
  endfunction

  // Match what the core carried out after its reset against the transfers answered without error, in order
  task automatic check_carried();
    int match;
    while (carried.size() > 0) begin
      match = -1;
      foreach (expected[index]) begin
        if (match < 0 && same_access(carried[0], expected[index])) begin
          match = index;
        end
      end
      if (match < 0) begin
        fail($sformatf("the core carried out a %s after the core reset that no transfer answered without error",
                       access_text(carried[0])));
      end else begin
        repeat (match) begin
          fail($sformatf("the core did not carry out the %s", access_text(expected[0])));
          void'(expected.pop_front());
        end
        void'(expected.pop_front());
      end
      void'(carried.pop_front());
    end
    while (expected.size() > 0) begin
      fail($sformatf("the core did not carry out the %s", access_text(expected[0])));
      void'(expected.pop_front());
    end
  endtask

  // After a core reset: an ID read from first_access_edge, the cut job's window, a window write and its read-back,
  // and what the core carried out
  task automatic check_after_reset(logic [31:0] cut_window, int first_access_edge);
    result_t result;
    access_t request;
    if (first_access_edge < apb_edge + 3) begin
      first_access_edge = apb_edge + 3;
    end
    request = kind_access(KIND_ID_READ);
    transfer(request, first_access_edge, result);
    if (!judge_normal($sformatf("the ID read at edge %0d after the core reset", first_access_edge - last_rise_edge),
                      request, ID_VALUE, result) && !result.completed) begin
      recover_bridge();
    end
    request = kind_access(KIND_WINDOW_READ);
    transfer(request, apb_edge + 3, result);
    if (!judge_normal("the JOB_WINDOW[7] read-back", request, cut_window, result) && !result.completed) begin
      recover_bridge();
    end
    request = '{write: 1'b1, address: REG_WINDOW_CHECK, data: CHECK_BASE};
    transfer(request, apb_edge + 3, result);
    if (!judge_normal("the JOB_WINDOW[5] write", request, '0, result) && !result.completed) begin
      recover_bridge();
    end
    request = '{write: 1'b0, address: REG_WINDOW_CHECK, data: '0};
    transfer(request, apb_edge + 3, result);
    if (!judge_normal("the JOB_WINDOW[5] read-back", request, WINDOW_VALID, result) && !result.completed) begin
      recover_bridge();
    end
    after_edge(apb_edge + 1);
    check_carried();
  endtask

  // Start each case of the reset sweeps from a quiet bridge
  task automatic quiet_start();
    if (bridge_state !== STATE_IDLE || bridge_request !== 1'b0 || bridge_acknowledge !== 1'b0 || rst_n !== 1'b1) begin
      fail($sformatf("the bridge is not idle at the start (state %s, request %b, acknowledge %b)",
                     state_name(bridge_state), bridge_request, bridge_acknowledge));
      clean_start();
    end
  endtask

  // The release 1.3 bridge's next handshake flops. Only IDLE and REQUEST read the core reset state.
  function automatic handshake_t step(handshake_t now, logic access, logic acknowledge, logic response_error,
                                      logic [31:0] response_data, logic core_ready);
    handshake_t next;
    next = now;
    if (now.state == STATE_IDLE && access && !core_ready) begin
      next.state = STATE_RESPOND;
      next.ready = 1'b1;
      next.error = 1'b1;
    end else if (now.state == STATE_IDLE && access && !acknowledge) begin
      next.state = STATE_REQUEST;
      next.request = 1'b1;
    end else if (now.state == STATE_REQUEST && !core_ready) begin
      next.state = STATE_RESPOND;
      next.request = 1'b0;
      next.ready = 1'b1;
      next.error = 1'b1;
    end else if (now.state == STATE_REQUEST && acknowledge) begin
      next.state = STATE_RESPOND;
      next.request = 1'b0;
      next.ready = 1'b1;
      next.error = response_error;
      next.data = response_data;
    end
    return next;
  endfunction

  function automatic logic [GROUPS-1:0] differing(handshake_t ready_step, handshake_t reset_step);
    logic [GROUPS-1:0] groups;
    groups[GROUP_STATE_LOW] = ready_step.state[0] != reset_step.state[0];
    groups[GROUP_STATE_HIGH] = ready_step.state[1] != reset_step.state[1];
    groups[GROUP_REQUEST] = ready_step.request != reset_step.request;
    groups[GROUP_READY] = ready_step.ready != reset_step.ready;
    groups[GROUP_ERROR] = ready_step.error != reset_step.error;
    groups[GROUP_DATA] = ready_step.data != reset_step.data;
    return groups;
  endfunction

  function automatic handshake_t mix(handshake_t ready_step, handshake_t reset_step, logic [GROUPS-1:0] mask);
    handshake_t value;
    value.state[0] = mask[GROUP_STATE_LOW] ? reset_step.state[0] : ready_step.state[0];
    value.state[1] = mask[GROUP_STATE_HIGH] ? reset_step.state[1] : ready_step.state[1];
    value.request = mask[GROUP_REQUEST] ? reset_step.request : ready_step.request;
    value.ready = mask[GROUP_READY] ? reset_step.ready : ready_step.ready;
    value.error = mask[GROUP_ERROR] ? reset_step.error : ready_step.error;
    value.data = mask[GROUP_DATA] ? reset_step.data : ready_step.data;
    return value;
  endfunction

  function automatic handshake_t bridge_now();
    handshake_t value;
    value.state = bridge_state;
    value.request = bridge_request;
    value.ready = apb_pready;
    value.error = apb_pslverr;
    value.data = apb_prdata;
    return value;
  endfunction

  // Write the split state into the bridge's flops, each of which keeps it until the bridge next assigns it. A
  // variable released from a force keeps the forced value in the simulator, as the standard has it, but Verilator
  // returns it to its last assignment, so Verilator gets plain writes instead.
  task automatic deposit(handshake_t value);
`ifdef VERILATOR
    case (value.state)
      STATE_IDLE: dut.u_apb_bridge.state = dut.u_apb_bridge.IDLE;
      STATE_REQUEST: dut.u_apb_bridge.state = dut.u_apb_bridge.REQUEST;
      STATE_RESPOND: dut.u_apb_bridge.state = dut.u_apb_bridge.RESPOND;
      default: dut.u_apb_bridge.state = dut.u_apb_bridge.FINISH;
    endcase
    dut.u_apb_bridge.request = value.request;
    dut.u_apb_bridge.apb_pready = value.ready;
    dut.u_apb_bridge.apb_pslverr = value.error;
    dut.u_apb_bridge.apb_prdata = value.data;
    #(RELEASE_NS);
`else
    deposit_value = value;
    case (value.state)
      STATE_IDLE: force dut.u_apb_bridge.state = dut.u_apb_bridge.IDLE;
      STATE_REQUEST: force dut.u_apb_bridge.state = dut.u_apb_bridge.REQUEST;
      STATE_RESPOND: force dut.u_apb_bridge.state = dut.u_apb_bridge.RESPOND;
      default: force dut.u_apb_bridge.state = dut.u_apb_bridge.FINISH;
    endcase
    force dut.u_apb_bridge.request = deposit_value.request;
    force dut.u_apb_bridge.apb_pready = deposit_value.ready;
    force dut.u_apb_bridge.apb_pslverr = deposit_value.error;
    force dut.u_apb_bridge.apb_prdata = deposit_value.data;
    #(RELEASE_NS);
    release dut.u_apb_bridge.state;
    release dut.u_apb_bridge.request;
    release dut.u_apb_bridge.apb_pready;
    release dut.u_apb_bridge.apb_pslverr;
    release dut.u_apb_bridge.apb_prdata;
`endif
  endtask

  // One split case. The transfer's split_index-th edge at which the bridge reads the core reset state is the split
  // edge, and rst_n falls just before or just after it. Each group of flops set in mask takes the value for a core
  // in reset, the others the value for a core out of reset.
  task automatic split_case(input int kind, input int split_index, input logic fall_before,
                            input logic [GROUPS-1:0] mask, output logic found, output logic [GROUPS-1:0] groups,
                            output string condition, output handshake_t split_value);
    access_t request;
    result_t result;
    int access_edge;
    int split_edge;
    int seen;
    realtime fall_time;
    handshake_t now;
    handshake_t ready_step;
    handshake_t reset_step;
    handshake_t taken;
    request = kind_access(kind);
    found = 1'b0;
    groups = '0;
    condition = "none";
    split_value = '0;
    clean_start();
    access_edge = apb_edge + 3;
    fork
      transfer(request, access_edge, result);
      begin
        seen = 0;
        for (split_edge = access_edge + 1; split_edge < access_edge + SPLIT_SEARCH; split_edge++) begin
          at_sample(split_edge);
          now = bridge_now();
          ready_step = step(now, bridge_access, bridge_acknowledge, bridge_response_error, bridge_response_data,
                            1'b1);
          reset_step = step(now, bridge_access, bridge_acknowledge, bridge_response_error, bridge_response_data,
                            1'b0);
          groups = differing(ready_step, reset_step);
          if (groups != '0) begin
            seen++;
            if (seen == split_index) begin
              found = 1'b1;
              break;
            end
          end
        end
        if (found) begin
          if (now.state == STATE_IDLE) begin
            condition = "IDLE with the access seen";
          end else if (bridge_acknowledge) begin
            condition = "REQUEST with the acknowledge seen";
          end else begin
            condition = "REQUEST, waiting";
          end
          fall_time = edge_time(split_edge) + (fall_before ? -SPLIT_NS : SPLIT_NS);
          set_core_reset(1'b0, fall_time);
          wait_until(edge_time(split_edge) + DEPOSIT_NS);

          // check the model against the bridge's own step at the split edge
          taken = bridge_now();
          if (taken != ready_step && (!fall_before || taken != reset_step)) begin
            fail($sformatf("the bridge stepped from %s to %s, which the model gives for neither core state",
                           handshake_text(now), handshake_text(taken)));
          end
          split_value = mix(ready_step, reset_step, mask & groups);
          deposit_edge = split_edge;
          reference_edge = split_edge;
          reference_name = "the split edge";
          deposit(split_value);
          if (bridge_now() != split_value) begin
            fail($sformatf("the bridge holds %s after the deposit of %s", handshake_text(bridge_now()),
                           handshake_text(split_value)));
          end
          set_core_reset(1'b1, fall_time + CORE_RESET_NS);
        end
      end
    join
    deposit_edge = -1;
    if (!found) begin
      fail($sformatf("the %s has fewer than %0d edges that read the core reset state", kind_name(kind),
                     split_index));
    end else begin
      if (!result.completed) begin
        fail($sformatf("the cut %s got no apb_pready in %0d apb_clk cycles", kind_name(kind), WAIT_LIMIT));
        recover_bridge();
      end
      check_after_reset(NO_WINDOW, last_rise_edge + READY_EDGE);
    end
  endtask

  // Every split state of each split edge of a JOB_WINDOW write and of an ABORT, with rst_n falling before and
  // after the edge
  task automatic split_test();
    int kinds [2];
    logic found;
    logic [GROUPS-1:0] groups;
    logic [GROUPS-1:0] learned;
    logic [GROUPS-1:0] mask;
    string condition;
    string first_condition;
    string side;
    handshake_t split_value;
    int errors_before;
    int states;
    int failed;
    kinds[0] = KIND_WINDOW_WRITE;
    kinds[1] = KIND_ABORT;
    say("PHASE split: the bridge started from every split state of a core reset at one apb_clk edge");
    foreach (kinds[k]) begin
      for (int early = 1; early >= 0; early--) begin
        if (early != 0) begin
          side = "before";
        end else begin
          side = "after";
        end
        for (int split_index = 1; split_index <= SPLIT_EDGES; split_index++) begin
          mask = '1;
          learned = '0;
          states = 0;
          failed = 0;
          first_condition = "";
          forever begin
            case_label = $sformatf("split %s, edge %0d, rst_n %s the edge, mask %b", kind_name(kinds[k]),
                                   split_index, side, mask);
            errors_before = errors;
            split_case(kinds[k], split_index, early != 0, mask, found, groups, condition, split_value);
            cases++;
            if (!found) begin
              break;
            end
            if (states == 0) begin
              learned = groups;
              first_condition = condition;
            end else if (groups != learned || condition != first_condition) begin
              fail($sformatf("the split edge changed from %s (groups %b) to %s (groups %b)", first_condition,
                             learned, condition, groups));
            end
            states++;
            if (errors != errors_before) begin
              failed++;
              say($sformatf("  failed from %s", handshake_text(split_value)));
            end
            if ((mask & learned) == '0) begin
              break;
            end
            mask = ((mask & learned) - 1'b1) & learned;
          end
          say($sformatf("SPLIT %s, edge %0d of the transfer (%s), rst_n %0.3f ns %s it: %0d states, %0d failed",
                        kind_name(kinds[k]), split_index, first_condition, SPLIT_NS, side, states, failed));
        end
      end
    end
  endtask

  // One fall case. The transfer's setup phase is sampled at edge S, and rst_n falls offset cycles and a phase
  // after S.
  task automatic fall_case(int kind, int offset, int phase_index);
    access_t request;
    result_t result;
    int setup_edge;
    int fall_edge;
    realtime fall_time;
    logic ready_at_fall;
    logic answer_first;
    logic waiting;
    logic [31:0] read_data;
    string what;
    request = kind_access(kind);
    quiet_start();

    // open the cut job's window first, so that a JOB_WINDOW read has data to lose
    read_data = read_value(kind);
    if (kind == KIND_WINDOW_READ) begin
      transfer(kind_access(KIND_WINDOW_WRITE), apb_edge + 3, result);
      void'(judge_normal("the JOB_WINDOW[7] write before the fall", kind_access(KIND_WINDOW_WRITE), '0, result));
      read_data = WINDOW_VALID;
    end
    setup_edge = apb_edge + 2;
    fall_edge = setup_edge + offset;
    fall_time = edge_time(fall_edge) + phase_ns(phase_index);
    fork
      transfer(request, setup_edge + 1, result);
      begin
        wait_until(edge_time(fall_edge) + LOOK_NS);
        ready_at_fall = apb_pready === 1'b1;
        answer_first = bridge_state === STATE_REQUEST && bridge_acknowledge === 1'b1;
        low_from = fall_edge + REQUEST_LOW_EDGE;
        reference_edge = fall_edge;
        reference_name = "the fall of rst_n";
        low_until = fall_edge + 1000;
        set_core_reset(1'b0, fall_time);
        set_core_reset(1'b1, fall_time + CORE_RESET_NS);
        low_until = last_rise_edge + READY_EDGE;
      end
    join

    // judge the cut transfer
    waiting = edge_time(setup_edge) + DRIVE_NS < fall_time;
    what = $sformatf("the %s", kind_name(kind));
    if (result.completed && result.done_edge <= fall_edge) begin
      void'(judge_normal({what, ", done before the fall,"}, request, read_data, result));
    end else if (ready_at_fall) begin
      if (result.done_edge != fall_edge + 1) begin
        fail($sformatf("%s had apb_pready 1 at the fall but completed at edge %0d after it", what,
                       result.done_edge - fall_edge));
      end
      void'(judge_normal({what, ", with apb_pready 1 at the fall,"}, request, read_data, result));
    end else if (waiting && answer_first) begin
      void'(judge_normal({what, ", answered by the core before the fall reached the bridge,"}, request,
                         read_data, result));
      if (result.done_edge > fall_edge + FALL_DONE_EDGE) begin
        fail($sformatf("%s completed at edge %0d after the fall", what, result.done_edge - fall_edge));
      end
    end else if (waiting) begin
      void'(judge_error({what, ", waiting at the fall,"}, result, fall_edge + FALL_DONE_EDGE));
    end else begin
      void'(judge_error({what, ", started in reset,"}, result, result.access_edge + ERROR_WAITS));
    end
    check_after_reset(NO_WINDOW, last_rise_edge + READY_EDGE);
    low_until = -1;
  endtask

  task automatic fall_test();
    int kinds [3];
    int errors_before;
    int failed;
    kinds[0] = KIND_ID_READ;
    kinds[1] = KIND_WINDOW_WRITE;
    kinds[2] = KIND_WINDOW_READ;
    say("PHASE fall: rst_n falls in every cycle of a transfer at every phase of apb_clk");
    foreach (kinds[k]) begin
      for (int offset = FALL_FIRST; offset <= FALL_LAST; offset++) begin
        failed = 0;
        for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
          case_label = $sformatf("fall %s, setup + %0d cycles + %0.3f ns", kind_name(kinds[k]), offset,
                                 phase_ns(phase_index));
          errors_before = errors;
          fall_case(kinds[k], offset, phase_index);
          cases++;
          if (errors != errors_before) begin
            failed++;
          end
        end
        say($sformatf("FALL %s, rst_n falls %0d cycles after the setup edge: %0d phases, %0d failed",
                      kind_name(kinds[k]), offset, PHASES, failed));
      end
    end
  endtask

  // One rise case. rst_n rises a phase after edge R, and the transfer's access phase is first sampled at R + offset.
  task automatic rise_case(int kind, int offset, int phase_index);
    access_t request;
    result_t result;
    int rise_edge;
    realtime rise_time;
    logic [31:0] cut_window;
    string what;
    request = kind_access(kind);
    quiet_start();
    rise_edge = apb_edge + RISE_LEAD;
    rise_time = edge_time(rise_edge) + phase_ns(phase_index);
    reference_edge = rise_edge;
    reference_name = "the rise of rst_n";
    fork
      transfer(request, rise_edge + offset, result);
      begin
        set_core_reset(1'b0, rise_time - CORE_RESET_NS);
        set_core_reset(1'b1, rise_time);
      end
    join
    what = $sformatf("the %s first sampled at edge %0d after the rise", kind_name(kind), offset);
    cut_window = NO_WINDOW;
    if (offset >= READY_EDGE) begin
      void'(judge_normal(what, request, read_value(kind), result));
      if (kind == KIND_WINDOW_WRITE) begin
        cut_window = WINDOW_VALID;
      end
    end else begin
      void'(judge_error(what, result, result.access_edge + ERROR_WAITS));
    end
    check_after_reset(cut_window, apb_edge + 3);
  endtask

  task automatic rise_test();
    int kinds [2];
    int errors_before;
    int failed;
    kinds[0] = KIND_ID_READ;
    kinds[1] = KIND_WINDOW_WRITE;
    say("PHASE rise: accesses around the rise of rst_n at every phase of apb_clk");
    foreach (kinds[k]) begin
      for (int offset = RISE_FIRST; offset <= RISE_LAST; offset++) begin
        failed = 0;
        for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
          case_label = $sformatf("rise %s, access at edge %0d after the rise at %0.3f ns", kind_name(kinds[k]),
                                 offset, phase_ns(phase_index));
          errors_before = errors;
          rise_case(kinds[k], offset, phase_index);
          cases++;
          if (errors != errors_before) begin
            failed++;
          end
        end
        say($sformatf("RISE %s, access phase first sampled at edge %0d after the rise: %0d phases, %0d failed",
                      kind_name(kinds[k]), offset, PHASES, failed));
      end
    end
  endtask

  // run
  initial begin : run
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (!$value$plusargs("errors=%d", detailed_errors)) begin
      detailed_errors = DETAILED_ERRORS;
    end
    say($sformatf("PHASE start: test %s", test));
    if (dut.u_apb_bridge.IDLE != STATE_IDLE || dut.u_apb_bridge.REQUEST != STATE_REQUEST
        || dut.u_apb_bridge.RESPOND != STATE_RESPOND || dut.u_apb_bridge.FINISH != STATE_FINISH) begin
      fail("the bridge's state codes differ from the bench's");
    end
    clean_start();
    case (test)
      "split": begin
        split_test();
      end
      "edges": begin
        fall_test();
        rise_test();
      end
      "all": begin
        split_test();
        fall_test();
        rise_test();
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    finish_run();
  end

endmodule
