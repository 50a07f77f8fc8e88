// Ingress buffer, tag check, scaling and aiding select.
// A head slot and a spare slot both load from the port, so the tag check and
// scaling read the head register directly, and the registered ig_ready rises
// only when a slot is sure to be free at the next edge. A head beat that
// matches the expected tag is scaled and leaves at the next edge. A bad one
// first sends the tile's close marker and is then compared again as the
// start of the next tile, and beats are dropped until that start arrives.
module dwe_ingress (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_reset_next,
  input  logic         scan_en,

  input  logic         ig_valid,
  output logic         ig_ready,
  input  logic [127:0] ig_data,
  input  logic [23:0]  ig_tag,

  input  logic         run_valid,
  input  logic         run_valid_next,
  input  logic [7:0]   run_tile,
  input  logic [7:0]   run_last,
  input  logic [3:0]   run_shift_next,
  input  logic         aid_valid,
  input  logic         aid_known,
  input  logic         aid_bit,
  input  logic         output_pending,

  output logic         tile_end,
  output logic         symbol_advance,
  output logic         output_start,
  output logic         close_marker,
  output logic [2:0]   error_fields,
  output logic [7:0]   expected_symbol,
  output logic [7:0]   expected_beat,
  output logic         dropping,

  output logic         beat_valid,
  output logic         beat_close,
  output logic         beat_first,
  output logic         beat_final,
  output logic         beat_known,
  output logic         beat_bit,
  output logic [7:0]   beat_index,
  output logic [31:0]  beat_i,
  output logic [31:0]  beat_q
);

  logic         push;
  logic         head_valid;
  logic         head_load;
  logic         head_valid_next;
  logic         head_clock;
  logic [23:0]  head_tag;
  logic [127:0] head_data;
  logic         spare_valid;
  logic         spare_load;
  logic         spare_valid_next;
  logic         spare_clock;
  logic [23:0]  spare_tag;
  logic [127:0] spare_data;
  logic [3:0]   scale_shift [8];
  logic         tile_differs;
  logic         symbol_differs;
  logic         beat_differs;
  logic         match;
  logic         final_pass;
  logic         first_final;
  logic         last_beat;
  logic         active;
  logic         take;
  logic         drop;
  logic         pop;
  logic         emit;
  logic         final_started;

  logic         stage_clock;
  logic [31:0]  scaled_i;
  logic [31:0]  scaled_q;

  // buffer slots
  // The head takes the spare's beat when the spare holds one, else the port.
  // The spare loads from the port whenever it is empty or being emptied, so
  // its clock gate does not wait for ig_valid.
  assign push = ig_valid & ig_ready;
  assign head_load = ~head_valid | pop;
  assign spare_load = ~spare_valid | head_load;

  dwe_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .rst      (core_reset),
    .scan_en  (scan_en),
    .clk_gated(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (spare_valid) begin
      head_tag <= spare_tag;
      head_data <= spare_data;
    end else begin
      head_tag <= ig_tag;
      head_data <= ig_data;
    end
  end

  dwe_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_load),
    .rst      (core_reset),
    .scan_en  (scan_en),
    .clk_gated(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_tag <= ig_tag;
    spare_data <= ig_data;
  end

  // tag check
  assign tile_differs = (head_tag[23:16] != run_tile);
  assign symbol_differs = (head_tag[15:8] != expected_symbol);
  assign beat_differs = (head_tag[7:0] != expected_beat);
  assign match = ~tile_differs & ~symbol_differs & ~beat_differs;
  assign error_fields = {beat_differs, symbol_differs, tile_differs};

  assign final_pass = (expected_symbol == run_last);
  assign first_final = final_pass & (expected_beat == 8'd0);
  assign last_beat = (expected_beat == 8'hFF);

  // A tile's first final-pass beat, and a close marker, wait while an
  // earlier tile's output is pending, because the peak holds one map.
  assign active = head_valid & run_valid & aid_valid;
  assign take = active & match & ~(first_final & output_pending);
  assign close_marker = active & ~match & ~dropping & (~output_pending | final_started);
  assign drop = active & ~match & dropping;
  assign pop = take | drop;
  assign emit = take | close_marker;

  assign tile_end = (take & final_pass & last_beat) | close_marker;
  assign symbol_advance = take & last_beat & ~final_pass;
  assign output_start = (take & first_final) | close_marker;

  // buffer state and ready
  // ig_ready falls at the edge where the registered reset rises, and rises
  // no earlier than the second edge after it falls.
  always_comb begin
    if (head_load) begin
      head_valid_next = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else begin
      head_valid_next = 1'b1;
      spare_valid_next = spare_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ig_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ig_ready <= ~core_reset_next & run_valid_next & ~spare_valid_next;
    end
  end

  // expected tag and tile state
  always_ff @(posedge clk) begin
    if (core_reset || tile_end) begin
      expected_symbol <= 8'd0;
      expected_beat <= 8'd0;
      final_started <= 1'b0;
    end else if (take) begin
      expected_beat <= expected_beat + 8'd1;
      if (last_beat) begin
        expected_symbol <= expected_symbol + 8'd1;
      end
      if (first_final) begin
        final_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dropping <= 1'b0;
    end else if (close_marker) begin
      dropping <= 1'b1;
    end else if (take) begin
      dropping <= 1'b0;
    end
  end

  // scaling
  // Every scaler has its own copy of the running tile's shift, loaded at the
  // same edge as the tile, because one register could not drive all the
  // shifter selects within the cycle.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 8; copy++) begin
      scale_shift[copy] <= run_shift_next;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dwe_scale u_scale_i (
      .value (head_data[32*lane +: 16]),
      .shift (scale_shift[2*lane]),
      .scaled(scaled_i[8*lane +: 8])
    );

    dwe_scale u_scale_q (
      .value (head_data[32*lane+16 +: 16]),
      .shift (scale_shift[2*lane+1]),
      .scaled(scaled_q[8*lane +: 8])
    );
  end

  // stage register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit;
    end
  end

  dwe_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (emit),
    .rst      (core_reset),
    .scan_en  (scan_en),
    .clk_gated(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    beat_close <= close_marker;
    beat_first <= ~close_marker & (expected_symbol == 8'd0);
    beat_final <= ~close_marker & final_pass;
    beat_known <= ~close_marker & aid_known;
    beat_bit <= ~close_marker & aid_bit;
    beat_index <= expected_beat;
    beat_i <= scaled_i;
    beat_q <= scaled_q;
  end

endmodule
