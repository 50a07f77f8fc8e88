// Reset synchronizer: active-low asynchronous input, active-high synchronous output
module dwe_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync
);

  // The scan flops have no asynchronous reset, so assertion is synchronous
  // too. The minimum reset length in the specification covers both stages.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync = stage2;

endmodule
