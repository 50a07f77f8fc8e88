// Register port front end and core-side register bank, as designed and with
// top mutant 6 in the bank, driven alike by a host that keeps the four-phase
// handshake. The synchronized resets and all else that the core feeds the
// bank are free inputs.

module regport_miter #(
  parameter int MIN_PHASE = 5
) (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        port_reset,
  input  logic        core_reset,
  input  logic        port_reset_seen,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        tile_rejected,
  input  logic [23:0] status,
  input  logic        summary_done,
  input  logic        summary_failed,
  input  logic        mismatch,
  input  logic        table_grant,
  input  logic [63:0] table_word
);

  // Outputs of each copy towards the rest of the top
  typedef struct packed {
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        tile_write;
    logic [25:0] tile_config;
    logic        table_request;
    logic        table_write;
    logic [7:0]  table_addr;
    logic [63:0] table_wdata;
  } port_view_t;

  port_view_t design_view;
  port_view_t mutant_view;

  // Design as written
  logic        design_request;
  logic        design_hold_write;
  logic [5:0]  design_hold_addr;
  logic [31:0] design_hold_wdata;
  logic        design_core_ack;
  logic [31:0] design_core_rdata;

  dwe_reg_frontend u_design_frontend (
    .clk_reg   (clk_reg),
    .reset     (port_reset),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (design_view.reg_ack),
    .reg_rdata (design_view.reg_rdata),
    .request   (design_request),
    .hold_write(design_hold_write),
    .hold_addr (design_hold_addr),
    .hold_wdata(design_hold_wdata),
    .core_ack  (design_core_ack),
    .core_rdata(design_core_rdata)
  );

  dwe_regfile u_design_regfile (
    .clk            (clk),
    .core_reset     (core_reset),
    .port_reset_seen(port_reset_seen),
    .request        (design_request),
    .hold_write     (design_hold_write),
    .hold_addr      (design_hold_addr),
    .hold_wdata     (design_hold_wdata),
    .core_ack       (design_core_ack),
    .core_rdata     (design_core_rdata),
    .tile_write     (design_view.tile_write),
    .tile_config    (design_view.tile_config),
    .tile_rejected  (tile_rejected),
    .status         (status),
    .summary_done   (summary_done),
    .summary_failed (summary_failed),
    .mismatch       (mismatch),
    .table_request  (design_view.table_request),
    .table_write    (design_view.table_write),
    .table_addr     (design_view.table_addr),
    .table_wdata    (design_view.table_wdata),
    .table_grant    (table_grant),
    .table_word     (table_word)
  );

  // Mutant
  logic        mutant_request;
  logic        mutant_hold_write;
  logic [5:0]  mutant_hold_addr;
  logic [31:0] mutant_hold_wdata;
  logic        mutant_core_ack;
  logic [31:0] mutant_core_rdata;

  dwe_reg_frontend u_mutant_frontend (
    .clk_reg   (clk_reg),
    .reset     (port_reset),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (mutant_view.reg_ack),
    .reg_rdata (mutant_view.reg_rdata),
    .request   (mutant_request),
    .hold_write(mutant_hold_write),
    .hold_addr (mutant_hold_addr),
    .hold_wdata(mutant_hold_wdata),
    .core_ack  (mutant_core_ack),
    .core_rdata(mutant_core_rdata)
  );

  dwe_regfile_mutant u_mutant_regfile (
    .clk            (clk),
    .core_reset     (core_reset),
    .port_reset_seen(port_reset_seen),
    .request        (mutant_request),
    .hold_write     (mutant_hold_write),
    .hold_addr      (mutant_hold_addr),
    .hold_wdata     (mutant_hold_wdata),
    .core_ack       (mutant_core_ack),
    .core_rdata     (mutant_core_rdata),
    .tile_write     (mutant_view.tile_write),
    .tile_config    (mutant_view.tile_config),
    .tile_rejected  (tile_rejected),
    .status         (status),
    .summary_done   (summary_done),
    .summary_failed (summary_failed),
    .mismatch       (mismatch),
    .table_request  (mutant_view.table_request),
    .table_write    (mutant_view.table_write),
    .table_addr     (mutant_view.table_addr),
    .table_wdata    (mutant_view.table_wdata),
    .table_grant    (table_grant),
    .table_word     (table_word)
  );

  // Time base: clk toggles on every global step, clk_reg holds each level
  // for at least MIN_PHASE steps, so clk_reg is at least MIN_PHASE times
  // slower. The specification has 10.
  (* gclk *) logic global_clock;

  logic        started = 1'b0;
  logic        clk_before;
  logic        clk_reg_before;
  logic [4:0]  phase;
  logic        req_before;
  logic        write_before;
  logic [5:0]  addr_before;
  logic [31:0] wdata_before;
  logic        ack_before;
  logic        reg_rise;

  always_ff @(posedge global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    clk_reg_before <= clk_reg;
    phase <= (clk_reg != clk_reg_before) ? 5'd1 : ((phase == 5'd31) ? phase : phase + 5'd1);
    req_before <= reg_req;
    write_before <= reg_write;
    addr_before <= reg_addr;
    wdata_before <= reg_wdata;
    ack_before <= design_view.reg_ack;
  end

  assign reg_rise = clk_reg & ~clk_reg_before;

  always_comb begin
    if (started) begin
      assume (clk != clk_before);
      if (clk_reg != clk_reg_before) begin
        assume (phase >= 5'(MIN_PHASE));
      end

      // The host drives reg_* from clk_reg
      if (!reg_rise) begin
        assume (reg_req == req_before);
        assume (reg_write == write_before);
        assume (reg_addr == addr_before);
        assume (reg_wdata == wdata_before);
      end

      // It holds the data of an access until it has seen reg_ack, and
      // starts the next one only once it has seen reg_ack low. It may drop
      // a request at any time, which the interface allows only when a
      // reset abandons the access.
      if (reg_rise && req_before && reg_req && !ack_before) begin
        assume (reg_write == write_before);
        assume (reg_addr == addr_before);
        assume (reg_wdata == wdata_before);
      end
      if (reg_rise && !req_before && reg_req) begin
        assume (!ack_before);
      end

      assert (mutant_view == design_view);
    end
  end

endmodule
