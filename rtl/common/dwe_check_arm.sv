// Arms a block's assertions once its reset has been seen
module dwe_check_arm (
  input  logic clk,
  input  logic rst,
  output logic armed
);

  // From a random power-up state the reset register can pulse for a few
  // cycles before the real reset arrives, so the checks wait for four
  // reset cycles in a row. Only assertions read the flag, so synthesis
  // removes it.
  logic [2:0] reset_cycles = 3'd0;
  logic       armed_flag = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      armed_flag <= 1'b1;
    end
  end

  assign armed = armed_flag;

endmodule
