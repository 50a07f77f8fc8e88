// The noise-floor unit as designed and with peak mutant 29, under what
// peak_miter proves of its inputs: no final-pass cell when the summary's
// take clears it, none in the cycle after a reset edge, and resets of two
// cycles at least
module noise_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [3:0]  valid,
  input  logic [63:0] metric
);

  logic [15:0] floor_design;
  logic [15:0] floor_mutant;

  dwe_peak_noise u_design (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear),
    .valid      (valid),
    .metric     (metric),
    .floor_value(floor_design)
  );

  dwe_peak_noise_mutant u_mutant (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear),
    .valid      (valid),
    .metric     (metric),
    .floor_value(floor_mutant)
  );

  logic started = 1'b0;
  logic rst_before = 1'b0;
  logic rst_twice = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_before <= rst;
    rst_twice <= rst_before;
  end

  always_comb begin
`ifndef FREE_INPUTS
    assume (!(clear && valid != 4'd0));
`endif
    assume (!(rst_before && valid != 4'd0));
    assume (!(rst_before && !rst_twice && !rst));
    if (started) begin
      assert (floor_mutant == floor_design);
    end
  end

endmodule
