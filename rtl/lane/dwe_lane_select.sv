// Compare-select: each state keeps the stronger of its two candidates
module dwe_lane_select #(
  parameter int STATES = 8
) (
  input  logic                         clk,
  input  logic [STATES-1:0][1:0][31:0] cand,
  input  logic [STATES-1:0][1:0][15:0] cand_metric,
  output logic [STATES-1:0][31:0]      acc,
  output logic [STATES-1:0][15:0]      metric
);

  // A tie keeps the predecessor whose oldest bit is 0
  for (genvar t = 0; t < STATES; t++) begin : g_state
    logic take_odd;

    assign take_odd = cand_metric[t][1] > cand_metric[t][0];

    always_ff @(posedge clk) begin
      acc[t] <= take_odd ? cand[t][1] : cand[t][0];
      metric[t] <= take_odd ? cand_metric[t][1] : cand_metric[t][0];
    end
  end

endmodule
