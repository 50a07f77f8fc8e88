// Top-32 list with the one-cycle merge of four sorted candidates
//
// Every entry is compared with every candidate. Because both the list and
// the candidates are sorted, the results form thermometer codes, and an
// entry's new content is either itself, one of its four upper neighbours or
// one of the candidates, picked by two adjacent comparison bits. Entries
// always come from earlier beats of the pass than the candidates, so a
// candidate must have a strictly larger metric to rank above an entry and
// the cell index never enters this loop.
module dwe_peak_list (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             scan_en,

  input  logic [3:0]       candidate_valid,
  input  logic [3:0][15:0] candidate_metric,
  input  logic [3:0][9:0]  candidate_cell,
  input  logic [3:0][2:0]  candidate_state,

  output logic             threshold_valid,
  output logic [15:0]      threshold_metric,

  input  logic [2:0]       read_index,
  output logic [127:0]     read_data
);

  localparam int ENTRIES = 32;
  localparam int PAYLOAD = 29;

  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0][15:0]        entry_metric;
  logic [ENTRIES-1:0][9:0]         entry_cell;
  logic [ENTRIES-1:0][2:0]         entry_state;

  logic [3:0][PAYLOAD-1:0]         candidate_payload;
  logic [ENTRIES-1:0][PAYLOAD-1:0] entry_payload;

  logic [ENTRIES-1:0][3:0]         beaten;
  logic [ENTRIES-1:0][4:0]         take_entry;
  logic [ENTRIES-1:0][3:0]         take_candidate;

  logic [ENTRIES-1:0]              next_valid;
  logic [ENTRIES-1:0][PAYLOAD-1:0] next_payload;

  logic                            list_clk;

  for (genvar c = 0; c < 4; c++) begin : g_candidate
    assign candidate_payload[c] = {candidate_state[c], candidate_cell[c], candidate_metric[c]};
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_payload[i] = {entry_state[i], entry_cell[i], entry_metric[i]};
  end

  // Entry against candidate
  // An empty entry's metric is never reset, so its valid bit is tested on its
  // own to keep the unknown out of four-state runs.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int c = 0; c < 4; c++) begin
        beaten[i][c] = candidate_valid[c] & (!entry_valid[i] | candidate_metric[c] > entry_metric[i]);
      end
    end
  end

  // Selects
  // Entry k - n moves to k when exactly n candidates beat it. Candidate c
  // lands on k when it beats entry k - c and not entry k - c - 1.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      for (int n = 0; n < 5; n++) begin
        if (k - n < 0) begin
          take_entry[k][n] = 1'b0;
        end else if (n == 0) begin
          take_entry[k][n] = !beaten[k][0];
        end else if (n == 4) begin
          take_entry[k][n] = beaten[k-4][3];
        end else begin
          take_entry[k][n] = beaten[k-n][n-1] & !beaten[k-n][n];
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (k - c < 0) begin
          take_candidate[k][c] = 1'b0;
        end else if (k - c == 0) begin
          take_candidate[k][c] = beaten[0][c];
        end else begin
          take_candidate[k][c] = beaten[k-c][c] & !beaten[k-c-1][c];
        end
      end
    end
  end

  // Merge
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      next_valid[k]   = 1'b0;
      next_payload[k] = '0;
      for (int n = 0; n < 5; n++) begin
        if (k - n >= 0) begin
          next_valid[k]   = next_valid[k] | (take_entry[k][n] & entry_valid[k-n]);
          next_payload[k] = next_payload[k] | ({PAYLOAD{take_entry[k][n]}} & entry_payload[k-n]);
        end
      end
      for (int c = 0; c < 4; c++) begin
        next_valid[k]   = next_valid[k] | take_candidate[k][c];
        next_payload[k] = next_payload[k] | ({PAYLOAD{take_candidate[k][c]}} & candidate_payload[c]);
      end
    end
  end

  // List registers
  dwe_clock_gate u_list_gate (
    .clk      (clk),
    .enable   ((|candidate_valid) | clear),
    .rst      (rst),
    .scan_en  (scan_en),
    .clk_gated(list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (rst || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge list_clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      {entry_state[k], entry_cell[k], entry_metric[k]} <= next_payload[k];
    end
  end

  // Threshold
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      threshold_valid <= 1'b0;
    end else begin
      threshold_valid <= entry_valid[ENTRIES-1];
    end
  end

  always_ff @(posedge clk) begin
    threshold_metric <= entry_metric[ENTRIES-1];
  end

  // List beat read
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_data[32*m+:32] = {entry_valid[4*read_index+m], 2'b00, entry_payload[4*read_index+m]};
    end
  end

  // Checks
  logic [ENTRIES-1:0][8:0] takes;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_takes
    assign takes[k] = {take_entry[k], take_candidate[k]};
  end

  // Checks wait for the reset
  logic checks_on;

  dwe_check_arm u_check_arm (
    .clk  (clk),
    .rst  (rst),
    .armed(checks_on)
  );

  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      for (int k = 0; k < ENTRIES; k++) begin
        assert (takes[k] != 9'd0 && (takes[k] & (takes[k] - 9'd1)) == 9'd0);
      end
    end
  end

endmodule
