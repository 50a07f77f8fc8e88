// Best state: the largest state metric, ties to the lower state
module dwe_lane_best #(
  parameter int STATES = 8
) (
  input  logic                      clk,
  input  logic [STATES-1:0][31:0]   acc,
  input  logic [STATES-1:0][15:0]   metric,
  output logic [15:0]               best_metric,
  output logic [$clog2(STATES)-1:0] best_state,
  output logic [31:0]               best_acc
);

  localparam int STATE_BITS = $clog2(STATES);

  // Every pair is compared at once, which keeps the cycle to one comparator
  // and an AND-OR select. A tree of three chained comparators left no margin
  // in trial synthesis.
  logic [STATES-1:0][STATES-1:0] above;

  for (genvar t = 0; t < STATES; t++) begin : g_row
    for (genvar u = 0; u < STATES; u++) begin : g_col
      if (u < t) begin : g_lower
        assign above[t][u] = metric[t] > metric[u];
      end else if (u > t) begin : g_upper
        assign above[t][u] = ~above[u][t];
      end else begin : g_self
        assign above[t][u] = 1'b1;
      end
    end
  end

  // One-hot winner
  logic [STATES-1:0] wins;

  for (genvar t = 0; t < STATES; t++) begin : g_win
    assign wins[t] = &above[t];
  end

  logic [15:0]           pick_metric;
  logic [STATE_BITS-1:0] pick_state;
  logic [31:0]           pick_acc;

  always_comb begin
    pick_metric = '0;
    pick_state = '0;
    pick_acc = '0;
    for (int t = 0; t < STATES; t++) begin
      pick_metric = pick_metric | ({16{wins[t]}} & metric[t]);
      pick_state = pick_state | ({STATE_BITS{wins[t]}} & STATE_BITS'(t));
      pick_acc = pick_acc | ({32{wins[t]}} & acc[t]);
    end
  end

  always_ff @(posedge clk) begin
    best_metric <= pick_metric;
    best_state <= pick_state;
    best_acc <= pick_acc;
  end

endmodule
