// Approximate magnitude of every candidate, max + min/2 of |I| and |Q|, with
// the candidate turned back into two's complement beside it
module dwe_lane_magnitude #(
  parameter int STATES = 8
) (
  input  logic                         clk,
  input  logic [STATES-1:0][1:0][33:0] cand_in,
  output logic [STATES-1:0][1:0][31:0] cand,
  output logic [STATES-1:0][1:0][15:0] metric
);

  for (genvar t = 0; t < STATES; t++) begin : g_state
    for (genvar k = 0; k < 2; k++) begin : g_branch
      logic        sign_i;
      logic        sign_q;
      logic [15:0] abs_i;
      logic [15:0] abs_q;
      logic [15:0] larger;
      logic [15:0] smaller;

      assign abs_i = cand_in[t][k][15:0];
      assign sign_i = cand_in[t][k][16];
      assign abs_q = cand_in[t][k][32:17];
      assign sign_q = cand_in[t][k][33];
      assign larger = (abs_i > abs_q) ? abs_i : abs_q;
      assign smaller = (abs_i > abs_q) ? abs_q : abs_i;

      always_ff @(posedge clk) begin
        cand[t][k][15:0] <= sign_i ? -abs_i : abs_i;
        cand[t][k][31:16] <= sign_q ? -abs_q : abs_q;
        metric[t][k] <= larger + (smaller >> 1);
      end
    end
  end

endmodule
