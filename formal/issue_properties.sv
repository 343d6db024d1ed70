// Issue window properties

module issue_properties #(
  parameter int WINDOW = 4
) (
  input logic              clk,
  input logic              reset_n,
  input logic [WINDOW-1:0] valid,
  input logic [WINDOW-1:0] done,
  input logic              retire
);

  // mark the first reset edge
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check every entry, and retire against the design's expression
  always_comb begin
    if (reset_seen) begin
      done_valid: assert ((done & ~valid) == '0);
      retire_design: assert (retire == (valid[0] & done[0]));
    end
  end

endmodule

bind issue_proof.u_issue issue_properties u_issue_properties (
  .clk(clk),
  .reset_n(reset_n),
  .valid({progress_q[3].valid, progress_q[2].valid, progress_q[1].valid, progress_q[0].valid}),
  .done({progress_q[3].done, progress_q[2].done, progress_q[1].done, progress_q[0].done}),
  .retire(retire)
);
