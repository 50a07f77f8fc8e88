// Noise floor: sum of the final-pass metrics, reported as sum >> 10
module dwe_peak_noise (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [3:0]  valid,
  input  logic [63:0] metric,
  output logic [15:0] floor_value
);

  logic [3:0][15:0] masked;
  logic             pair_valid;
  logic [16:0]      pair_low;
  logic [16:0]      pair_high;
  logic             beat_valid;
  logic [17:0]      beat_sum;
  logic [25:0]      total;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      masked[j] = valid[j] ? metric[16*j+:16] : 16'd0;
    end
  end

  // Pair sums
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= |valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_low  <= {1'b0, masked[0]} + {1'b0, masked[1]};
    pair_high <= {1'b0, masked[2]} + {1'b0, masked[3]};
  end

  // Beat sum
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sum <= {1'b0, pair_low} + {1'b0, pair_high};
  end

  // Accumulator
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      total <= 26'd0;
    end else if (beat_valid) begin
      total <= total + {8'd0, beat_sum};
    end
  end

  assign floor_value = total[25:10];

endmodule
