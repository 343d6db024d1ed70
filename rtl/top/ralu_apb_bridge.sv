// APB bridge, APB clock side

module ralu_apb_bridge (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [11:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND,
    FINISH
  } state_e;

  state_e state;
  logic   select_seen;
  logic   enable_seen;
  logic   access_seen;
  logic   acknowledge_seen;
  logic   core_ready_seen;

  ralu_sync u_acknowledge_sync (
    .clk(apb_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // capture the bus
  always_ff @(posedge apb_clk) begin
    select_seen <= apb_psel;
    enable_seen <= apb_penable;
  end

  assign access_seen = select_seen & enable_seen;

  // The core reset state falls asynchronously with rst_n, so one flop without a reset takes it first. Every flop
  // of the handshake then sees the same value at an apb_clk edge.
  always_ff @(posedge apb_clk) begin
    core_ready_seen <= core_ready;
  end

  // Address, direction and data stop loading once the access phase is seen, one cycle before the request rises,
  // and stay fixed until the response is given. A bus that changes under a pending request, as a master in reset
  // may do, then never reaches the core. They load again in FINISH, where the request is low, because the bus
  // then holds the access phase of a transfer whose setup phase met the ready edge.
  always_ff @(posedge apb_clk) begin
    if ((state == IDLE && !access_seen) || state == FINISH) begin
      request_addr <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // run the handshake
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          request <= 1'b0;
          if (access_seen && !core_ready_seen) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (access_seen && !acknowledge_seen) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (!core_ready_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (acknowledge_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
          end
        end
        RESPOND: begin
          state <= FINISH;
          request <= 1'b0;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
        end
        FINISH: begin
          // skip the access phase of the finished transfer, which the bus capture still holds
          state <= IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

endmodule
