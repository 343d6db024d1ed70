// LANE last-update testbench

`timescale 1ns / 1ps

module ralu_lane_skip_tb;
  import ralu_pkg::*;

  localparam int MAX_CYCLES = 4096;
  localparam int MAX_REPORTED = 10;
  localparam int REISSUE_MIN = 6;
  localparam int RESULT_DELAY = 8;
  localparam int STAGE1_DELAY = 1;
  localparam int STAGE7_DELAY = 7;
  localparam int RANDOM_START = 240;
  localparam int RANDOM_END = 1800;
  localparam int DRAIN_CYCLES = 16;
  localparam int RULE_ROW = 90;
  localparam int RULE_CYCLE = 200;

  logic                        clk;
  logic                        rst_n;
  logic                        dec_valid;
  logic [SLOT_BITS-1:0]        dec_slot;
  logic [SLICE_BITS-1:0]       dec_data;
  logic                        iss_valid;
  logic [SLOT_BITS-1:0]        iss_slot;
  logic [ACC_ROW_BITS-1:0]     iss_row;
  logic [1:0]                  iss_op;
  logic                        iss_int;
  logic                        iss_first;
  logic                        iss_last;
  logic                        res_valid;
  logic [SLICE_BITS-1:0]       res_data;
  logic                        scan_en;
  logic [SCAN_CHAINS_LANE-1:0] scan_in;
  logic [SCAN_CHAINS_LANE-1:0] scan_out;

  ralu_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .dec_valid(dec_valid),
    .dec_slot(dec_slot),
    .dec_data(dec_data),
    .iss_valid(iss_valid),
    .iss_slot(iss_slot),
    .iss_row(iss_row),
    .iss_op(iss_op),
    .iss_int(iss_int),
    .iss_first(iss_first),
    .iss_last(iss_last),
    .res_valid(res_valid),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // probe accumulator macro ports
  logic [3:0]              low_write;
  logic [3:0]              high_write;
  logic [3:0]              low_read;
  logic [3:0]              high_read;
  logic [ACC_ROW_BITS-2:0] low_write_addr [4];
  logic [ACC_ROW_BITS-2:0] high_write_addr [4];
  logic [ACC_ROW_BITS-2:0] low_read_addr [4];
  logic [ACC_ROW_BITS-2:0] high_read_addr [4];

  assign low_write = {dut.u_acc3_low.write_enable, dut.u_acc2_low.write_enable, dut.u_acc1_low.write_enable,
                      dut.u_acc0_low.write_enable};
  assign high_write = {dut.u_acc3_high.write_enable, dut.u_acc2_high.write_enable, dut.u_acc1_high.write_enable,
                       dut.u_acc0_high.write_enable};
  assign low_read = {dut.u_acc3_low.read_enable, dut.u_acc2_low.read_enable, dut.u_acc1_low.read_enable,
                     dut.u_acc0_low.read_enable};
  assign high_read = {dut.u_acc3_high.read_enable, dut.u_acc2_high.read_enable, dut.u_acc1_high.read_enable,
                      dut.u_acc0_high.read_enable};
  assign low_write_addr = '{dut.u_acc0_low.write_addr, dut.u_acc1_low.write_addr, dut.u_acc2_low.write_addr,
                            dut.u_acc3_low.write_addr};
  assign high_write_addr = '{dut.u_acc0_high.write_addr, dut.u_acc1_high.write_addr, dut.u_acc2_high.write_addr,
                             dut.u_acc3_high.write_addr};
  assign low_read_addr = '{dut.u_acc0_low.read_addr, dut.u_acc1_low.read_addr, dut.u_acc2_low.read_addr,
                           dut.u_acc3_low.read_addr};
  assign high_read_addr = '{dut.u_acc0_high.read_addr, dut.u_acc1_high.read_addr, dut.u_acc2_high.read_addr,
                            dut.u_acc3_high.read_addr};

  // clock
  initial begin
    real period_ns;
    real half_period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    half_period_ns = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(half_period_ns * 1ns);
      clk = ~clk;
    end
  end

  // watchdog
  initial begin
    #(1ms);
    $display("BENCH FAIL watchdog expired");
    $fatal(1, "watchdog expired");
  end

  // schedule, one issue per cycle at most
  logic                    issue_valid [MAX_CYCLES];
  logic [ACC_ROW_BITS-1:0] issue_row [MAX_CYCLES];
  logic                    issue_first [MAX_CYCLES];
  logic                    issue_last [MAX_CYCLES];
  logic [SLOT_BITS-1:0]    issue_slot [MAX_CYCLES];
  logic [SLICE_BITS-1:0]   issue_data [MAX_CYCLES];

  // expected outputs by cycle
  logic                  expect_result [MAX_CYCLES];
  logic                  compare_result [MAX_CYCLES];
  logic [SLICE_BITS-1:0] expect_data [MAX_CYCLES];

  // row state of the schedule
  logic                  row_open [ACC_ROWS];
  logic                  row_unknown [ACC_ROWS];
  int                    row_issued [ACC_ROWS];
  logic [SLICE_BITS-1:0] row_sum [ACC_ROWS];

  bit rule_broken;
  int updates;
  int chunks;
  int forwarded;
  int skipped_writes;
  int writes;
  int last_cycle;
  int schedule_errors;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [SLICE_BITS-1:0] random_row_data();
    logic [SLICE_BITS-1:0] data;
    for (int element = 0; element < ALU_LANES; element++) begin
      data[element * ELEMENT_BITS +: ELEMENT_BITS] = next_random();
    end
    return data;
  endfunction

  function automatic logic [SLICE_BITS-1:0] add_rows(input logic [SLICE_BITS-1:0] left,
                                                     input logic [SLICE_BITS-1:0] right);
    logic [SLICE_BITS-1:0] sum;
    for (int element = 0; element < ALU_LANES; element++) begin
      sum[element * ELEMENT_BITS +: ELEMENT_BITS] = left[element * ELEMENT_BITS +: ELEMENT_BITS]
                                                    + right[element * ELEMENT_BITS +: ELEMENT_BITS];
    end
    return sum;
  endfunction

  // Add one update and its expected result. A schedule that breaks the SLICER's issue rules is an error of the
  // bench, except for the one update that breaks the last-update rule on purpose.
  task automatic schedule(input int cycle, input int row, input bit first, input bit last);
    logic [SLICE_BITS-1:0] data;
    if (cycle < 1 || cycle + RESULT_DELAY >= MAX_CYCLES || issue_valid[cycle]) begin
      schedule_errors++;
      $display("ERROR schedule: cycle %0d is taken or out of range (row %0d)", cycle, row);
      return;
    end
    if (cycle - row_issued[row] < REISSUE_MIN) begin
      schedule_errors++;
      $display("ERROR schedule: row %0d reissued at cycle %0d, %0d cycles after cycle %0d", row, cycle,
               cycle - row_issued[row], row_issued[row]);
      return;
    end
    if (first == row_open[row] && !(rule_broken && row == RULE_ROW && cycle == RULE_CYCLE)) begin
      schedule_errors++;
      $display("ERROR schedule: row %0d at cycle %0d has first %0b with a chunk %s", row, cycle, first,
               row_open[row] ? "open" : "closed");
      return;
    end

    data = random_row_data();
    issue_valid[cycle] = 1'b1;
    issue_row[cycle] = ACC_ROW_BITS'(row);
    issue_first[cycle] = first;
    issue_last[cycle] = last;
    issue_slot[cycle] = SLOT_BITS'(updates);
    issue_data[cycle] = data;
    updates++;
    if (cycle - row_issued[row] == REISSUE_MIN && !first) begin
      forwarded++;
    end
    row_issued[row] = cycle;

    // A non-first update of a closed row reads a row that was never written back, so its sum is unknown.
    if (first) begin
      row_sum[row] = data;
      row_unknown[row] = 1'b0;
      chunks++;
    end else begin
      row_sum[row] = add_rows(row_sum[row], data);
      row_unknown[row] |= !row_open[row];
    end
    row_open[row] = !last;
    if (last) begin
      expect_result[cycle + RESULT_DELAY] = 1'b1;
      compare_result[cycle + RESULT_DELAY] = !row_unknown[row];
      expect_data[cycle + RESULT_DELAY] = row_sum[row];
      skipped_writes++;
    end else begin
      writes++;
    end
    if (cycle > last_cycle) begin
      last_cycle = cycle;
    end
  endtask

  // directed rows
  task automatic schedule_directed();
    // same-row chains at distance 6, then a new chunk six cycles after a last update
    schedule(1, 3, 1, 0);
    schedule(7, 3, 0, 0);
    schedule(13, 3, 0, 0);
    schedule(19, 3, 0, 1);
    schedule(25, 3, 1, 0);
    schedule(31, 3, 0, 1);

    // distances of 7 and 9 in the high half
    schedule(2, 130, 1, 0);
    schedule(9, 130, 0, 0);
    schedule(18, 130, 0, 1);

    // single contributors
    schedule(3, 200, 1, 1);
    schedule(6, 0, 1, 1);

    // edges of the two halves
    schedule(4, 127, 1, 0);
    schedule(14, 127, 0, 0);
    schedule(24, 127, 0, 1);
    schedule(5, 128, 1, 0);
    schedule(11, 128, 0, 0);
    schedule(41, 128, 0, 1);
    schedule(12, 0, 1, 0);
    schedule(27, 0, 0, 1);
    schedule(8, 255, 1, 0);
    schedule(15, 255, 0, 0);
    schedule(21, 255, 0, 1);

    // eight rows of three contributors in flight together
    for (int index = 0; index < 8; index++) begin
      schedule(50 + index, 16 + 17 * index, 1, 0);
      schedule(58 + index, 16 + 17 * index, 0, 0);
      schedule(66 + index, 16 + 17 * index, 0, 1);
    end

    // A chunk opens six cycles after a single contributor of the same row, with no other row in between, and
    // its next update reads the accumulator at a distance of 7 or more.
    schedule(90, 60, 1, 1);
    schedule(96, 60, 1, 0);
    schedule(103, 60, 0, 1);
    schedule(130, 180, 1, 1);
    schedule(136, 180, 1, 0);
    schedule(150, 180, 0, 1);

    // distances of 70 and 30
    schedule(120, 60, 1, 0);
    schedule(190, 60, 0, 0);
    schedule(220, 60, 0, 1);

    // last-update rule, broken on request
    schedule(160, RULE_ROW, 1, 1);
    schedule(RULE_CYCLE, RULE_ROW, !rule_broken, 0);
    schedule(215, RULE_ROW, 0, 1);
  endtask

  // Random rows from a small set, so that they reissue often. A row six cycles after its last issue is preferred
  // half the time, to load the forwarding path. Open chunks are closed after the random part.
  task automatic schedule_random();
    int pool [20] = '{0, 1, 2, 3, 63, 64, 65, 100, 126, 127, 128, 129, 130, 160, 191, 192, 222, 254, 255, 33};
    int remaining [ACC_ROWS];
    int row;
    int open_rows;
    bit found;

    for (int index = 0; index < ACC_ROWS; index++) begin
      remaining[index] = 0;
    end
    for (int cycle = RANDOM_START; cycle < MAX_CYCLES - 2 * RESULT_DELAY; cycle++) begin
      open_rows = 0;
      foreach (pool[index]) begin
        open_rows += row_open[pool[index]];
      end
      if (cycle >= RANDOM_END && open_rows == 0) begin
        break;
      end
      if (cycle < RANDOM_END && next_random() % 8 >= 6) begin
        continue;
      end

      found = 1'b0;
      if (next_random() % 2 == 0) begin
        foreach (pool[index]) begin
          if (!found && row_open[pool[index]] && cycle - row_issued[pool[index]] == REISSUE_MIN) begin
            row = pool[index];
            found = 1'b1;
          end
        end
      end
      for (int attempt = 0; attempt < 8 && !found; attempt++) begin
        row = pool[next_random() % 20];
        found = cycle - row_issued[row] >= REISSUE_MIN && (cycle < RANDOM_END || row_open[row]);
      end
      if (!found) begin
        continue;
      end

      if (row_open[row]) begin
        remaining[row]--;
        schedule(cycle, row, 0, remaining[row] == 0);
      end else begin
        remaining[row] = int'(next_random() % 5);
        schedule(cycle, row, 1, remaining[row] == 0);
      end
    end
  endtask

  int errors;
  int checked_results;
  int checked_cycles;

  task automatic report(input string text);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("ERROR %s", text);
    end
  endtask

  // Check the macro enables and addresses of every update, one cycle after issue for the read and seven for the
  // write, and the result port eight cycles after issue.
  task automatic check_cycle(input int cycle);
    int read_cycle;
    int write_cycle;
    logic expect_read;
    logic expect_write;
    logic high;
    logic [ACC_ROW_BITS-2:0] address;

    read_cycle = cycle - STAGE1_DELAY;
    write_cycle = cycle - STAGE7_DELAY;

    // accumulator reads, for every update that is not a first
    expect_read = read_cycle >= 0 && issue_valid[read_cycle] && !issue_first[read_cycle];
    high = read_cycle >= 0 && issue_row[read_cycle][ACC_ROW_BITS-1];
    address = read_cycle >= 0 ? issue_row[read_cycle][ACC_ROW_BITS-2:0] : '0;
    if (low_read !== {4{expect_read && !high}} || high_read !== {4{expect_read && high}}) begin
      report($sformatf({"cycle %0d: read enables low %b high %b, expected %b for the issue of cycle %0d ",
                        "(row %0d, first %0b)"}, cycle, low_read, high_read, expect_read, read_cycle, {high, address},
                       read_cycle >= 0 && issue_first[read_cycle]));
    end
    for (int macro = 0; macro < 4; macro++) begin
      if (low_read[macro] === 1'b1 && low_read_addr[macro] !== address) begin
        report($sformatf("cycle %0d: u_acc%0d_low read address %0d, expected %0d", cycle, macro,
                         low_read_addr[macro], address));
      end
      if (high_read[macro] === 1'b1 && high_read_addr[macro] !== address) begin
        report($sformatf("cycle %0d: u_acc%0d_high read address %0d, expected %0d", cycle, macro,
                         high_read_addr[macro], address));
      end
    end

    // accumulator writes, for every update that is not a last
    expect_write = write_cycle >= 0 && issue_valid[write_cycle] && !issue_last[write_cycle];
    high = write_cycle >= 0 && issue_row[write_cycle][ACC_ROW_BITS-1];
    address = write_cycle >= 0 ? issue_row[write_cycle][ACC_ROW_BITS-2:0] : '0;
    if (low_write !== {4{expect_write && !high}} || high_write !== {4{expect_write && high}}) begin
      report($sformatf({"cycle %0d: write enables low %b high %b, expected %b for the issue of cycle %0d ",
                        "(row %0d, last %0b)"}, cycle, low_write, high_write, expect_write, write_cycle,
                       {high, address}, write_cycle >= 0 && issue_last[write_cycle]));
    end
    for (int macro = 0; macro < 4; macro++) begin
      if (low_write[macro] === 1'b1 && low_write_addr[macro] !== address) begin
        report($sformatf("cycle %0d: u_acc%0d_low write address %0d, expected %0d", cycle, macro,
                         low_write_addr[macro], address));
      end
      if (high_write[macro] === 1'b1 && high_write_addr[macro] !== address) begin
        report($sformatf("cycle %0d: u_acc%0d_high write address %0d, expected %0d", cycle, macro,
                         high_write_addr[macro], address));
      end
    end

    // result port
    if (res_valid !== expect_result[cycle]) begin
      report($sformatf("cycle %0d: res_valid %b, expected %b", cycle, res_valid, expect_result[cycle]));
    end else if (expect_result[cycle] && compare_result[cycle]) begin
      checked_results++;
      if (res_data !== expect_data[cycle]) begin
        report($sformatf("cycle %0d: res_data of the update of cycle %0d (row %0d)", cycle,
                         cycle - RESULT_DELAY, issue_row[cycle - RESULT_DELAY]));
        for (int element = 0; element < ALU_LANES; element++) begin
          if (res_data[element * ELEMENT_BITS +: ELEMENT_BITS]
              !== expect_data[cycle][element * ELEMENT_BITS +: ELEMENT_BITS] && errors <= MAX_REPORTED) begin
            $display("  element %0d: got %h expected %h", element, res_data[element * ELEMENT_BITS +: ELEMENT_BITS],
                     expect_data[cycle][element * ELEMENT_BITS +: ELEMENT_BITS]);
          end
        end
      end
    end
    if (scan_out !== '0) begin
      report($sformatf("cycle %0d: scan_out %b", cycle, scan_out));
    end
  endtask

  initial begin
    string rule;
    int seed;

    // read options
    if (!$value$plusargs("rule=%s", rule)) begin
      rule = "kept";
    end
    if (rule != "kept" && rule != "broken") begin
      $display("BENCH FAIL +rule=%s, expected kept or broken", rule);
      $fatal(1, "bad rule option");
    end
    rule_broken = rule == "broken";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545_F491 ^ 32'(seed);

    // build the schedule
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      issue_valid[cycle] = 1'b0;
      expect_result[cycle] = 1'b0;
      compare_result[cycle] = 1'b0;
    end
    for (int row = 0; row < ACC_ROWS; row++) begin
      row_open[row] = 1'b0;
      row_unknown[row] = 1'b0;
      row_issued[row] = -REISSUE_MIN;
    end
    updates = 0;
    chunks = 0;
    forwarded = 0;
    skipped_writes = 0;
    writes = 0;
    last_cycle = 0;
    schedule_errors = 0;
    schedule_directed();
    schedule_random();
    $display("schedule: %0d updates, %0d chunks, %0d cycles, %0d reissues at distance 6, %0d writes, %0d skipped",
             updates, chunks, last_cycle + 1, forwarded, writes, skipped_writes);
    if (schedule_errors != 0) begin
      $display("BENCH FAIL schedule breaks the issue rules");
      $fatal(1, "bad schedule");
    end
    if (rule_broken) begin
      $display("rule broken: row %0d issued at cycle %0d with iss_first low after its last update", RULE_ROW,
               RULE_CYCLE);
    end else begin
      $display("rule kept: every update after a last update is a first");
    end

    // reset with idle inputs
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    dec_valid = 1'b0;
    dec_slot = '0;
    dec_data = '0;
    iss_valid = 1'b0;
    iss_slot = '0;
    iss_row = '0;
    iss_op = OP_SUM;
    iss_int = 1'b1;
    iss_first = 1'b0;
    iss_last = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Each cycle checks what the last edge launched, then drives the row staged for the next cycle's issue and
    // the issue itself.
    errors = 0;
    checked_results = 0;
    checked_cycles = 0;
    for (int cycle = 0; cycle <= last_cycle + RESULT_DELAY + DRAIN_CYCLES; cycle++) begin
      @(negedge clk);
      check_cycle(cycle);
      checked_cycles++;

      dec_valid = cycle + 1 < MAX_CYCLES && issue_valid[cycle + 1];
      dec_slot = dec_valid ? issue_slot[cycle + 1] : '0;
      dec_data = dec_valid ? issue_data[cycle + 1] : '0;
      iss_valid = issue_valid[cycle];
      iss_slot = iss_valid ? issue_slot[cycle] : '0;
      iss_row = iss_valid ? issue_row[cycle] : '0;
      iss_first = iss_valid && issue_first[cycle];
      iss_last = iss_valid && issue_last[cycle];

      if (cycle % 500 == 0) begin
        $display("cycle %0d: %0d results checked, %0d errors", cycle, checked_results, errors);
      end
    end

    $display("%0d cycles, %0d updates, %0d results checked, %0d errors", checked_cycles, updates, checked_results,
             errors);
    if (errors != 0 || checked_results == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
