// Reset path check for the window reset

module reset_path_check (
  input logic clk,
  input logic rst_n
);

  logic parse_reset_n;

  // reset history at the clk edges
  logic reset_last;
  logic reset_before;

  // Every module below the top and the SLICER but the reset synchronizers is a black box, and the proof script
  // cuts them out. The top's other ports are left open.
  ralu_top u_top (
    .clk(clk),
    .rst_n(rst_n)
  );

  // take the parse's reset from the SLICER, or the raw reset as a bad input
`ifdef RAW_RESET
  assign parse_reset_n = rst_n;
`else
  assign parse_reset_n = u_top.u_slicer.reset_n_q;
`endif

  // record the parse's reset at each edge
  always_ff @(posedge clk) begin
    reset_last <= parse_reset_n;
    reset_before <= reset_last;
  end

  // A reset that the parse sees low at one edge is still low at the next. The proof starts from zeros, and the
  // history starts low with the registers of the path.
  always_comb begin
    if (!reset_last && reset_before) begin
      assert (!parse_reset_n);
    end
  end

  // reach a reset of the parse that follows a release
  always_comb begin
    cover (!reset_last && reset_before);
  end

endmodule
