// Hypothesis lane: carries STATES bit hypotheses for each of its 256 cells
// and advances them by one symbol per beat. A beat reads the cell's record
// from the bank that its tag names, forms every branch sum, keeps the stronger
// candidate into each state and writes the new record to the other bank. On
// the final pass the best state of the cell goes out, seven edges after the
// beat was taken.
module dwe_lane #(
  parameter int STATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        cell_valid,
  input  logic [7:0]  cell_beat,
  input  logic        cell_first,
  input  logic        cell_final,
  input  logic        cell_close,
  input  logic        cell_known,
  input  logic        cell_bit,
  input  logic [7:0]  cell_i,
  input  logic [7:0]  cell_q,
  output logic        res_valid,
  output logic        res_close,
  output logic [7:0]  res_beat,
  output logic [15:0] res_metric,
  output logic [2:0]  res_state,
  output logic [15:0] res_i,
  output logic [15:0] res_q
);

  localparam int STATE_BITS = $clog2(STATES);

  // Scan chains are stitched after placement
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = '0;

  // Partition reset register
  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // Lane input register (edge 3)
  logic       in_valid;
  logic       in_close;
  logic [7:0] in_beat;
  logic       in_first;
  logic       in_final;
  logic       in_known;
  logic       in_bit;
  logic [7:0] in_i;
  logic [7:0] in_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cell_valid;
    end
  end

  // The data half is not clock gated: its enable would come straight from a
  // port, and the gate's setup would then eat the input budget.
  always_ff @(posedge clk) begin
    in_close <= cell_close;
    in_beat <= cell_beat;
    in_first <= cell_first;
    in_final <= cell_final;
    in_known <= cell_known;
    in_bit <= cell_bit;
    in_i <= cell_i;
    in_q <= cell_q;
  end

  // Branch addends for d = 0 and d = 1
  logic       in_update;
  logic       negate_even;
  logic       negate_odd;
  logic [8:0] wide_i;
  logic [8:0] wide_q;
  logic [8:0] even_i;
  logic [8:0] even_q;
  logic [8:0] odd_i;
  logic [8:0] odd_q;

  assign in_update = in_valid & ~in_close;
  assign negate_even = in_known & in_bit;
  assign negate_odd = ~in_known | in_bit;
  assign wide_i = {in_i[7], in_i};
  assign wide_q = {in_q[7], in_q};
  assign even_i = negate_even ? -wide_i : wide_i;
  assign even_q = negate_even ? -wide_q : wide_q;
  assign odd_i = negate_odd ? -wide_i : wide_i;
  assign odd_q = negate_odd ? -wide_q : wide_q;

  // Stage valids and markers
  logic [9:4] pipe_valid;
  logic [9:4] pipe_close;
  logic       select_final;
  logic       best_load;

  assign best_load = pipe_valid[8] & (select_final | pipe_close[8]);

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
      pipe_close <= '0;
    end else begin
      pipe_valid[4] <= in_valid;
      pipe_close[4] <= in_valid & in_close;
      for (int e = 5; e <= 8; e++) begin
        pipe_valid[e] <= pipe_valid[e-1];
        pipe_close[e] <= pipe_close[e-1];
      end
      pipe_valid[9] <= best_load;
      pipe_close[9] <= pipe_close[8];
    end
  end

  // Stage clock gates
  logic [10:4] stage_enable;
  logic [10:4] stage_clk;

  assign stage_enable[4] = in_valid;
  assign stage_enable[8:5] = pipe_valid[7:4];
  assign stage_enable[9] = best_load;
  assign stage_enable[10] = pipe_valid[9];

  for (genvar e = 4; e <= 10; e++) begin : g_stage_gate
    dwe_clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_enable[e]),
      .rst      (rst),
      .scan_en  (scan_en),
      .clk_gated(stage_clk[e])
    );
  end

  // Beat, pass flag and addends down the pipe
  logic [7:0] fetch_beat;
  logic [7:0] record_beat;
  logic [7:0] sum_beat;
  logic [7:0] mag_beat;
  logic [7:0] select_beat;
  logic [7:0] best_beat;
  logic       fetch_final;
  logic       record_final;
  logic       sum_final;
  logic       mag_final;
  logic [8:0] fetch_even_i;
  logic [8:0] fetch_even_q;
  logic [8:0] fetch_odd_i;
  logic [8:0] fetch_odd_q;
  logic [8:0] record_even_i;
  logic [8:0] record_even_q;
  logic [8:0] record_odd_i;
  logic [8:0] record_odd_q;

  always_ff @(posedge stage_clk[4]) begin
    fetch_beat <= in_beat;
    fetch_final <= in_final;
    fetch_even_i <= even_i;
    fetch_even_q <= even_q;
    fetch_odd_i <= odd_i;
    fetch_odd_q <= odd_q;
  end

  always_ff @(posedge stage_clk[5]) begin
    record_beat <= fetch_beat;
    record_final <= fetch_final;
    record_even_i <= fetch_even_i;
    record_even_q <= fetch_even_q;
    record_odd_i <= fetch_odd_i;
    record_odd_q <= fetch_odd_q;
  end

  always_ff @(posedge stage_clk[6]) begin
    sum_beat <= record_beat;
    sum_final <= record_final;
  end

  always_ff @(posedge stage_clk[7]) begin
    mag_beat <= sum_beat;
    mag_final <= sum_final;
  end

  always_ff @(posedge stage_clk[8]) begin
    select_beat <= mag_beat;
    select_final <= mag_final;
  end

  always_ff @(posedge stage_clk[9]) begin
    best_beat <= select_beat;
  end

  // Record banks (edges 4 and 5)
  logic                     write_request;
  logic [STATES-1:0][31:0]  record;
  logic [STATES-1:0][31:0]  select_acc;

  assign write_request = pipe_valid[8] & ~pipe_close[8] & ~select_final;

  dwe_lane_records #(
    .STATES(STATES)
  ) u_records (
    .clk          (clk),
    .load_clk     (stage_clk[5]),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_request (in_update & ~in_first),
    .read_addr    (in_beat),
    .write_request(write_request),
    .write_addr   (select_beat),
    .write_data   (select_acc),
    .record       (record)
  );

  // Candidate sums (edge 6)
  logic [STATES-1:0][1:0][33:0] sum_cand;

  dwe_lane_sums #(
    .STATES(STATES)
  ) u_sums (
    .clk   (stage_clk[6]),
    .record(record),
    .even_i(record_even_i),
    .even_q(record_even_q),
    .odd_i (record_odd_i),
    .odd_q (record_odd_q),
    .cand  (sum_cand)
  );

  // Magnitudes (edge 7)
  logic [STATES-1:0][1:0][31:0] mag_cand;
  logic [STATES-1:0][1:0][15:0] mag_metric;

  dwe_lane_magnitude #(
    .STATES(STATES)
  ) u_magnitude (
    .clk    (stage_clk[7]),
    .cand_in(sum_cand),
    .cand   (mag_cand),
    .metric (mag_metric)
  );

  // Compare-select (edge 8)
  logic [STATES-1:0][15:0] select_metric;

  dwe_lane_select #(
    .STATES(STATES)
  ) u_select (
    .clk        (stage_clk[8]),
    .cand       (mag_cand),
    .cand_metric(mag_metric),
    .acc        (select_acc),
    .metric     (select_metric)
  );

  // Best state (edge 9)
  logic [15:0]           best_metric;
  logic [STATE_BITS-1:0] best_state;
  logic [31:0]           best_acc;

  dwe_lane_best #(
    .STATES(STATES)
  ) u_best (
    .clk        (stage_clk[9]),
    .acc        (select_acc),
    .metric     (select_metric),
    .best_metric(best_metric),
    .best_state (best_state),
    .best_acc   (best_acc)
  );

  // Lane output register (edge 10)
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_close <= 1'b0;
    end else begin
      res_valid <= pipe_valid[9];
      res_close <= pipe_close[9];
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    res_beat <= best_beat;
    res_metric <= best_metric;
    res_state <= 3'(best_state);
    res_i <= best_acc[15:0];
    res_q <= best_acc[31:16];
  end

endmodule
