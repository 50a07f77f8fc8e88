// Reset synchronizers and the registered core reset
module dwe_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clk_reg,
  input  logic       rst_reg_n,
  output logic       core_reset_next,
  output logic [5:0] core_reset,
  output logic [4:0] partition_rst_n,
  output logic       port_reset,
  output logic       port_reset_seen
);

  // core domain
  dwe_reset_sync u_core_sync (
    .clk        (clk),
    .rst_async_n(rst_n),
    .rst_sync   (core_reset_next)
  );

  // One register for each unit of the top and one for each partition port,
  // all loaded from the synchronizer so that they release in the same cycle.
  always_ff @(posedge clk) begin
    core_reset <= {6{core_reset_next}};
    partition_rst_n <= {5{~core_reset_next}};
  end

  // register-port domain
  dwe_reset_sync u_port_sync (
    .clk        (clk_reg),
    .rst_async_n(rst_reg_n),
    .rst_sync   (port_reset)
  );

  // The core side performs no register access while the register port is in
  // reset, so it keeps its own synchronized copy of that reset.
  dwe_reset_sync u_port_seen_sync (
    .clk        (clk),
    .rst_async_n(rst_reg_n),
    .rst_sync   (port_reset_seen)
  );

endmodule
