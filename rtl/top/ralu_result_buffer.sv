// Result buffer

module ralu_result_buffer
  import ralu_pkg::*;
#(
  parameter int WIDTH = ROW_BITS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             checking,
  input  logic             write,
  input  logic [WIDTH-1:0] write_word,
  input  logic             read,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  output logic             crd_valid
);

  logic [RESULT_ROWS-1:0] write_select;
  logic [RESULT_ROWS-1:0] read_select;
  logic [RESULT_ROWS-1:0] row_full;
  logic [RESULT_ROWS-1:0] row_write;
  logic [RESULT_ROWS-1:0] row_read;
  logic [RESULT_ROWS-1:0] row_clk;
  logic [WIDTH-1:0]       row_selected [RESULT_ROWS];

  // rotate the one-hot pointers
  assign row_write = write ? write_select : '0;
  assign row_read = read ? read_select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= RESULT_ROWS'(1);
      read_select <= RESULT_ROWS'(1);
      row_full <= '0;
      crd_valid <= 1'b0;
    end else begin
      if (write) begin
        write_select <= {write_select[RESULT_ROWS-2:0], write_select[RESULT_ROWS-1]};
      end
      if (read) begin
        read_select <= {read_select[RESULT_ROWS-2:0], read_select[RESULT_ROWS-1]};
      end
      row_full <= (row_full & ~row_read) | row_write;
      crd_valid <= read;
    end
  end

  // store each row on its own gated clock
  for (genvar row = 0; row < RESULT_ROWS; row++) begin : g_row
    logic [WIDTH-1:0] word;

    ralu_clock_gate u_gate (
      .clk(clk),
      .enable(row_write[row]),
      .scan_en(scan_en),
      .gated_clk(row_clk[row])
    );

    always_ff @(posedge row_clk[row]) begin
      word <= write_word;
    end

    assign row_selected[row] = word & {WIDTH{read_select[row]}};
  end

  // select the head row
  assign head_valid = (row_full & read_select) != '0;

  always_comb begin
    head_word = '0;
    for (int row = 0; row < RESULT_ROWS; row++) begin
      head_word = head_word | row_selected[row];
    end
  end

  // check the credit count against the buffer
  always_ff @(posedge clk) begin
    if (checking) begin
      assert ((row_write & row_full) == '0);
      assert (!read || head_valid);
    end
  end

endmodule
