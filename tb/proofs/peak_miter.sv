// The peak with a mutated noise floor beside its own, under result streams
// that keep the lanes' framing and the top's output rule. The proof shows
// that the noise unit's inputs meet what noise_miter assumes; the early
// stream, which breaks the output rule, compares the two floors directly.

// The map's read data never reaches the noise floor, so it is left free
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  (* anyseq *) logic [31:0] any_word;

  assign rd_out = any_word;

endmodule

module peak_miter #(
  parameter int MIN_RESET = 2
) (
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic         eg_ready
);

  logic         sts_done;
  logic         sts_failed;
  logic         eg_valid;
  logic [127:0] eg_data;
  logic [1:0]   eg_kind;
  logic         eg_last;
  logic [3:0]   scan_out;
  logic [15:0]  floor_design;
  logic [15:0]  floor_mutant;
  logic         noise_rst;
  logic         noise_clear;
  logic [3:0]   noise_valid;

  // State inside the peak that the induction steps name
  logic [3:0] probe_in_valid;
  logic [3:0] probe_in_close;
  logic       probe_rst;
  logic [3:0] probe_count;
  logic       probe_ended;
  logic [1:0] probe_phase;
  logic [2:0] probe_read_stage;
  logic       probe_readback;
  logic [8:0] probe_readback_addr;
  logic [8:0] probe_write_count;
  logic [2:0] probe_read_pointer;
  logic [2:0] probe_write_pointer;
  logic [7:0] probe_slot_last;
  logic       probe_summary_offered;

  dwe_peak_twin u_peak (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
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
    .eg_last         (eg_last),
    .floor_design    (floor_design),
    .floor_mutant    (floor_mutant),
    .noise_rst       (noise_rst),
    .noise_clear     (noise_clear),
    .noise_valid     (noise_valid),
    .probe_in_valid       (probe_in_valid),
    .probe_in_close       (probe_in_close),
    .probe_rst            (probe_rst),
    .probe_count          (probe_count),
    .probe_ended          (probe_ended),
    .probe_phase          (probe_phase),
    .probe_read_stage     (probe_read_stage),
    .probe_readback       (probe_readback),
    .probe_readback_addr  (probe_readback_addr),
    .probe_write_count    (probe_write_count),
    .probe_read_pointer   (probe_read_pointer),
    .probe_write_pointer  (probe_write_pointer),
    .probe_slot_last      (probe_slot_last),
    .probe_summary_offered(probe_summary_offered)
  );

  // clk toggles on every global step; the clock gates need both edges
  (* gclk *) logic global_clock;

  logic clk_before = 1'b0;

  always_ff @(posedge global_clock) begin
    clk_before <= clk;
  end

  always_comb begin
    assume (clk != clk_before);
  end

  // Reset at the noise unit in the last two cycles
  logic noise_rst_before = 1'b0;
  logic noise_rst_twice = 1'b0;

  always_ff @(posedge clk) begin
    noise_rst_before <= noise_rst;
    noise_rst_twice <= noise_rst_before;
  end

  // Result stream monitor. The beat count restarts when the summary's take
  // clears the tile, which is before sts_done, when the stream may go on.
  logic       started = 1'b0;
  logic [4:0] reset_length = 5'd0;
  logic [8:0] map_count = 9'd0;
  logic       pending = 1'b0;
  logic       in_reset = 1'b0;
  logic       map_result;
  logic       tile_clear;
  logic       stream_free;

  assign map_result = res_valid[0] && !res_close[0];
`ifdef EARLY_STREAM
  assign tile_clear = eg_valid && eg_ready && eg_last;
  assign stream_free = tile_clear;
`else
  assign tile_clear = noise_clear;
  assign stream_free = sts_done;
