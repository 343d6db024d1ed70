// LANE unit testbench

module ralu_alu_lane_tb;
  import ralu_pkg::*;

  localparam int HEADER_BITS = 32;
  localparam int VECTOR_BITS = HEADER_BITS + 2 * SLICE_BITS;
  localparam int MAX_VECTORS = 16384;
  localparam int MAX_REPORTED = 10;

  // header fields
  localparam int EXPECT_VALID_BIT = 31;
  localparam int DEC_VALID_BIT = 30;
  localparam int DEC_SLOT_LSB = 23;
  localparam int ISS_VALID_BIT = 22;
  localparam int ISS_SLOT_LSB = 15;
  localparam int ISS_ROW_LSB = 7;
  localparam int ISS_OP_LSB = 5;
  localparam int ISS_INT_BIT = 4;
  localparam int ISS_FIRST_BIT = 3;
  localparam int ISS_LAST_BIT = 2;
  localparam int END_BIT = 0;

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

  // clock
  real half_period_ns;

  initial begin
    real period_ns;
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

  // vectors
  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS];

  int errors;
  int checked_rows;
  int checked_cycles;
  int issues;

  task automatic report_mismatch(input int cycle, input logic [SLICE_BITS-1:0] expected);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("ERROR cycle %0d: result row mismatch, res_valid %b", cycle, res_valid);
      for (int element = 0; element < ALU_LANES; element++) begin
        if (res_data[element * ELEMENT_BITS +: ELEMENT_BITS] !== expected[element * ELEMENT_BITS +: ELEMENT_BITS]) begin
          $display("  element %0d: got %h expected %h", element, res_data[element * ELEMENT_BITS +: ELEMENT_BITS],
                   expected[element * ELEMENT_BITS +: ELEMENT_BITS]);
        end
      end
    end
  endtask

  initial begin
    string path;
    logic [VECTOR_BITS-1:0] vector;
    logic [HEADER_BITS-1:0] header;
    logic [SLICE_BITS-1:0]  expected;
    int cycle;
    bit finished;

    errors = 0;
    checked_rows = 0;
    checked_cycles = 0;
    issues = 0;
    finished = 1'b0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/alu_lane.hex";
    end
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = 'x;
    end
    $readmemh(path, vectors);
    if ($isunknown(vectors[0])) begin
      $display("BENCH FAIL no vectors read from %s", path);
      $fatal(1, "no vectors");
    end
    $display("vectors from %s", path);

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
    iss_op = '0;
    iss_int = 1'b0;
    iss_first = 1'b0;
    iss_last = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // One vector per cycle: outputs launched at the last edge are checked, then the cycle's inputs are applied.
    for (cycle = 0; cycle < MAX_VECTORS && !finished; cycle++) begin
      @(negedge clk);
      vector = vectors[cycle];
      if ($isunknown(vector)) begin
        $display("BENCH FAIL vector %0d unreadable or missing end mark", cycle);
        $fatal(1, "bad vector");
      end
      header = vector[VECTOR_BITS-1 -: HEADER_BITS];
      dec_data = vector[SLICE_BITS +: SLICE_BITS];
      expected = vector[SLICE_BITS-1:0];

      checked_cycles++;
      if (header[EXPECT_VALID_BIT]) begin
        checked_rows++;
        if (res_valid !== 1'b1 || res_data !== expected) begin
          report_mismatch(cycle, expected);
        end
      end else if (res_valid !== 1'b0) begin
        errors++;
        if (errors <= MAX_REPORTED) begin
          $display("ERROR cycle %0d: res_valid %b expected 0", cycle, res_valid);
        end
      end
      if (scan_out !== '0) begin
        errors++;
        if (errors <= MAX_REPORTED) begin
          $display("ERROR cycle %0d: scan_out %b expected 0", cycle, scan_out);
        end
      end

      dec_valid = header[DEC_VALID_BIT];
      dec_slot = header[DEC_SLOT_LSB +: SLOT_BITS];
      iss_valid = header[ISS_VALID_BIT];
      iss_slot = header[ISS_SLOT_LSB +: SLOT_BITS];
      iss_row = header[ISS_ROW_LSB +: ACC_ROW_BITS];
      iss_op = header[ISS_OP_LSB +: 2];
      iss_int = header[ISS_INT_BIT];
      iss_first = header[ISS_FIRST_BIT];
      iss_last = header[ISS_LAST_BIT];
      if (header[ISS_VALID_BIT]) begin
        issues++;
      end
      finished = header[END_BIT];

      if (cycle % 1000 == 0) begin
        $display("cycle %0d: %0d result rows checked, %0d errors", cycle, checked_rows, errors);
      end
    end

    if (!finished) begin
      $display("BENCH FAIL no end mark within %0d vectors", MAX_VECTORS);
      $fatal(1, "no end mark");
    end
    $display("%0d cycles, %0d issues, %0d result rows checked, %0d errors", checked_cycles, issues, checked_rows,
             errors);
    if (errors != 0 || checked_rows == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
