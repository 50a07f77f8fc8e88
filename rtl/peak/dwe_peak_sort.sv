// Candidate sort: orders the four cells of a beat ahead of the list merge
//
// The first stage compares every pair of candidates and each candidate with
// the stale 32nd list entry. The second stage turns the pair results into
// ranks and places each candidate at its rank. A candidate at or below the
// threshold is dropped. It cannot enter the list, because the threshold only
// rises within a tile and a list entry wins a metric tie against any later
// cell.
module dwe_peak_sort (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic [3:0]       valid,
  input  logic [7:0]       beat,
  input  logic [63:0]      metric,
  input  logic [11:0]      state,

  input  logic             threshold_valid,
  input  logic [15:0]      threshold_metric,

  output logic [3:0]       sorted_valid,
  output logic [3:0][15:0] sorted_metric,
  output logic [3:0][9:0]  sorted_cell,
  output logic [3:0][2:0]  sorted_state
);

  logic [3:0]       compare_valid;
  logic [3:0][15:0] compare_metric;
  logic [3:0][2:0]  compare_state;
  logic [7:0]       compare_beat;
  logic [3:0]       compare_drop;
  logic [3:0][3:0]  compare_wins;

  logic [3:0][3:0]  wins;
  logic [3:0][1:0]  rank;

  // Pair and threshold compares
  // wins[a][b] for a < b: candidate a ranks above b, the lower lane taking
  // a metric tie.
  always_comb begin
    wins = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        wins[a][b] = {valid[a], metric[16*a+:16]} >= {valid[b], metric[16*b+:16]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      compare_valid <= 4'd0;
    end else begin
      compare_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_beat  <= beat;
    compare_wins  <= wins;
    for (int c = 0; c < 4; c++) begin
      compare_metric[c] <= metric[16*c+:16];
      compare_state[c]  <= state[3*c+:3];
      compare_drop[c]   <= threshold_valid && metric[16*c+:16] <= threshold_metric;
    end
  end

  // Ranks
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      rank[a] = 2'd0;
      for (int b = 0; b < 4; b++) begin
        if (b < a) begin
          rank[a] = rank[a] + {1'b0, compare_wins[b][a]};
        end else if (b > a) begin
          rank[a] = rank[a] + {1'b0, !compare_wins[a][b]};
        end
      end
    end
  end

  // Placement by rank
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sorted_valid <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        sorted_valid[k] <= 1'b0;
        for (int a = 0; a < 4; a++) begin
          if (rank[a] == 2'(k)) begin
            sorted_valid[k] <= compare_valid[a] & !compare_drop[a];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      sorted_metric[k] <= '0;
      sorted_cell[k]   <= '0;
      sorted_state[k]  <= '0;
      for (int a = 0; a < 4; a++) begin
        if (rank[a] == 2'(k)) begin
          sorted_metric[k] <= compare_metric[a];
          sorted_cell[k]   <= {compare_beat, 2'(a)};
          sorted_state[k]  <= compare_state[a];
        end
      end
    end
  end

endmodule
