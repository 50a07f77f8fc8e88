// East bus station between the lane outputs and the peak input
module dwe_station_east (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic [3:0]  lane_valid,
  input  logic [3:0]  lane_close,
  input  logic [7:0]  lane_beat,
  input  logic [63:0] lane_metric,
  input  logic [11:0] lane_state,
  input  logic [63:0] lane_i,
  input  logic [63:0] lane_q,

  output logic [3:0]  res_valid,
  output logic [3:0]  res_close,
  output logic [7:0]  res_beat,
  output logic [63:0] res_metric,
  output logic [11:0] res_state,
  output logic [63:0] res_i,
  output logic [63:0] res_q
);

  logic load;
  logic data_clock;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      res_valid <= 4'd0;
      res_close <= 4'd0;
    end else begin
      res_valid <= lane_valid;
      res_close <= lane_close;
    end
  end

  assign load = |lane_valid;

  dwe_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .rst      (core_reset),
    .scan_en  (scan_en),
    .clk_gated(data_clock)
  );

  always_ff @(posedge data_clock) begin
    res_beat <= lane_beat;
    res_metric <= lane_metric;
    res_state <= lane_state;
    res_i <= lane_i;
    res_q <= lane_q;
  end

endmodule
