// Integrated clock gate with the domain's reset folded into the enable
module dwe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic clk_gated
);

  // A synchronous reset must reach the flops behind the gate, so the
  // registered reset opens the gate for as long as it is asserted.
  logic open_gate;

  assign open_gate = enable | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (open_gate),
    .SE  (scan_en),
    .GCLK(clk_gated)
  );

endmodule
