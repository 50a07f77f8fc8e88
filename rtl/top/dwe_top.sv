// Namangan-DWE top level: ingress, sequencer, register port and bus stations
module dwe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         ig_valid,
  output logic         ig_ready,
  input  logic [127:0] ig_data,
  input  logic [23:0]  ig_tag,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [127:0] eg_data,
  output logic [1:0]   eg_kind,
  output logic         eg_last,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  // resets
  logic        core_reset_next;
  logic [5:0]  core_reset;
  logic [4:0]  partition_rst_n;
  logic        port_reset;
  logic        port_reset_seen;

  // register port
  logic        request;
  logic        hold_write;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  // tile queue
  logic        tile_write;
  logic [25:0] tile_config;
  logic        tile_rejected;
  logic [23:0] status;
  logic        summary_done;
  logic        summary_failed;
  logic        run_valid;
  logic        run_valid_next;
  logic [7:0]  run_tile;
  logic [7:0]  run_last;
  logic [4:0]  run_satellite;
  logic [3:0]  run_shift_next;
  logic        run_aid_enable;
  logic        next_valid;
  logic [4:0]  next_satellite;
  logic        next_aid_enable;
  logic        write_to_run;
  logic        write_to_next;
  logic        output_pending;

  // aiding table
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  logic        table_grant;
  logic [63:0] table_word;
  logic        aid_valid;
  logic        aid_known;
  logic        aid_bit;

  // ingress
  logic        tile_end;
  logic        symbol_advance;
  logic        output_start;
  logic        close_marker;
  logic [2:0]  error_fields;
  logic [7:0]  expected_symbol;
  logic [7:0]  expected_beat;
  logic        dropping;
  logic        beat_valid;
  logic        beat_close;
  logic        beat_first;
  logic        beat_final;
  logic        beat_known;
  logic        beat_bit;
  logic [7:0]  beat_index;
  logic [31:0] beat_i;
  logic [31:0] beat_q;

  // lane ports
  logic [3:0]  cell_valid;
  logic [3:0]  cell_close;
  logic [3:0]  cell_first;
  logic [3:0]  cell_final;
  logic [3:0]  cell_known;
  logic [3:0]  cell_bit;
  logic [31:0] cell_beat;
  logic [31:0] cell_i;
  logic [31:0] cell_q;
  logic [3:0]  lane_valid;
  logic [3:0]  lane_close;
  logic [7:0]  lane_beat [4];
  logic [63:0] lane_metric;
  logic [11:0] lane_state;
  logic [63:0] lane_i;
  logic [63:0] lane_q;

  // peak ports
  logic [3:0]  res_valid;
  logic [3:0]  res_close;
  logic [7:0]  res_beat;
  logic [63:0] res_metric;
  logic [11:0] res_state;
  logic [63:0] res_i;
  logic [63:0] res_q;
  logic [7:0]  ctl_tile;
  logic [7:0]  ctl_last;
  logic [4:0]  ctl_satellite;
  logic        ctl_failed;
  logic [2:0]  ctl_error;
  logic [7:0]  ctl_error_symbol;
  logic [7:0]  ctl_error_beat;
  logic        sts_done;
  logic        sts_failed;

  // Lanes 1 to 3 report the same beat index as lane 0, and the top's own
  // scan chains are stitched after placement.
  logic [23:0] unused_lane_beat;
  logic [4:0]  unused_scan_in;

  assign unused_lane_beat = {lane_beat[3], lane_beat[2], lane_beat[1]};
  assign unused_scan_in = scan_in[24:20];
  assign scan_out[24:20] = 5'd0;

  dwe_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .core_reset_next(core_reset_next),
    .core_reset     (core_reset),
    .partition_rst_n(partition_rst_n),
    .port_reset     (port_reset),
    .port_reset_seen(port_reset_seen)
  );

  dwe_reg_frontend u_reg_frontend (
    .clk_reg   (clk_reg),
    .reset     (port_reset),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .request   (request),
    .hold_write(hold_write),
    .hold_addr (hold_addr),
    .hold_wdata(hold_wdata),
    .core_ack  (core_ack),
    .core_rdata(core_rdata)
  );

  dwe_regfile u_regfile (
    .clk            (clk),
    .core_reset     (core_reset[0]),
    .port_reset_seen(port_reset_seen),
    .request        (request),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .tile_write     (tile_write),
    .tile_config    (tile_config),
    .tile_rejected  (tile_rejected),
    .status         (status),
    .summary_done   (summary_done),
    .summary_failed (summary_failed),
    .mismatch       (close_marker),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_grant    (table_grant),
    .table_word     (table_word)
  );

  dwe_sequencer u_sequencer (
    .clk             (clk),
    .core_reset      (core_reset[1]),
    .tile_write      (tile_write),
    .tile_config     (tile_config),
    .tile_rejected   (tile_rejected),
    .tile_end        (tile_end),
    .output_start    (output_start),
    .close_marker    (close_marker),
    .error_fields    (error_fields),
    .error_symbol    (expected_symbol),
    .error_beat      (expected_beat),
    .dropping        (dropping),
    .sts_done        (sts_done),
    .sts_failed      (sts_failed),
    .summary_done    (summary_done),
    .summary_failed  (summary_failed),
    .run_valid       (run_valid),
    .run_valid_next  (run_valid_next),
    .run_tile        (run_tile),
    .run_last        (run_last),
    .run_satellite   (run_satellite),
    .run_shift_next  (run_shift_next),
    .run_aid_enable  (run_aid_enable),
    .next_valid      (next_valid),
    .next_satellite  (next_satellite),
    .next_aid_enable (next_aid_enable),
    .write_to_run    (write_to_run),
    .write_to_next   (write_to_next),
    .output_pending  (output_pending),
    .status          (status),
    .ctl_tile        (ctl_tile),
    .ctl_last        (ctl_last),
    .ctl_satellite   (ctl_satellite),
    .ctl_failed      (ctl_failed),
    .ctl_error       (ctl_error),
    .ctl_error_symbol(ctl_error_symbol),
    .ctl_error_beat  (ctl_error_beat)
  );

  dwe_aiding u_aiding (
    .clk            (clk),
    .core_reset     (core_reset[2]),
    .scan_en        (scan_en),
    .run_valid      (run_valid),
    .run_satellite  (run_satellite),
    .run_aid_enable (run_aid_enable),
    .expected_symbol(expected_symbol),
    .next_valid     (next_valid),
    .next_satellite (next_satellite),
    .next_aid_enable(next_aid_enable),
    .symbol_advance (symbol_advance),
    .tile_end       (tile_end),
    .write_to_run   (write_to_run),
    .write_to_next  (write_to_next),
    .aid_valid      (aid_valid),
    .aid_known      (aid_known),
    .aid_bit        (aid_bit),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_grant    (table_grant),
    .table_word     (table_word)
  );

  dwe_ingress u_ingress (
    .clk            (clk),
    .core_reset     (core_reset[3]),
    .core_reset_next(core_reset_next),
    .scan_en        (scan_en),
    .ig_valid       (ig_valid),
    .ig_ready       (ig_ready),
    .ig_data        (ig_data),
    .ig_tag         (ig_tag),
    .run_valid      (run_valid),
    .run_valid_next (run_valid_next),
    .run_tile       (run_tile),
    .run_last       (run_last),
    .run_shift_next (run_shift_next),
    .aid_valid      (aid_valid),
    .aid_known      (aid_known),
    .aid_bit        (aid_bit),
    .output_pending (output_pending),
    .tile_end       (tile_end),
    .symbol_advance (symbol_advance),
    .output_start   (output_start),
    .close_marker   (close_marker),
    .error_fields   (error_fields),
    .expected_symbol(expected_symbol),
    .expected_beat  (expected_beat),
    .dropping       (dropping),
    .beat_valid     (beat_valid),
    .beat_close     (beat_close),
    .beat_first     (beat_first),
    .beat_final     (beat_final),
    .beat_known     (beat_known),
    .beat_bit       (beat_bit),
    .beat_index     (beat_index),
    .beat_i         (beat_i),
    .beat_q         (beat_q)
  );

  dwe_station_west u_station_west (
    .clk       (clk),
    .core_reset(core_reset[4]),
    .scan_en   (scan_en),
    .beat_valid(beat_valid),
    .beat_close(beat_close),
    .beat_first(beat_first),
    .beat_final(beat_final),
    .beat_known(beat_known),
    .beat_bit  (beat_bit),
    .beat_index(beat_index),
    .beat_i    (beat_i),
    .beat_q    (beat_q),
    .cell_valid(cell_valid),
    .cell_close(cell_close),
    .cell_first(cell_first),
    .cell_final(cell_final),
    .cell_known(cell_known),
    .cell_bit  (cell_bit),
    .cell_beat (cell_beat),
    .cell_i    (cell_i),
    .cell_q    (cell_q)
  );

  // lanes
  dwe_lane u_lane0 (
    .clk       (clk),
    .rst_n     (partition_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .cell_valid(cell_valid[0]),
    .cell_beat (cell_beat[7:0]),
    .cell_first(cell_first[0]),
    .cell_final(cell_final[0]),
    .cell_close(cell_close[0]),
    .cell_known(cell_known[0]),
    .cell_bit  (cell_bit[0]),
    .cell_i    (cell_i[7:0]),
    .cell_q    (cell_q[7:0]),
    .res_valid (lane_valid[0]),
    .res_close (lane_close[0]),
    .res_beat  (lane_beat[0]),
    .res_metric(lane_metric[15:0]),
    .res_state (lane_state[2:0]),
    .res_i     (lane_i[15:0]),
    .res_q     (lane_q[15:0])
  );

  dwe_lane u_lane1 (
    .clk       (clk),
    .rst_n     (partition_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .cell_valid(cell_valid[1]),
    .cell_beat (cell_beat[15:8]),
    .cell_first(cell_first[1]),
    .cell_final(cell_final[1]),
    .cell_close(cell_close[1]),
    .cell_known(cell_known[1]),
    .cell_bit  (cell_bit[1]),
    .cell_i    (cell_i[15:8]),
    .cell_q    (cell_q[15:8]),
    .res_valid (lane_valid[1]),
    .res_close (lane_close[1]),
    .res_beat  (lane_beat[1]),
    .res_metric(lane_metric[31:16]),
    .res_state (lane_state[5:3]),
    .res_i     (lane_i[31:16]),
    .res_q     (lane_q[31:16])
  );

  dwe_lane u_lane2 (
    .clk       (clk),
    .rst_n     (partition_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .cell_valid(cell_valid[2]),
    .cell_beat (cell_beat[23:16]),
    .cell_first(cell_first[2]),
    .cell_final(cell_final[2]),
    .cell_close(cell_close[2]),
    .cell_known(cell_known[2]),
    .cell_bit  (cell_bit[2]),
    .cell_i    (cell_i[23:16]),
    .cell_q    (cell_q[23:16]),
    .res_valid (lane_valid[2]),
    .res_close (lane_close[2]),
    .res_beat  (lane_beat[2]),
    .res_metric(lane_metric[47:32]),
    .res_state (lane_state[8:6]),
    .res_i     (lane_i[47:32]),
    .res_q     (lane_q[47:32])
  );

  dwe_lane u_lane3 (
    .clk       (clk),
    .rst_n     (partition_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .cell_valid(cell_valid[3]),
    .cell_beat (cell_beat[31:24]),
    .cell_first(cell_first[3]),
    .cell_final(cell_final[3]),
    .cell_close(cell_close[3]),
    .cell_known(cell_known[3]),
    .cell_bit  (cell_bit[3]),
    .cell_i    (cell_i[31:24]),
    .cell_q    (cell_q[31:24]),
    .res_valid (lane_valid[3]),
    .res_close (lane_close[3]),
    .res_beat  (lane_beat[3]),
    .res_metric(lane_metric[63:48]),
    .res_state (lane_state[11:9]),
    .res_i     (lane_i[63:48]),
    .res_q     (lane_q[63:48])
  );

  dwe_station_east u_station_east (
    .clk        (clk),
    .core_reset (core_reset[5]),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_close (lane_close),
    .lane_beat  (lane_beat[0]),
    .lane_metric(lane_metric),
    .lane_state (lane_state),
    .lane_i     (lane_i),
    .lane_q     (lane_q),
    .res_valid  (res_valid),
    .res_close  (res_close),
    .res_beat   (res_beat),
    .res_metric (res_metric),
    .res_state  (res_state),
    .res_i      (res_i),
    .res_q      (res_q)
  );

  dwe_peak u_peak (
    .clk             (clk),
    .rst_n           (partition_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .res_valid       (res_valid),
    .res_close       (res_close),
    .res_beat        (res_beat),
    .res_metric      (res_metric),
    .res_state       (res_state),
    .res_i           (res_i),
    .res_q           (res_q),
    .ctl_tile        (ctl_tile),
    .ctl_last        (ctl_last),
    .ctl_satellite   (ctl_satellite),
    .ctl_failed      (ctl_failed),
    .ctl_error       (ctl_error),
    .ctl_error_symbol(ctl_error_symbol),
    .ctl_error_beat  (ctl_error_beat),
    .sts_done        (sts_done),
    .sts_failed      (sts_failed),
    .eg_valid        (eg_valid),
    .eg_ready        (eg_ready),
    .eg_data         (eg_data),
    .eg_kind         (eg_kind),
    .eg_last         (eg_last)
  );

endmodule
