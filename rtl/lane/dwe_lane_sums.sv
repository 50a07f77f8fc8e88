// Candidate sums: every state plus or minus the cell value along each branch,
// registered as sign and magnitude of I and Q
module dwe_lane_sums #(
  parameter int STATES = 8
) (
  input  logic                         clk,
  input  logic [STATES-1:0][31:0]      record,
  input  logic [8:0]                   even_i,
  input  logic [8:0]                   even_q,
  input  logic [8:0]                   odd_i,
  input  logic [8:0]                   odd_q,
  output logic [STATES-1:0][1:0][33:0] cand
);

  // State t takes branch k from predecessor (t >> 1) + k * STATES/2 with
  // data bit t[0], whose addend the lane input has already signed.
  for (genvar t = 0; t < STATES; t++) begin : g_state
    for (genvar k = 0; k < 2; k++) begin : g_branch
      localparam int PRED = (t >> 1) + k * (STATES / 2);

      logic [8:0]  add_i;
      logic [8:0]  add_q;
      logic [15:0] sum_i;
      logic [15:0] sum_q;
      logic [15:0] abs_i;
      logic [15:0] abs_q;

      assign add_i = (t % 2 == 1) ? odd_i : even_i;
      assign add_q = (t % 2 == 1) ? odd_q : even_q;
      assign sum_i = record[PRED][15:0] + {{7{add_i[8]}}, add_i};
      assign sum_q = record[PRED][31:16] + {{7{add_q[8]}}, add_q};

      // The magnitude is taken here, where the cycle has room after the
      // adder. -32768 gives 32768, which still fits 16 bits unsigned.
      assign abs_i = sum_i[15] ? -sum_i : sum_i;
      assign abs_q = sum_q[15] ? -sum_q : sum_q;

      always_ff @(posedge clk) begin
        cand[t][k] <= {sum_q[15], abs_q, sum_i[15], abs_i};
      end
    end
  end

endmodule