`endif

  always_ff @(posedge clk) begin
    started <= 1'b1;
    in_reset <= !rst_n;
    if (!rst_n) begin
      reset_length <= (reset_length == 5'd31) ? reset_length : reset_length + 5'd1;
    end else begin
      reset_length <= 5'd0;
    end

    if (in_reset && rst_n) begin
      map_count <= 9'd0;
      pending <= 1'b0;
    end else begin
      if (tile_clear) begin
        map_count <= map_result ? 9'd1 : 9'd0;
      end else if (map_result) begin
        map_count <= map_count + 9'd1;
      end
      if (res_valid[0] && (res_close[0] || map_count == 9'd255)) begin
        pending <= 1'b1;
      end else if (stream_free) begin
        pending <= 1'b0;
      end
    end
  end

  // The checks start once the first reset is over
  logic settled = 1'b0;
  logic sts_done_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (in_reset && rst_n) begin
      settled <= 1'b1;
    end
    if (settled && sts_done) begin
      sts_done_seen <= 1'b1;
    end
  end

  always_comb begin
    // A reset lasts MIN_RESET cycles at least; the specification has 16
    assume (started || !rst_n);
    if (started && rst_n && reset_length != 5'd0) begin
      assume (reset_length >= 5'(MIN_RESET));
    end

    // The four lanes run in step, and a close marker is a result
    assume (res_valid == {4{res_valid[0]}});
    assume (res_close == {4{res_close[0]}});
    assume (!res_close[0] || res_valid[0]);

    // Final-pass results come in beat order; after beat 255 or a close
    // marker nothing comes until sts_done shows the summary taken. The early
    // stream breaks that rule by one cycle: the next tile's first result
    // comes in the cycle in which the summary is taken. Results already on
    // their way may still come while rst_n is low, and the first one after
    // a reset comes in the second cycle after rst_n rises at the earliest
    // (the top's path from the ingress takes twelve).
    if (res_valid[0]) begin
      assume (!rst_n || !in_reset);
      assume (!pending || stream_free);
      if (!res_close[0]) begin
        assume (res_beat == map_count[7:0]);
      end
    end

`ifdef NOISE_INPUTS
`ifdef HELPERS
    // Lemmas for the induction, which hold once the first reset is over
    if (settled) begin
      if (probe_ended || probe_phase != 2'd0) begin
        assert (pending);
      end
      if (probe_phase != 2'd0) begin
        assert (probe_read_stage == 3'd0);
        assert (!probe_readback || probe_readback_addr == probe_write_count);
      end
      if (probe_readback) begin
        assert (probe_readback_addr <= probe_write_count);
      end
      assert (probe_count <= 4'd8);
      assert (probe_write_pointer == probe_read_pointer + probe_count[2:0]);
      for (int k = 0; k < 8; k++) begin
        if ({1'b0, 3'(k) - probe_read_pointer} < probe_count && probe_slot_last[k]) begin
          assert (pending);
          assert (probe_phase == 2'd3);
          assert (3'(k) == probe_write_pointer - 3'd1);
        end
      end
      if (eg_valid && eg_last) begin
        assert (pending);
        assert (probe_phase == 2'd3);
        assert (probe_count == 4'd0);
      end
      if (probe_summary_offered) begin
        assert (pending);
        assert (probe_in_valid == 4'd0);
      end
      assert (map_count <= 9'd256);
      if (map_count == 9'd256) begin
        assert (pending);
      end
      if (!in_reset && !probe_rst) begin
        assert (probe_write_count + {8'd0, probe_in_valid[0] && !probe_in_close[0]} == map_count);
        if (probe_in_valid[0] && probe_in_close[0]) begin
          assert (pending);
        end
      end
    end
`endif

    // The rules leave room for a summary's take and a next tile after it
    cover (settled && noise_clear);
    cover (settled && noise_valid != 4'd0 && map_count == 9'd2 && sts_done_seen);

    // What noise_miter assumes of the noise unit's inputs, from the end of
    // the first reset on
    if (settled) begin
      assert (!(noise_clear && noise_valid != 4'd0));
      assert (!(noise_rst_before && noise_valid != 4'd0));
      assert (!(noise_rst_before && !noise_rst_twice && !noise_rst));
    end
`else
    assert (floor_mutant == floor_design);
`endif
  end

endmodule
