// Ingress scaling of one 16-bit value to 8 bits
module dwe_scale (
  input  logic [15:0] value,
  input  logic [3:0]  shift,
  output logic [7:0]  scaled
);

  // We shift first and add the rounding increment afterwards, so the
  // saturation test works on the shifted value and the adder is 8 bits wide.
  // The increment is the round bit, except for a negative value that sits
  // exactly on a half (round bit set, no sticky bits), which rounds down.
  logic signed [15:0] shifted;
  logic        [15:0] half;
  logic               round_bit;
  logic               sticky;
  logic               increment;
  logic               above;
  logic               below;

  assign shifted = $signed(value) >>> shift;

  assign half = (shift == 4'd0) ? 16'd0 : (16'd1 << (shift - 4'd1));
  assign round_bit = |(value & half);
  assign sticky = |(value & (half - 16'd1));
  assign increment = round_bit & (~value[15] | sticky);

  // symmetric limit
  assign above = (shifted > 16'sd126);
  assign below = (shifted < -16'sd127);

  always_comb begin
    if (above) begin
      scaled = 8'd127;
    end else if (below) begin
      scaled = 8'h81;
    end else begin
      scaled = shifted[7:0] + {7'd0, increment};
    end
  end

endmodule
