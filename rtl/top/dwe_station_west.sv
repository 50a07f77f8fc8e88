// West bus station: one register set for each lane's cell port
module dwe_station_west (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_close,
  input  logic        beat_first,
  input  logic        beat_final,
  input  logic        beat_known,
  input  logic        beat_bit,
  input  logic [7:0]  beat_index,
  input  logic [31:0] beat_i,
  input  logic [31:0] beat_q,

  output logic [3:0]  cell_valid,
  output logic [3:0]  cell_close,
  output logic [3:0]  cell_first,
  output logic [3:0]  cell_final,
  output logic [3:0]  cell_known,
  output logic [3:0]  cell_bit,
  output logic [31:0] cell_beat,
  output logic [31:0] cell_i,
  output logic [31:0] cell_q
);

  // Each lane gets its own copy so that placement can put it near that lane.
  // The markers are cleared between beats, the data only loads with a beat.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic       lane_clock;
    logic       known;
    logic       bit_value;
    logic [7:0] beat;
    logic [7:0] value_i;
    logic [7:0] value_q;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        cell_valid[lane] <= 1'b0;
        cell_close[lane] <= 1'b0;
        cell_first[lane] <= 1'b0;
        cell_final[lane] <= 1'b0;
      end else begin
        cell_valid[lane] <= beat_valid;
        cell_close[lane] <= beat_valid & beat_close;
        cell_first[lane] <= beat_valid & beat_first;
        cell_final[lane] <= beat_valid & beat_final;
      end
    end

    dwe_clock_gate u_gate (
      .clk      (clk),
      .enable   (beat_valid),
      .rst      (core_reset),
      .scan_en  (scan_en),
      .clk_gated(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      known <= beat_known;
      bit_value <= beat_bit;
      beat <= beat_index;
      value_i <= beat_i[8*lane +: 8];
      value_q <= beat_q[8*lane +: 8];
    end

    assign cell_known[lane] = known;
    assign cell_bit[lane] = bit_value;
    assign cell_beat[8*lane +: 8] = beat;
    assign cell_i[8*lane +: 8] = value_i;
    assign cell_q[8*lane +: 8] = value_q;
  end

endmodule
