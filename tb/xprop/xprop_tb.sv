// Four-state reset bench

`timescale 1ns / 1ps

module xprop_tb;

  import ralu_pkg::*;

  // clocks and minimum reset lengths of the specification
  localparam realtime CLOCK_PERIOD = 0.952ns;
  localparam realtime APB_PERIOD = 5.0ns;
  localparam realtime CORE_RESET = (8 * CLOCK_PERIOD > 4 * APB_PERIOD) ? 8 * CLOCK_PERIOD : 4 * APB_PERIOD;
  localparam realtime APB_RESET = (4 * APB_PERIOD > 4 * CLOCK_PERIOD) ? 4 * APB_PERIOD : 4 * CLOCK_PERIOD;
  localparam realtime RESET_START = 0.1ns;
  localparam int IDLE_APB_CYCLES = 50;
  localparam int CONTROLS = 5;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n;
  logic apb_rst_n;
  logic ig_valid;
  logic ig_ready;
  logic [BEAT_BITS-1:0] ig_data;
  logic [DESC_BITS-1:0] ig_desc;
  logic ig_last;
  logic eg_valid;
  logic eg_ready;
  logic [BEAT_BITS-1:0] eg_data;
  logic [DESC_BITS-1:0] eg_desc;
  logic eg_last;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  string control_name [CONTROLS] = '{"ig_ready", "eg_valid", "eg_last", "apb_pready", "apb_pslverr"};
  logic [CONTROLS-1:0] control;
  int unknown_samples [CONTROLS];
  realtime last_unknown [CONTROLS];
  int samples;
  int data_unknown_samples;
  int prdata_unknown_samples;
  bit checking = 1'b0;

  ralu_top u_dut (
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

  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  assign control = {apb_pslverr, apb_pready, eg_last, eg_valid, ig_ready};

  // Sample at every falling edge of either clock. Unknowns count once both resets are released, and the data
  // outputs are only counted, because they need not be known while eg_valid or apb_pready is low.
  task automatic sample();
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) begin
        last_unknown[index] = $realtime;
        if (checking) begin
          unknown_samples[index]++;
        end
      end
    end
    if (checking) begin
      samples++;
      if ($isunknown({eg_data, eg_desc})) begin
        data_unknown_samples++;
      end
      if ($isunknown(apb_prdata)) begin
        prdata_unknown_samples++;
      end
    end
  endtask

  always @(negedge clk) begin
    sample();
  end

  always @(negedge apb_clk) begin
    sample();
  end

  initial begin
    int failures;
    ig_valid = 1'b0;
    eg_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // drive idle data, unknown in the case that asks for it
    if (xprop_case::UNKNOWN_DATA) begin
      ig_data = 'x;
      ig_desc = 'x;
      ig_last = 1'bx;
      apb_pwrite = 1'bx;
      apb_paddr = 'x;
      apb_pwdata = 'x;
    end else begin
      ig_data = '0;
      ig_desc = '0;
      ig_last = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = '0;
      apb_pwdata = '0;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      last_unknown[index] = -1.0;
    end
    $display("xprop: case %s, core reset %0.3f ns, APB reset %0.3f ns, unknown idle data %0d", xprop_case::NAME,
             CORE_RESET, APB_RESET, xprop_case::UNKNOWN_DATA);

    // Assert both resets shortly after the start, so that they fall from unknown as at power-up and every
    // asynchronous reset sees its edge. Release each at its minimum length.
    #(RESET_START);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      #(CORE_RESET) rst_n = 1'b1;
      #(APB_RESET) apb_rst_n = 1'b1;
    join
    checking = 1'b1;
    $display("xprop: resets released at %0.3f ns, idling for %0d APB cycles", $realtime, IDLE_APB_CYCLES);
    repeat (IDLE_APB_CYCLES) @(posedge apb_clk);
    #(APB_PERIOD / 4);

    // report
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("xprop: %s unknown in %0d of %0d samples after release, last unknown at %0.3f ns",
               control_name[index], unknown_samples[index], samples, last_unknown[index]);
      if (unknown_samples[index] != 0) begin
        failures++;
      end
    end
    $display("xprop: eg_data or eg_desc unknown in %0d samples, apb_prdata in %0d (not checked)",
             data_unknown_samples, prdata_unknown_samples);
    if (samples == 0) begin
      failures++;
    end
    if (failures != 0) begin
      $error("xprop: %0d control outputs unknown after reset", failures);
    end else begin
      $display("xprop: every control output is known after reset");
    end
    $finish;
  end

endmodule
