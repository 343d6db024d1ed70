// Scan shift checker

`timescale 1ns / 1ps

module scan_checker
  import scan_plan::*;
(
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic [SNAPSHOTS-1:0] member_expected [MEMBERS];
  logic [15:0] member_port [MEMBERS];
  logic member_wrong [MEMBERS];
  logic [MEMBERS-1:0] member_value;
  logic [GATES-1:0] gate_enable;

  int compared [CHAINS];
  int mismatched [CHAINS];
  int first_mismatch [CHAINS];
  int early [CHAINS];
  int members_checked [CHAINS];
  int members_wrong [CHAINS];
  int first_wrong_member [CHAINS];
  int gates_disabled;
  int first_disabled_gate;
  int failures;

  scan_probes u_probes (
    .member(member_value),
    .gate_enable(gate_enable)
  );

  // Compare every scan output after an edge. An unknown expected bit marks a chain that is not yet full, whose
  // output must still be unknown, because every flop starts unknown.
  task automatic compare_outputs(input int cycle);
    for (int port = 0; port < CHAINS; port++) begin
      if ($isunknown(expected[cycle][port])) begin
        if (!$isunknown(scan_out[port])) begin
          early[port]++;
        end
      end else begin
        compared[port]++;
        if (scan_out[port] !== expected[cycle][port]) begin
          if (mismatched[port] == 0) begin
            first_mismatch[port] = cycle;
          end
          mismatched[port]++;
        end
      end
    end
  endtask

  // compare every listed flop with its place in the chain
  task automatic compare_members(input int snapshot);
    for (int member = 0; member < MEMBERS; member++) begin
      if (member_value[member] !== member_expected[member][snapshot]) begin
        member_wrong[member] = 1'b1;
      end
    end
  endtask

  task automatic count_members();
    for (int member = 0; member < MEMBERS; member++) begin
      int port;
      port = member_port[member];
      members_checked[port]++;
      if (member_wrong[member]) begin
        if (members_wrong[port] == 0) begin
          first_wrong_member[port] = member;
        end
        members_wrong[port]++;
      end
    end
  endtask

  // check that every clock gate sees SE high in shift
  task automatic check_gates();
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_enable[gate] !== 1'b1) begin
        if (gates_disabled == 0) begin
          first_disabled_gate = gate;
        end
        gates_disabled++;
      end
    end
  endtask

  task automatic report();
    for (int port = 0; port < CHAINS; port++) begin
      $display("scan: chain %0d compared %0d mismatched %0d first %0d early %0d members %0d wrong %0d first_member %0d",
               port, compared[port], mismatched[port], first_mismatch[port], early[port], members_checked[port],
               members_wrong[port], first_wrong_member[port]);
      if (compared[port] == 0 || mismatched[port] != 0 || early[port] != 0 || members_wrong[port] != 0) begin
        failures++;
      end
    end
    $display("scan: gates %0d disabled %0d first %0d", GATES, gates_disabled, first_disabled_gate);
    if (gates_disabled != 0) begin
      failures++;
    end
  endtask

  initial begin
    $readmemb(STIMULUS_FILE, stimulus);
    $readmemb(EXPECTED_FILE, expected);
    $readmemb(MEMBER_EXPECTED_FILE, member_expected);
    $readmemh(MEMBER_PORT_FILE, member_port);
    for (int port = 0; port < CHAINS; port++) begin
      first_mismatch[port] = -1;
      first_wrong_member[port] = -1;
    end
    for (int member = 0; member < MEMBERS; member++) begin
      member_wrong[member] = 1'b0;
    end
    first_disabled_gate = -1;
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // shift one bit into every chain per cycle, new data at the falling edge
    #(PERIOD / 2);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      compare_outputs(cycle);
      if (cycle >= CYCLES - SNAPSHOTS) begin
        compare_members(cycle - (CYCLES - SNAPSHOTS));
      end
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan: %0d of %0d cycles", cycle + 1, CYCLES);
      end
    end

    // report
    count_members();
    check_gates();
    report();
    if (failures != 0) begin
      $error("scan: %0d chains or checks fail", failures);
    end else begin
      $display("scan: all chains shift as listed");
    end
    $finish;
  end

endmodule
