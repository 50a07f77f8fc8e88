// Register port front end on clk_reg.
// The port inputs are registered, and an access copies them into hold
// registers one cycle before it raises the request level towards the core, so
// that the core samples held data under its synchronized request. The core's
// acknowledge comes back through a synchronizer and loads the read data. The
// acknowledge falls only after the core has seen the request fall, which
// keeps the next access from overtaking the last one.
module dwe_reg_frontend (
  input  logic        clk_reg,
  input  logic        reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        hold_write,
  output logic [5:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT_ACK,
    ACKED,
    RELEASE
  } state_t;

  state_t      state;
  logic        port_req;
  logic        port_write;
  logic [5:0]  port_addr;
  logic [31:0] port_wdata;
  logic        ack_synced;
  logic        abandoned;
  logic        port_req_last;
  logic        start;

  // port registers
  always_ff @(posedge clk_reg) begin
    port_req <= reg_req;
    port_write <= reg_write;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  dwe_sync u_ack_sync (
    .clk     (clk_reg),
    .async_in(core_ack),
    .sync_out(ack_synced)
  );

  // A request that a reset cut short, or that was raised inside the reset,
  // must fall before a new access can start. Otherwise a host that keeps
  // reg_req high would see its write performed twice, or performed although
  // the port was in reset. The synchronized reset ends a cycle behind the
  // registered request, so a request only counts as raised inside the reset
  // once it has been high for two cycles of it: one raised in the first
  // cycle after rst_reg_n rises still starts.
  always_ff @(posedge clk_reg) begin
    port_req_last <= port_req;
    abandoned <= port_req & (abandoned | (reset & ((state != IDLE) | port_req_last)));
  end

  assign start = (state == IDLE) & port_req & ~abandoned & ~ack_synced;

  // held request data
  always_ff @(posedge clk_reg) begin
    if (start) begin
      hold_write <= port_write;
      hold_addr <= port_addr;
      hold_wdata <= port_wdata;
    end
  end

  // handshake
  always_ff @(posedge clk_reg) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          request <= 1'b1;
          state <= WAIT_ACK;
        end

        WAIT_ACK: begin
          if (ack_synced) begin
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            state <= ACKED;
          end
        end

        ACKED: begin
          if (!port_req) begin
            request <= 1'b0;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!ack_synced) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
