// Control and status registers

module ralu_registers
  import ralu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   request,
  input  logic [11:0]            request_addr,
  input  logic                   request_write,
  input  logic [31:0]            request_wdata,
  output logic                   acknowledge,
  output logic [31:0]            response_data,
  output logic                   response_error,
  output logic                   csr_valid,
  output logic [1:0]             csr_cmd,
  output logic [JOB_BITS-1:0]    csr_job,
  output logic [ACC_ROW_BITS-1:0] csr_base,
  input  logic                   sts_drop_valid,
  input  logic [JOB_BITS-1:0]    sts_drop_job,
  input  logic [3:0]             sts_drop_cause,
  input  logic                   sts_accept_valid,
  input  logic                   sts_issue_valid,
  input  logic                   sts_rd_valid,
  input  logic [31:0]            sts_rd_data,
  input  logic                   egress_done
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_DROP_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h00c;
  localparam logic [11:0] ADDR_PACKET_COUNT = 12'h010;
  localparam logic [11:0] ADDR_ROW_COUNT = 12'h014;
  localparam logic [11:0] ADDR_EGRESS_COUNT = 12'h018;
  localparam logic [11:0] ADDR_ABORT = 12'h020;
  localparam logic [3:0] WINDOW_PAGE = 4'h4;

  localparam logic [31:0] ID_VALUE = 32'h5241_4c55;
  localparam logic [31:0] CONFIG_VALUE = {8'd1, 8'(LANE_PARTITIONS), 8'(RESULT_ROWS), 8'(ALU_LANES)};

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    READ_WAIT,
    ACKNOWLEDGE
  } state_e;

  state_e      state;
  logic        request_seen;
  logic [11:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;

  logic select_window;
  logic address_valid;
  logic decode;
  logic clear_drop_status;
  logic clear_drop_count;
  logic clear_packet_count;
  logic clear_row_count;
  logic clear_egress_count;
  logic send_abort;
  logic send_window;
  logic send_read;
  logic [31:0] read_data;

  logic                drop_seen;
  logic [JOB_BITS-1:0] drop_job_seen;
  logic [3:0]          drop_cause_seen;
  logic                accept_seen;
  logic                issue_seen;
  logic                answer_seen;
  logic [31:0]         answer_data;
  logic                egress_seen;

  logic                drop_status_valid;
  logic [JOB_BITS-1:0] drop_status_job;
  logic [3:0]          drop_status_cause;
  logic [31:0]         drop_count;
  logic [31:0]         packet_count;
  logic [31:0]         row_count;
  logic [31:0]         egress_count;

  ralu_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // capture the status from the SLICER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
      accept_seen <= 1'b0;
      issue_seen <= 1'b0;
      answer_seen <= 1'b0;
      egress_seen <= 1'b0;
    end else begin
      drop_seen <= sts_drop_valid;
      accept_seen <= sts_accept_valid;
      issue_seen <= sts_issue_valid;
      answer_seen <= sts_rd_valid;
      egress_seen <= egress_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sts_drop_valid) begin
      drop_job_seen <= sts_drop_job;
      drop_cause_seen <= sts_drop_cause;
    end
    if (sts_rd_valid) begin
      answer_data <= sts_rd_data;
    end
  end

  // The bridge holds address, direction and data while the request is high, so they are taken in the cycle after
  // the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      access_addr <= request_addr;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // decode the access
  assign select_window = (access_addr[11:8] == WINDOW_PAGE) && (access_addr[1:0] == 2'b00);
  assign decode = state == DECODE;

  always_comb begin
    address_valid = 1'b1;
    read_data = '0;
    case (access_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CONFIG: begin
        read_data = CONFIG_VALUE;
      end
      ADDR_DROP_STATUS: begin
        read_data = {drop_status_valid, 17'd0, drop_status_job, 4'd0, drop_status_cause};
      end
      ADDR_DROP_COUNT: begin
        read_data = drop_count;
      end
      ADDR_PACKET_COUNT: begin
        read_data = packet_count;
      end
      ADDR_ROW_COUNT: begin
        read_data = row_count;
      end
      ADDR_EGRESS_COUNT: begin
        read_data = egress_count;
      end
      ADDR_ABORT: begin
        read_data = '0;
      end
      default: begin
        address_valid = select_window;
      end
    endcase
  end

  assign clear_drop_status = decode & access_write & (access_addr == ADDR_DROP_STATUS) & access_wdata[31];
  assign clear_drop_count = decode & access_write & (access_addr == ADDR_DROP_COUNT);
  assign clear_packet_count = decode & access_write & (access_addr == ADDR_PACKET_COUNT);
  assign clear_row_count = decode & access_write & (access_addr == ADDR_ROW_COUNT);
  assign clear_egress_count = decode & access_write & (access_addr == ADDR_EGRESS_COUNT);
  assign send_abort = decode & access_write & (access_addr == ADDR_ABORT);
  assign send_window = decode & access_write & select_window;
  assign send_read = decode & !access_write & select_window;

  // run the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (send_read) begin
            state <= READ_WAIT;
          end else begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        READ_WAIT: begin
          if (answer_seen) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The answer has no reset. The bridge sees a core reset up to one apb_clk cycle late and may still take an
  // acknowledge raised before it, so the answer of that access must outlive the reset.
  always_ff @(posedge clk) begin
    if (decode && !send_read) begin
      response_error <= !address_valid;
      response_data <= access_write ? '0 : read_data;
    end else if (state == READ_WAIT && answer_seen) begin
      response_error <= 1'b0;
      response_data <= answer_data;
    end
  end

  // send commands to the SLICER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_valid <= 1'b0;
    end else begin
      csr_valid <= send_abort | send_window | send_read;
    end
  end

  always_ff @(posedge clk) begin
    if (send_abort) begin
      csr_cmd <= CSR_ABORT;
      csr_job <= access_wdata[JOB_BITS-1:0];
      csr_base <= access_wdata[ACC_ROW_BITS-1:0];
    end else if (send_window || send_read) begin
      csr_cmd <= send_window ? CSR_WINDOW : CSR_READ;
      csr_job <= access_addr[JOB_BITS+1:2];
      csr_base <= access_wdata[ACC_ROW_BITS-1:0];
    end
  end

  // Keep the first drop since the last clear. A drop in the cycle of the clear is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_status_valid <= 1'b0;
      drop_status_job <= '0;
      drop_status_cause <= '0;
    end else if (drop_seen && (!drop_status_valid || clear_drop_status)) begin
      drop_status_valid <= 1'b1;
      drop_status_job <= drop_job_seen;
      drop_status_cause <= drop_cause_seen;
    end else if (clear_drop_status) begin
      drop_status_valid <= 1'b0;
      drop_status_job <= '0;
      drop_status_cause <= '0;
    end
  end

  // Count events. An event in the cycle of a clear is counted after it.
  ralu_event_counter u_drop_count (
    .clk(clk),
    .rst_n(rst_n),
    .increment_next(sts_drop_valid),
    .increment(drop_seen),
    .clear(clear_drop_count),
    .count(drop_count)
  );

  ralu_event_counter u_packet_count (
    .clk(clk),
    .rst_n(rst_n),
    .increment_next(sts_accept_valid),
    .increment(accept_seen),
    .clear(clear_packet_count),
    .count(packet_count)
  );

  ralu_event_counter u_row_count (
    .clk(clk),
    .rst_n(rst_n),
    .increment_next(sts_issue_valid),
    .increment(issue_seen),
    .clear(clear_row_count),
    .count(row_count)
  );

  ralu_event_counter u_egress_count (
    .clk(clk),
    .rst_n(rst_n),
    .increment_next(egress_done),
    .increment(egress_seen),
    .clear(clear_egress_count),
    .count(egress_count)
  );

endmodule
