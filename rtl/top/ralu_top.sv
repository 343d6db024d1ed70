// ARETE-RALU top level

module ralu_top
  import ralu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   ig_valid,
  output logic                   ig_ready,
  input  logic [BEAT_BITS-1:0]   ig_data,
  input  logic [DESC_BITS-1:0]   ig_desc,
  input  logic                   ig_last,
  output logic                   eg_valid,
  input  logic                   eg_ready,
  output logic [BEAT_BITS-1:0]   eg_data,
  output logic [DESC_BITS-1:0]   eg_desc,
  output logic                   eg_last,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICER_SCAN_LSB = SCAN_CHAINS_TOP;
  localparam int LANE_SCAN_LSB = SCAN_CHAINS_TOP + SCAN_CHAINS_SLICER;
  localparam int ROW_META_BITS = DESC_USED_BITS + 5;
  localparam int BUFFER_BITS = ROW_META_BITS + ROW_BITS;

  // resets
  logic core_rst_n_sync;
  logic partition_rst_n;
  logic core_rst_n;
  logic apb_rst_n_sync;
  logic bridge_rst_n;
  logic core_ready_apb;
  logic checking;

  // SLICER to LANE
  logic [LANE_PARTITIONS-1:0]              dec_valid;
  logic [LANE_PARTITIONS*SLOT_BITS-1:0]    dec_slot;
  logic [ROW_BITS-1:0]                     dec_data;
  logic [LANE_PARTITIONS-1:0]              iss_valid;
  logic [LANE_PARTITIONS*SLOT_BITS-1:0]    iss_slot;
  logic [LANE_PARTITIONS*ACC_ROW_BITS-1:0] iss_row;
  logic [LANE_PARTITIONS*2-1:0]            iss_op;
  logic [LANE_PARTITIONS-1:0]              iss_int;
  logic [LANE_PARTITIONS-1:0]              iss_first;
  logic [LANE_PARTITIONS-1:0]              iss_last;

  // SLICER and LANE to the top
  logic                       slicer_ig_ready;
  logic                       iss_eg_valid;
  logic [ROW_INDEX_BITS-1:0]  iss_eg_index;
  logic [DESC_USED_BITS-1:0]  iss_eg_desc;
  logic [LANE_PARTITIONS-1:0] res_valid;
  logic [ROW_BITS-1:0]        res_data;
  logic                       crd_valid;
  logic                       csr_valid;
  logic [1:0]                 csr_cmd;
  logic [JOB_BITS-1:0]        csr_job;
  logic [ACC_ROW_BITS-1:0]    csr_base;
  logic                       sts_drop_valid;
  logic [JOB_BITS-1:0]        sts_drop_job;
  logic [3:0]                 sts_drop_cause;
  logic                       sts_accept_valid;
  logic                       sts_issue_valid;
  logic                       sts_rd_valid;
  logic [31:0]                sts_rd_data;

  // result path
  logic                      row_valid;
  logic [ROW_BITS-1:0]       row_data;
  logic [DESC_USED_BITS-1:0] row_desc;
  logic [1:0]                row_position;
  logic                      row_end_of_beat;
  logic                      row_first_beat;
  logic                      row_last_beat;
  logic                      head_valid;
  logic [BUFFER_BITS-1:0]    head_word;
  logic [ROW_BITS-1:0]       head_data;
  logic [DESC_USED_BITS-1:0] head_desc;
  logic [1:0]                head_position;
  logic                      head_end_of_beat;
  logic                      head_first_beat;
  logic                      head_last_beat;
  logic                      buffer_read;
  logic                      output_valid;
  logic [DESC_USED_BITS-1:0] output_desc;
  logic                      egress_done;

  // register handshake
  logic        request;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  // synchronize the core reset
  ralu_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(core_rst_n_sync)
  );

  // The partitions register their reset once more inside, so the top's own flops take a second registered copy
  // and leave reset in the same cycle as the partitions.
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n_sync;
    core_rst_n <= partition_rst_n;
  end

  // Assertions run once every copy of the core reset is released; the registered copies start unknown.
  assign checking = rst_n & core_rst_n_sync & partition_rst_n & core_rst_n;

  // synchronize the APB reset
  ralu_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .rst_n_sync(apb_rst_n_sync)
  );

  always_ff @(posedge apb_clk) begin
    bridge_rst_n <= apb_rst_n_sync;
  end

  // Show the core reset in the APB clock domain. It asserts with rst_n and releases two APB edges after it, which is
  // later than the core logic leaves reset. The bridge takes it through one more flop.
  ralu_reset_sync u_core_state_sync (
    .clk(apb_clk),
    .rst_n(rst_n),
    .rst_n_sync(core_ready_apb)
  );

  // gate the stream handshakes from the cycle rst_n falls
  assign ig_ready = slicer_ig_ready & core_rst_n & rst_n;
  assign eg_valid = output_valid & rst_n;

  // SLICER
  ralu_slicer u_slicer (
    .clk(clk),
    .rst_n(partition_rst_n),
    .ig_valid(ig_valid),
    .ig_ready(slicer_ig_ready),
    .ig_data(ig_data),
    // the reserved descriptor bits 63 to 37 are read by nothing and stop at the port
    .ig_desc(ig_desc[DESC_USED_BITS-1:0]),
    .ig_last(ig_last),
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
    .iss_eg_valid(iss_eg_valid),
    .iss_eg_index(iss_eg_index),
    .iss_eg_desc(iss_eg_desc),
    .crd_valid(crd_valid),
    .csr_valid(csr_valid),
    .csr_cmd(csr_cmd),
    .csr_job(csr_job),
    .csr_base(csr_base),
    .sts_drop_valid(sts_drop_valid),
    .sts_drop_job(sts_drop_job),
    .sts_drop_cause(sts_drop_cause),
    .sts_accept_valid(sts_accept_valid),
    .sts_issue_valid(sts_issue_valid),
    .sts_rd_valid(sts_rd_valid),
    .sts_rd_data(sts_rd_data),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICER_SCAN_LSB +: SCAN_CHAINS_SLICER]),
    .scan_out(scan_out[SLICER_SCAN_LSB +: SCAN_CHAINS_SLICER])
  );

  // LANE partitions
  ralu_lane u_lane0 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .dec_valid(dec_valid[0]),
    .dec_slot(dec_slot[0*SLOT_BITS +: SLOT_BITS]),
    .dec_data(dec_data[0*SLICE_BITS +: SLICE_BITS]),
    .iss_valid(iss_valid[0]),
    .iss_slot(iss_slot[0*SLOT_BITS +: SLOT_BITS]),
    .iss_row(iss_row[0*ACC_ROW_BITS +: ACC_ROW_BITS]),
    .iss_op(iss_op[0*2 +: 2]),
    .iss_int(iss_int[0]),
    .iss_first(iss_first[0]),
    .iss_last(iss_last[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0*SLICE_BITS +: SLICE_BITS]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_LSB + 0*SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE]),
    .scan_out(scan_out[LANE_SCAN_LSB + 0*SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE])
  );

  ralu_lane u_lane1 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .dec_valid(dec_valid[1]),
    .dec_slot(dec_slot[1*SLOT_BITS +: SLOT_BITS]),
    .dec_data(dec_data[1*SLICE_BITS +: SLICE_BITS]),
    .iss_valid(iss_valid[1]),
    .iss_slot(iss_slot[1*SLOT_BITS +: SLOT_BITS]),
    .iss_row(iss_row[1*ACC_ROW_BITS +: ACC_ROW_BITS]),
    .iss_op(iss_op[1*2 +: 2]),
    .iss_int(iss_int[1]),
    .iss_first(iss_first[1]),
    .iss_last(iss_last[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1*SLICE_BITS +: SLICE_BITS]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_LSB + 1*SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE]),
    .scan_out(scan_out[LANE_SCAN_LSB + 1*SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE])
  );

  ralu_lane u_lane2 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .dec_valid(dec_valid[2]),
    .dec_slot(dec_slot[2*SLOT_BITS +: SLOT_BITS]),
    .dec_data(dec_data[2*SLICE_BITS +: SLICE_BITS]),
    .iss_valid(iss_valid[2]),
    .iss_slot(iss_slot[2*SLOT_BITS +: SLOT_BITS]),
    .iss_row(iss_row[2*ACC_ROW_BITS +: ACC_ROW_BITS]),
    .iss_op(iss_op[2*2 +: 2]),
    .iss_int(iss_int[2]),
    .iss_first(iss_first[2]),
    .iss_last(iss_last[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2*SLICE_BITS +: SLICE_BITS]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_LSB + 2*SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE]),
    .scan_out(scan_out[LANE_SCAN_LSB + 2*SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE])
  );

  ralu_lane u_lane3 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .dec_valid(dec_valid[3]),
    .dec_slot(dec_slot[3*SLOT_BITS +: SLOT_BITS]),
    .dec_data(dec_data[3*SLICE_BITS +: SLICE_BITS]),
    .iss_valid(iss_valid[3]),
    .iss_slot(iss_slot[3*SLOT_BITS +: SLOT_BITS]),
    .iss_row(iss_row[3*ACC_ROW_BITS +: ACC_ROW_BITS]),
    .iss_op(iss_op[3*2 +: 2]),
    .iss_int(iss_int[3]),
    .iss_first(iss_first[3]),
    .iss_last(iss_last[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3*SLICE_BITS +: SLICE_BITS]),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_LSB + 3*SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE]),
    .scan_out(scan_out[LANE_SCAN_LSB + 3*SCAN_CHAINS_LANE +: SCAN_CHAINS_LANE])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

  // pair results with their sideband
  ralu_result_capture u_capture (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .checking(checking),
    .iss_eg_valid(iss_eg_valid),
    .iss_eg_index(iss_eg_index),
    .iss_eg_desc(iss_eg_desc),
    .res_valid(res_valid),
    .res_data(res_data),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_desc(row_desc),
    .row_position(row_position),
    .row_end_of_beat(row_end_of_beat),
    .row_first_beat(row_first_beat),
    .row_last_beat(row_last_beat)
  );

  // buffer finished rows and return their credits
  ralu_result_buffer #(
    .WIDTH(BUFFER_BITS)
  ) u_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .checking(checking),
    .write(row_valid),
    .write_word({row_desc, row_position, row_end_of_beat, row_first_beat, row_last_beat, row_data}),
    .read(buffer_read),
    .head_valid(head_valid),
    .head_word(head_word),
    .crd_valid(crd_valid)
  );

  assign {head_desc, head_position, head_end_of_beat, head_first_beat, head_last_beat, head_data} = head_word;

  // round, pack and send
  ralu_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_desc(head_desc),
    .head_position(head_position),
    .head_end_of_beat(head_end_of_beat),
    .head_first_beat(head_first_beat),
    .head_last_beat(head_last_beat),
    .read(buffer_read),
    .eg_ready(eg_ready),
    .eg_valid(output_valid),
    .eg_data(eg_data),
    .eg_desc(output_desc),
    .eg_last(eg_last),
    .egress_done(egress_done)
  );

  assign eg_desc = {{(DESC_BITS - DESC_USED_BITS){1'b0}}, output_desc};

  // APB bridge
  ralu_apb_bridge u_apb_bridge (
    .apb_clk(apb_clk),
    .rst_n(bridge_rst_n),
    .core_ready(core_ready_apb),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  // registers
  ralu_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .csr_valid(csr_valid),
    .csr_cmd(csr_cmd),
    .csr_job(csr_job),
    .csr_base(csr_base),
    .sts_drop_valid(sts_drop_valid),
    .sts_drop_job(sts_drop_job),
    .sts_drop_cause(sts_drop_cause),
    .sts_accept_valid(sts_accept_valid),
    .sts_issue_valid(sts_issue_valid),
    .sts_rd_valid(sts_rd_valid),
    .sts_rd_data(sts_rd_data),
    .egress_done(egress_done)
  );

endmodule
