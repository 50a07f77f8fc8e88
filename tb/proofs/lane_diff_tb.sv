// The lane as written beside sign-off's mutated lane, under one random cell
// stream that keeps the tile rules of the west station

module lane_diff_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        cell_valid;
  logic [7:0]  cell_beat;
  logic        cell_first;
  logic        cell_final;
  logic        cell_close;
  logic        cell_known;
  logic        cell_bit;
  logic [7:0]  cell_i;
  logic [7:0]  cell_q;

  typedef struct packed {
    logic        valid;
    logic        close;
    logic [7:0]  beat;
    logic [15:0] metric;
    logic [2:0]  state;
    logic [15:0] i;
    logic [15:0] q;
  } result_t;

  result_t design_result;
  result_t mutant_result;
  logic [3:0] design_scan_out;
  logic [3:0] mutant_scan_out;

  dwe_lane u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (design_scan_out),
    .cell_valid(cell_valid),
    .cell_beat (cell_beat),
    .cell_first(cell_first),
    .cell_final(cell_final),
    .cell_close(cell_close),
    .cell_known(cell_known),
    .cell_bit  (cell_bit),
    .cell_i    (cell_i),
    .cell_q    (cell_q),
    .res_valid (design_result.valid),
    .res_close (design_result.close),
    .res_beat  (design_result.beat),
    .res_metric(design_result.metric),
    .res_state (design_result.state),
    .res_i     (design_result.i),
    .res_q     (design_result.q)
  );

  dwe_lane_mutated u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (mutant_scan_out),
    .cell_valid(cell_valid),
    .cell_beat (cell_beat),
    .cell_first(cell_first),
    .cell_final(cell_final),
    .cell_close(cell_close),
    .cell_known(cell_known),
    .cell_bit  (cell_bit),
    .cell_i    (cell_i),
    .cell_q    (cell_q),
    .res_valid (mutant_result.valid),
    .res_close (mutant_result.close),
    .res_beat  (mutant_result.beat),
    .res_metric(mutant_result.metric),
    .res_state (mutant_result.state),
    .res_i     (mutant_result.i),
    .res_q     (mutant_result.q)
  );

  always #0.5 clk = ~clk;

  // stimulus
  int unsigned seed;
  int unsigned cycles;
  int unsigned reset_rate;
  int unsigned close_rate;

  function automatic int unsigned draw(int unsigned limit);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed % limit;
  endfunction

  task automatic idle();
    cell_valid <= 1'b0;
    cell_close <= 1'b0;
    cell_first <= 1'b0;
    cell_final <= 1'b0;
    @(posedge clk);
  endtask

  // A reset ends the tile in flight, as the top's reset does
  task automatic reset_lane(int length);
    rst_n <= 1'b0;
    repeat (length) begin
      cell_valid <= 1'(draw(2));
      cell_beat <= 8'(draw(256));
      cell_known <= 1'(draw(2));
      cell_bit <= 1'(draw(2));
      cell_i <= 8'(draw(256));
      cell_q <= 8'(draw(256));
      @(posedge clk);
    end
    rst_n <= 1'b1;
    idle();
    idle();
  endtask

  // One tile: symbols 0 to last, each of 256 beats in order, which may fail
  // with a close marker or be cut short by a reset
  task automatic tile(int last);
    for (int symbol = 0; symbol <= last; symbol++) begin
      for (int beat = 0; beat < 256; beat++) begin
        if (draw(4096) < reset_rate) begin
          reset_lane(1 + draw(20));
          return;
        end
        if (draw(4096) < close_rate) begin
          cell_valid <= 1'b1;
          cell_close <= 1'b1;
          cell_first <= 1'b0;
          cell_final <= 1'b0;
          cell_known <= 1'b0;
          cell_bit <= 1'b0;
          cell_beat <= 8'(beat);
          cell_i <= 8'(draw(256));
          cell_q <= 8'(draw(256));
          @(posedge clk);
          idle();
          return;
        end
        while (draw(8) == 0) begin
          idle();
        end
        cell_valid <= 1'b1;
        cell_close <= 1'b0;
        cell_first <= (symbol == 0);
        cell_final <= (symbol == last);
        cell_beat <= 8'(beat);
        cell_known <= 1'(draw(2));
        cell_bit <= 1'(draw(2));
        cell_i <= 8'(draw(256));
        cell_q <= 8'(draw(256));
        @(posedge clk);
      end
    end
    idle();
  endtask

  // comparison
  int unsigned control_differences;
  int unsigned valid_data_differences;
  int unsigned idle_data_differences;
  int unsigned late_idle_differences;
  int          first_idle_difference;
  logic        result_since_reset;

  always @(negedge clk) begin
    if (!rst_n) begin
      result_since_reset = 1'b0;
    end else if (design_result.valid) begin
      result_since_reset = 1'b1;
    end
    if (cycles > 40) begin
      if ({design_result.valid, design_result.close} !== {mutant_result.valid, mutant_result.close}) begin
        if (control_differences == 0) begin
          $display("cycle %0d: res_valid, res_close differ", cycles);
        end
        control_differences++;
      end else if (design_result !== mutant_result) begin
        if (design_result.valid) begin
          if (valid_data_differences == 0) begin
            $display("cycle %0d: data differ with res_valid high", cycles);
          end
          valid_data_differences++;
        end else begin
          if (idle_data_differences == 0) begin
            first_idle_difference = cycles;
          end
          idle_data_differences++;
          if (result_since_reset) begin
            late_idle_differences++;
          end
        end
      end
    end
    cycles++;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_rate=%d", reset_rate)) reset_rate = 2;
    if (!$value$plusargs("close_rate=%d", close_rate)) close_rate = 2;
    seed = seed * 32'h9E3779B1 + 1;
    cycles = 0;
    idle();
    reset_lane(16);
    repeat (120) begin
      tile(draw(4));
    end
    repeat (20) idle();
    $display("control %0d, data under res_valid %0d, data with res_valid low %0d (first at cycle %0d, %0d after a result)",
             control_differences, valid_data_differences, idle_data_differences, first_idle_difference,
             late_idle_differences);
    if (control_differences != 0 || valid_data_differences != 0 || late_idle_differences != 0) begin
      $display("MUTANT SHOWN");
    end else if (idle_data_differences != 0) begin
      $display("MUTANT SHOWN ONLY WITH RES_VALID LOW, FROM A RESET TO THE NEXT RESULT");
    end else begin
      $display("MUTANT NOT SHOWN");
    end
    $finish;
  end

endmodule
