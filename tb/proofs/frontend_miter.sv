// Register port front end alone, as designed and with top mutant 3, on
// clk_reg only. The core side is left free: core_ack and core_rdata may do
// anything. The core copies hold_* two to three clk cycles after request
// rises, and request stays high for at least one clk_reg cycle, so the
// copy is taken while request is high. Equal hold_* while request is high
// therefore means an equal copy.
module frontend_miter (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef struct packed {
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        request;
  } port_view_t;

  typedef struct packed {
    logic        write;
    logic [5:0]  addr;
    logic [31:0] wdata;
  } hold_t;

  port_view_t design_view;
  port_view_t mutant_view;
  hold_t      design_hold;
  hold_t      mutant_hold;
  logic       port_reset;

  dwe_reset_sync u_port_sync (
    .clk        (clk_reg),
    .rst_async_n(rst_reg_n),
    .rst_sync   (port_reset)
  );

  dwe_reg_frontend u_design (
    .clk_reg   (clk_reg),
    .reset     (port_reset),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (design_view.reg_ack),
    .reg_rdata (design_view.reg_rdata),
    .request   (design_view.request),
    .hold_write(design_hold.write),
    .hold_addr (design_hold.addr),
    .hold_wdata(design_hold.wdata),
    .core_ack  (core_ack),
    .core_rdata(core_rdata)
  );

  dwe_reg_frontend_mutant u_mutant (
    .clk_reg   (clk_reg),
    .reset     (port_reset),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (mutant_view.reg_ack),
    .reg_rdata (mutant_view.reg_rdata),
    .request   (mutant_view.request),
    .hold_write(mutant_hold.write),
    .hold_addr (mutant_hold.addr),
    .hold_wdata(mutant_hold.wdata),
    .core_ack  (core_ack),
    .core_rdata(core_rdata)
  );

  // Host
  logic        started = 1'b0;
  logic        req_before;
  hold_t       data_before;
  logic        rst_reg_n_before;
  logic [3:0]  reset_cycles;
  logic        abandoned_by_reset;

  always_ff @(posedge clk_reg) begin
    started <= 1'b1;
    req_before <= reg_req;
    data_before <= {reg_write, reg_addr, reg_wdata};
    rst_reg_n_before <= rst_reg_n;
    if (rst_reg_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd15) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (!reg_req) begin
      abandoned_by_reset <= 1'b0;
    end else if (!rst_reg_n) begin
      abandoned_by_reset <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      // rst_reg_n stays low for 8 clk_reg cycles at least
      if (rst_reg_n && !rst_reg_n_before) begin
        assume (reset_cycles >= 4'd8);
      end

`ifndef FREE_HOST
      // The host keeps the four-phase handshake, as in regport_miter
      if (req_before && !reg_req) begin
        assume (design_view.reg_ack || abandoned_by_reset || !rst_reg_n);
      end
      if (req_before && reg_req && !design_view.reg_ack) begin
        assume ({reg_write, reg_addr, reg_wdata} == data_before);
      end
      if (!req_before && reg_req) begin
        assume (!design_view.reg_ack);
      end
`endif

      // The rules leave room for whole accesses
      cover (design_view.reg_ack && design_view.reg_rdata != 32'd0);

      assert (mutant_view == design_view);
      if (design_view.request) begin
        assert (mutant_hold == design_hold);
      end
    end
  end

endmodule
