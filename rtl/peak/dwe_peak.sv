// Peak partition: metric map, top-32 list, noise floor and egress
//
// Final-pass results of the four lanes are registered at the partition edge.
// From there each beat is written to the map and queued for the egress port
// in the next cycle, and its four cells go through the candidate sort into
// the list and into the noise-floor sum. The sequencer sends the map, then
// the list and the summary, and the summary's take clears the tile state.
module dwe_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [3:0]   res_valid,
  input  logic [3:0]   res_close,
  input  logic [7:0]   res_beat,
  input  logic [63:0]  res_metric,
  input  logic [11:0]  res_state,
  input  logic [63:0]  res_i,
  input  logic [63:0]  res_q,

  input  logic [7:0]   ctl_tile,
  input  logic [7:0]   ctl_last,
  input  logic [4:0]   ctl_satellite,
  input  logic         ctl_failed,
  input  logic [2:0]   ctl_error,
  input  logic [7:0]   ctl_error_symbol,
  input  logic [7:0]   ctl_error_beat,

  output logic         sts_done,
  output logic         sts_failed,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [127:0] eg_data,
  output logic [1:0]   eg_kind,
  output logic         eg_last
);

  logic         rst;

  logic [3:0]   in_valid;
  logic [3:0]   in_close;
  logic [7:0]   in_beat;
  logic [63:0]  in_metric;
  logic [11:0]  in_state;
  logic [63:0]  in_i;
  logic [63:0]  in_q;

  logic [7:0]   tile;
  logic [7:0]   last_symbol;
  logic [4:0]   satellite;
  logic         failed;
  logic [2:0]   error;
  logic [7:0]   error_symbol;
  logic [7:0]   error_beat;

  logic [3:0]   cell_valid;
  logic         map_beat;
  logic         close_beat;
  logic [127:0] map_data;

  logic         read;
  logic [7:0]   read_addr;
  logic         capture;
  logic [127:0] readback_data;

  logic [3:0]       sorted_valid;
  logic [3:0][15:0] sorted_metric;
  logic [3:0][9:0]  sorted_cell;
  logic [3:0][2:0]  sorted_state;
  logic             threshold_valid;
  logic [15:0]      threshold_metric;

  logic [15:0]  noise_floor;

  logic         push_map;
  logic         push_readback;
  logic         push_list;
  logic [2:0]   list_index;
  logic [127:0] list_data;
  logic         push_summary;
  logic [63:0]  summary_data;
  logic [3:0]   count;
  logic         summary_taken;
  logic         clear;

  // Partition reset
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 4'd0;
      in_close <= 4'd0;
    end else begin
      in_valid <= res_valid;
      in_close <= res_close;
    end
  end

  always_ff @(posedge clk) begin
    in_beat      <= res_beat;
    in_metric    <= res_metric;
    in_state     <= res_state;
    in_i         <= res_i;
    in_q         <= res_q;
    tile         <= ctl_tile;
    last_symbol  <= ctl_last;
    satellite    <= ctl_satellite;
    failed       <= ctl_failed;
    error        <= ctl_error;
    error_symbol <= ctl_error_symbol;
    error_beat   <= ctl_error_beat;
  end

  // Beat decode
  // The lanes run in step, so lane 0 frames the beat and each lane's own
  // bits enable its macro and its candidate.
  assign cell_valid = in_valid & ~in_close;
  assign map_beat   = in_valid[0] & !in_close[0];
  assign close_beat = in_valid[0] & in_close[0];

  for (genvar j = 0; j < 4; j++) begin : g_cell
    assign map_data[32*j+:32] = {in_q[16*j+:16], in_i[16*j+:16]};
  end

  // Metric map
  dwe_peak_map u_map (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .write     (cell_valid),
    .write_addr(in_beat),
    .write_data(map_data),
    .read      (read),
    .read_addr (read_addr),
    .capture   (capture),
    .read_data (readback_data)
  );

  // Top-32 list
  dwe_peak_sort u_sort (
    .clk             (clk),
    .rst             (rst),
    .clear           (clear),
    .valid           (cell_valid),
    .beat            (in_beat),
    .metric          (in_metric),
    .state           (in_state),
    .threshold_valid (threshold_valid),
    .threshold_metric(threshold_metric),
    .sorted_valid    (sorted_valid),
    .sorted_metric   (sorted_metric),
    .sorted_cell     (sorted_cell),
    .sorted_state    (sorted_state)
  );

  dwe_peak_list u_list (
    .clk             (clk),
    .rst             (rst),
    .clear           (clear),
    .scan_en         (scan_en),
    .candidate_valid (sorted_valid),
    .candidate_metric(sorted_metric),
    .candidate_cell  (sorted_cell),
    .candidate_state (sorted_state),
    .threshold_valid (threshold_valid),
    .threshold_metric(threshold_metric),
    .read_index      (list_index),
    .read_data       (list_data)
  );

  // Noise floor
  dwe_peak_noise u_noise (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear),
    .valid      (cell_valid),
    .metric     (in_metric),
    .floor_value(noise_floor)
  );

  // Output sequence
  dwe_peak_sequencer u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .map_beat     (map_beat),
    .close_beat   (close_beat),
    .beat         (in_beat),
    .count        (count),
    .summary_taken(summary_taken),
    .read         (read),
    .read_addr    (read_addr),
    .capture      (capture),
    .push_map     (push_map),
    .push_readback(push_readback),
    .push_list    (push_list),
    .list_index   (list_index),
    .push_summary (push_summary),
    .clear        (clear)
  );

  // Summary beat
  assign summary_data = {
    noise_floor,
    error_beat,
    error_symbol,
    4'd0,
    error,
    failed,
    3'd0,
    satellite,
    last_symbol,
    tile
  };

  // Egress
  dwe_peak_egress u_egress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push_map     (push_map),
    .map_data     (map_data),
    .push_readback(push_readback),
    .readback_data(readback_data),
    .push_list    (push_list),
    .list_data    (list_data),
    .push_summary (push_summary),
    .summary_data (summary_data),
    .count        (count),
    .summary_taken(summary_taken),
    .eg_ready     (eg_ready),
    .eg_valid     (eg_valid),
    .eg_data      (eg_data),
    .eg_kind      (eg_kind),
    .eg_last      (eg_last)
  );

  // Status
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_done   <= 1'b0;
      sts_failed <= 1'b0;
    end else begin
      sts_done   <= summary_taken;
      sts_failed <= summary_taken & failed;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Checks wait for the reset
  logic checks_on;

  dwe_check_arm u_check_arm (
    .clk  (clk),
    .rst  (rst),
    .armed(checks_on)
  );

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (in_valid == {4{in_valid[0]}});
      assert ((in_valid & in_close) == {4{close_beat}});
    end
  end

endmodule
