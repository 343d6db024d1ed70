// Ingress beat buffer

module ralu_slicer_ingress
  import ralu_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      ig_valid,
  output logic                      ig_ready,
  input  logic [BEAT_BITS-1:0]      ig_data,
  input  logic [DESC_USED_BITS-1:0] ig_desc,
  input  logic                      ig_last,

  output logic                      parse_valid,
  output logic [DESC_USED_BITS-1:0] parse_desc,
  output logic                      parse_last,
  input  logic                      parse_take,
  input  logic                      parse_first,
  input  logic [2:0]                parse_format,

  output logic                      unpack_valid,
  output logic [BEAT_BITS-1:0]      unpack_data,
  output logic                      unpack_first,
  output logic                      unpack_last,
  output logic [2:0]                unpack_format,
  input  logic                      unpack_pop
);

  // Three entries carry a beat-per-cycle stream, because a beat stays two cycles (parse, then unpack) and the
  // registered ready counts one more beat in flight.
  localparam int ENTRIES = 3;
  localparam int GROUP_BITS = 32;
  localparam int DATA_GATES = BEAT_BITS / GROUP_BITS;
  localparam logic [2:0] SPARE = 3'(ENTRIES - 1);

  logic                      valid_in_q;
  logic                      ready_q;
  logic                      ready_previous_q;
  logic [ENTRIES-1:0]        target_q;
  logic [ENTRIES-1:0]        stored_q;
  logic [ENTRIES-1:0]        parsed_q;
  logic [ENTRIES-1:0]        first_q;
  logic [ENTRIES-1:0]        parse_pointer_q;
  logic [ENTRIES-1:0]        unpack_pointer_q;
  logic [2:0]                format_q [ENTRIES];

  logic [BEAT_BITS-1:0]      data_read [ENTRIES];
  logic [DESC_USED_BITS-1:0] desc_read [ENTRIES];
  logic [ENTRIES-1:0]        last_read;

  logic                      arrived;
  logic [ENTRIES-1:0]        target;
  logic [ENTRIES-1:0]        capture;
  logic [ENTRIES-1:0]        valid;
  logic [ENTRIES-1:0]        take;
  logic [ENTRIES-1:0]        pop;
  logic [1:0]                occupancy;
  logic                      ready_next;

  // advance the write target after each transfer
  assign arrived = valid_in_q & ready_previous_q;
  assign target = arrived ? {target_q[ENTRIES-2:0], target_q[ENTRIES-1]} : target_q;

  // capture beats straight from the port
  // The gate enable leaves out ig_valid, which arrives late from the port, so the free target entry is also
  // written while the port is idle. Its valid bit follows the registered transfer alone.
  generate
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic [BEAT_BITS-1:0]      data_q;
      logic [DESC_USED_BITS-1:0] desc_q;
      logic                      last_q;

      logic [DATA_GATES-1:0] data_clk;
      logic                  side_clk;

      assign capture[i] = ready_q & target[i];

      // Each 32-bit group of the beat has its own gate, which drives its flops with no buffers between. With one
      // gate an entry, the 1,062 flops sat three buffer levels below it, and the hold repair of the ports that the
      // entries share took 7.7% of the cell area.
      for (genvar g = 0; g < DATA_GATES; g++) begin : g_data
        logic [GROUP_BITS-1:0] word_q;

        ralu_clock_gate u_gate (
          .clk(clk),
          .enable(capture[i]),
          .scan_en(scan_en),
          .gated_clk(data_clk[g])
        );

        always_ff @(posedge data_clk[g]) begin
          word_q <= ig_data[g*GROUP_BITS +: GROUP_BITS];
        end

        assign data_q[g*GROUP_BITS +: GROUP_BITS] = word_q;
      end

      ralu_clock_gate u_gate (
        .clk(clk),
        .enable(capture[i]),
        .scan_en(scan_en),
        .gated_clk(side_clk)
      );

      always_ff @(posedge side_clk) begin
        desc_q <= ig_desc;
        last_q <= ig_last;
      end

      assign data_read[i] = unpack_pointer_q[i] ? data_q : '0;
      assign desc_read[i] = parse_pointer_q[i] ? desc_q : '0;
      assign last_read[i] = last_q;
    end
  endgenerate

  // track entry state
  assign valid = stored_q | (arrived ? target_q : '0);
  assign take = parse_take ? parse_pointer_q : '0;
  assign pop = unpack_pop ? unpack_pointer_q : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_in_q <= 1'b0;
      ready_previous_q <= 1'b0;
      target_q <= ENTRIES'(1);
      stored_q <= '0;
      parsed_q <= '0;
      parse_pointer_q <= ENTRIES'(1);
      unpack_pointer_q <= ENTRIES'(1);
    end else begin
      valid_in_q <= ig_valid;
      ready_previous_q <= ready_q;
      target_q <= target;
      stored_q <= valid & ~pop;
      parsed_q <= (parsed_q | take) & ~pop;
      if (parse_take) begin
        parse_pointer_q <= {parse_pointer_q[ENTRIES-2:0], parse_pointer_q[ENTRIES-1]};
      end
      if (unpack_pop) begin
        unpack_pointer_q <= {unpack_pointer_q[ENTRIES-2:0], unpack_pointer_q[ENTRIES-1]};
      end
    end
  end

  // keep the packet side information from parse
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (take[i]) begin
        first_q[i] <= parse_first;
        format_q[i] <= parse_format;
      end
    end
  end

  // raise ready only where the beat offered next would still fit
  assign occupancy = {1'b0, valid[0]} + {1'b0, valid[1]} + {1'b0, valid[2]};
  assign ready_next = ({1'b0, occupancy} + {2'b0, ready_q}) <= (SPARE + {2'b0, unpack_pop});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign ig_ready = ready_q;

  // read the entries at the two pointers
  always_comb begin
    parse_valid = |(valid & ~parsed_q & parse_pointer_q);
    parse_desc = '0;
    parse_last = 1'b0;
    unpack_valid = |(parsed_q & unpack_pointer_q);
    unpack_data = '0;
    unpack_first = 1'b0;
    unpack_last = 1'b0;
    unpack_format = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      parse_desc = parse_desc | desc_read[i];
      parse_last = parse_last | (parse_pointer_q[i] & last_read[i]);
      unpack_data = unpack_data | data_read[i];
      unpack_first = unpack_first | (unpack_pointer_q[i] & first_q[i]);
      unpack_last = unpack_last | (unpack_pointer_q[i] & last_read[i]);
      unpack_format = unpack_format | (unpack_pointer_q[i] ? format_q[i] : '0);
    end
  end

endmodule
