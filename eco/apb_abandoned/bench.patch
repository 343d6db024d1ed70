Bench of release 1.1.1: +test=apb also places a next transfer at, before and after the ready edge of an
abandoned one, cases (a) to (e) of eco/apb_abandoned/README.rst.

--- a/tb/ralu_tb.sv
+++ b/tb/ralu_tb.sv
@@ -1131,6 +1131,7 @@
     end else if (test_name == "apb") begin
       apb_changed_bus_sequences();
       window_base_sequences();
+      abandoned_next_sequences();
     end else if (test_name == "backpressure") begin
       early_chunk_sequences();
     end
@@ -2019,4 +2020,234 @@
     overlap_probe(BENCH_JOB_BASE_CHANGED, BENCH_JOB_BASE_LATE, "window write with late data");
   endtask
 
+  // the next transfer placed around the ready edge of an abandoned one
+  localparam int BENCH_JOB_AFTER_READ = 52;
+  localparam int BENCH_JOB_AFTER_WRITE = 53;
+  localparam int BENCH_JOB_ACCESS_AT_READY = 54;
+  localparam int BENCH_JOB_ACCESS_BEFORE_READY = 55;
+  localparam int BENCH_JOB_SETUP_ALONE = 56;
+  localparam int BENCH_JOB_AFTER_READ_PROBE = 57;
+  localparam int BENCH_JOB_AFTER_WRITE_PROBE = 58;
+  localparam logic [31:0] AFTER_READ_DATA = 32'h0000_002d;
+  localparam logic [31:0] AFTER_WRITE_DATA = 32'h8000_004b;
+  localparam logic [31:0] READ_BUS_DATA = 32'h0000_0055;
+  localparam logic [11:0] REG_UNMAPPED = 12'h024;
+  localparam int READY_RECORDS = 8;
+  localparam int READY_WATCH_CYCLES = 8;
+
+  // expected handling of the next transfer
+  localparam int NEXT_CARRIED_OUT = 0;
+  localparam int NEXT_ENDS_AT_READY = 1;
+  localparam int NEXT_NO_READY = 2;
+
+  longint apb_edge = 0;
+  int ready_count = 0;
+  longint ready_edge [0:READY_RECORDS-1];
+  logic [31:0] ready_prdata [0:READY_RECORDS-1];
+  logic ready_pslverr [0:READY_RECORDS-1];
+
+  // number the apb_clk edges and record each one at which apb_pready is sampled high
+  always @(posedge apb_clk) begin
+    apb_edge++;
+  end
+
+  always @(posedge apb_sample) begin
+    if (apb_pready === 1'b1) begin
+      if (ready_count < READY_RECORDS) begin
+        ready_edge[ready_count] = apb_edge + 1;
+        ready_prdata[ready_count] = apb_prdata;
+        ready_pslverr[ready_count] = apb_pslverr;
+      end
+      ready_count++;
+    end
+  end
+
+  // wait states of a plain transfer, whose outcome must be exact
+  task automatic plain_latency(logic write, logic [11:0] address, logic [31:0] data, logic expect_error,
+                               logic [31:0] expect_prdata, output int latency, input string context_text);
+    logic [31:0] read_data;
+    logic slave_error;
+    logic completed;
+    apb_transfer(write, address, data, 1'b0, read_data, slave_error, latency, completed);
+    if (!completed || slave_error !== expect_error || read_data !== expect_prdata) begin
+      fail($sformatf("%s: plain %s of %h: completed %b, pslverr %b, prdata %h, expected pslverr %b, prdata %h",
+                     context_text, direction(write), address, completed, slave_error, read_data, expect_error,
+                     expect_prdata));
+    end
+    @(negedge clk);
+  endtask
+
+  // Drop a transfer after its first access edge, then drive the setup phase of the next one so that it is
+  // sampled setup_offset edges after the dropped transfer's ready edge. Its access phase is held until
+  // apb_pready, or left out for a setup phase alone.
+  task automatic abandoned_then_next(string context_text, logic first_write, logic [11:0] first_address,
+                                     logic [31:0] first_data, logic first_error, logic [31:0] first_prdata,
+                                     int setup_offset, logic setup_only, logic next_write,
+                                     logic [11:0] next_address, logic [31:0] next_data, int handling,
+                                     logic next_error, logic [31:0] next_prdata);
+    int latency;
+    longint access_edge;
+    longint ready_at;
+    longint setup_edge;
+    longint next_ready_at;
+    logic [31:0] read_data;
+    logic slave_error;
+    int waits;
+    int expected_pulses;
+
+    // Place the next setup phase by the wait states of a plain transfer of the same direction and address. The
+    // dropped transfer's ready edge is checked against that count below, so a placement that misses fails.
+    plain_latency(first_write, first_address, first_data, first_error, first_prdata, latency, context_text);
+
+    // start the transfer, then drop it after its first access edge
+    @(negedge apb_clk);
+    ready_count = 0;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = first_write;
+    apb_paddr = first_address;
+    apb_pwdata = first_data;
+    @(negedge apb_clk);
+    apb_penable = 1'b1;
+    access_edge = apb_edge + 1;
+    waiting_on_dut = 1'b1;
+    @(negedge apb_clk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+
+    // drive the next setup phase one falling edge ahead of its edge
+    ready_at = access_edge + latency;
+    setup_edge = ready_at + setup_offset;
+    if (setup_edge <= access_edge + 1) begin
+      fail($sformatf("%s: setup edge %0d is not after the dropped access edge %0d", context_text, setup_edge,
+                     access_edge));
+    end
+    while (apb_edge < setup_edge - 1) begin
+      @(negedge apb_clk);
+    end
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = next_write;
+    apb_paddr = next_address;
+    apb_pwdata = next_data;
+    @(negedge apb_clk);
+    if (setup_only) begin
+      apb_psel = 1'b0;
+    end else begin
+      apb_penable = 1'b1;
+    end
+
+    // hold the access phase until apb_pready
+    next_ready_at = -1;
+    read_data = '0;
+    slave_error = 1'b0;
+    if (!setup_only) begin
+      waits = 0;
+      while (waits < APB_WAIT_LIMIT) begin
+        @(posedge apb_sample);
+        if (apb_pready === 1'b1) begin
+          next_ready_at = apb_edge + 1;
+          read_data = apb_prdata;
+          slave_error = apb_pslverr;
+          last_progress_cycle = core_cycle;
+          break;
+        end
+        waits++;
+      end
+      @(negedge apb_clk);
+      apb_psel = 1'b0;
+      apb_penable = 1'b0;
+    end
+
+    // watch for further pulses
+    repeat (READY_WATCH_CYCLES) @(posedge apb_sample);
+    waiting_on_dut = 1'b0;
+    expected_pulses = handling == NEXT_CARRIED_OUT ? 2 : 1;
+    say($sformatf("PHASE apb: %s, first access edge %0d, ready edge %0d (expected %0d), next setup edge %0d, %0d pulses",
+                  context_text, access_edge, ready_count > 0 ? ready_edge[0] : -1, ready_at, setup_edge,
+                  ready_count));
+
+    // judge the dropped transfer's pulse
+    if (ready_count == 0 || ready_edge[0] != ready_at) begin
+      fail($sformatf("%s: the dropped transfer's ready edge is %0d, the bench placed the next setup phase for %0d",
+                     context_text, ready_count > 0 ? ready_edge[0] : -1, ready_at));
+    end else if (ready_pslverr[0] !== first_error || ready_prdata[0] !== first_prdata) begin
+      fail($sformatf("%s: the dropped transfer ended with pslverr %b, prdata %h, expected pslverr %b, prdata %h",
+                     context_text, ready_pslverr[0], ready_prdata[0], first_error, first_prdata));
+    end
+    if (ready_count != expected_pulses) begin
+      fail($sformatf("%s: %0d apb_pready pulses, expected %0d", context_text, ready_count, expected_pulses));
+    end
+
+    // judge the next transfer's completion
+    if (handling == NEXT_ENDS_AT_READY && next_ready_at != ready_at) begin
+      fail($sformatf("%s: the next transfer completed at edge %0d, expected the ready edge %0d", context_text,
+                     next_ready_at, ready_at));
+    end else if (handling == NEXT_ENDS_AT_READY && (slave_error !== first_error || read_data !== first_prdata)) begin
+      fail($sformatf("%s: the next transfer ended with pslverr %b, prdata %h, expected the dropped one's %b, %h",
+                     context_text, slave_error, read_data, first_error, first_prdata));
+    end else if (handling == NEXT_CARRIED_OUT && next_ready_at <= ready_at) begin
+      fail($sformatf("%s: the next transfer completed at edge %0d, expected a request of its own after %0d",
+                     context_text, next_ready_at, ready_at));
+    end else if (handling == NEXT_CARRIED_OUT && (slave_error !== next_error || read_data !== next_prdata)) begin
+      fail($sformatf("%s: the next %s of %h ended with pslverr %b, prdata %h, expected pslverr %b, prdata %h",
+                     context_text, direction(next_write), next_address, slave_error, read_data, next_error,
+                     next_prdata));
+    end
+    @(negedge clk);
+  endtask
+
+  task automatic abandoned_next_sequences();
+    logic [11:0] after_read_window;
+    logic [11:0] after_write_window;
+    logic [11:0] at_ready_window;
+    logic [11:0] before_ready_window;
+    logic [11:0] setup_alone_window;
+    after_read_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_AFTER_READ);
+    after_write_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_AFTER_WRITE);
+    at_ready_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_ACCESS_AT_READY);
+    before_ready_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_ACCESS_BEFORE_READY);
+    setup_alone_window = REG_JOB_WINDOW + 12'(4 * BENCH_JOB_SETUP_ALONE);
+
+    // The dropped read has the complement of the next write's address and data, so each of address, direction
+    // and data taken from the dropped transfer shows. A wrong base meets the probe job's window.
+    say($sformatf("PHASE apb: window write with its setup phase at the ready edge of a dropped read"));
+    abandoned_then_next("write at the ready edge of a dropped read", 1'b0, ~after_read_window, ~AFTER_READ_DATA,
+                        1'b1, '0, 0, 1'b0, 1'b1, after_read_window, AFTER_READ_DATA, NEXT_CARRIED_OUT, 1'b0, '0);
+    apb_check(1'b0, after_read_window, 32'h8000_0000, 1'b0, "window written at the ready edge of a dropped read");
+    write_window(BENCH_JOB_AFTER_READ_PROBE, int'(~AFTER_READ_DATA[7:0]));
+    overlap_probe(BENCH_JOB_AFTER_READ, BENCH_JOB_AFTER_READ_PROBE, "base written at the ready edge of a dropped read");
+
+    say($sformatf("PHASE apb: window write with its setup phase at the ready edge of a dropped write"));
+    abandoned_then_next("write at the ready edge of a dropped write", 1'b1, ~after_write_window, ~AFTER_WRITE_DATA,
+                        1'b1, '0, 0, 1'b0, 1'b1, after_write_window, AFTER_WRITE_DATA, NEXT_CARRIED_OUT, 1'b0, '0);
+    apb_check(1'b0, after_write_window, 32'h8000_0000, 1'b0, "window written at the ready edge of a dropped write");
+    write_window(BENCH_JOB_AFTER_WRITE_PROBE, int'(~AFTER_WRITE_DATA[7:0]));
+    overlap_probe(BENCH_JOB_AFTER_WRITE, BENCH_JOB_AFTER_WRITE_PROBE,
+                  "base written at the ready edge of a dropped write");
+
+    say($sformatf("PHASE apb: read of ID with its setup phase at the ready edge of a dropped write"));
+    abandoned_then_next("read at the ready edge of a dropped write", 1'b1, ~REG_ID, ~READ_BUS_DATA, 1'b1, '0, 0,
+                        1'b0, 1'b0, REG_ID, READ_BUS_DATA, NEXT_CARRIED_OUT, 1'b0, ID_VALUE);
+
+    say($sformatf("PHASE apb: read of CONFIG with its setup phase one edge after the ready edge of a dropped read"));
+    abandoned_then_next("read one edge after the ready edge", 1'b0, REG_ID, '0, 1'b0, ID_VALUE, 1, 1'b0, 1'b0,
+                        REG_CONFIG, '0, NEXT_CARRIED_OUT, 1'b0, CONFIG_VALUE);
+
+    say($sformatf("PHASE apb: window write whose access phase meets the ready edge of a dropped read"));
+    abandoned_then_next("access at the ready edge", 1'b0, REG_ID, '0, 1'b0, ID_VALUE, -1, 1'b0, 1'b1,
+                        at_ready_window, 32'h0000_0077, NEXT_ENDS_AT_READY, 1'b0, '0);
+    apb_check(1'b0, at_ready_window, 32'h0, 1'b0, "window of the access at the ready edge");
+
+    say($sformatf("PHASE apb: window write whose access phase starts one edge before the ready edge"));
+    abandoned_then_next("access from one edge before the ready edge", 1'b0, REG_UNMAPPED, '0, 1'b1, '0, -2, 1'b0,
+                        1'b1, before_ready_window, 32'h0000_0088, NEXT_ENDS_AT_READY, 1'b0, '0);
+    apb_check(1'b0, before_ready_window, 32'h0, 1'b0, "window of the access from one edge before the ready edge");
+
+    say($sformatf("PHASE apb: setup phase alone at the ready edge of a dropped write"));
+    abandoned_then_next("setup phase alone at the ready edge", 1'b1, REG_UNMAPPED, 32'h0000_0099, 1'b1, '0, 0, 1'b1,
+                        1'b1, setup_alone_window, 32'h0000_00aa, NEXT_NO_READY, 1'b0, '0);
+    apb_check(1'b0, setup_alone_window, 32'h0, 1'b0, "window of the setup phase alone");
+  endtask
+
 endmodule
