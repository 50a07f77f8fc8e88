// Self-checking testbench of one lane at its own ports, driven by the scripts in tests/cases/lane
module dwe_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dwe_tb_common_pkg::*;
  import dwe_lane_tb_pkg::*;

  localparam int SCRIPT_WORDS = 4096;
  localparam int RESULT_WORDS = 16384;
  localparam int MAX_STREAMS = 64;
  localparam int LATENCY = 7;
  localparam int RESET_CYCLES = 16;
  localparam longint CYCLE_LIMIT = 400000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic cell_valid = 1'b0;
  logic [7:0] cell_beat = '0;
  logic cell_first = 1'b0;
  logic cell_final = 1'b0;
  logic cell_close = 1'b0;
  logic cell_known = 1'b0;
  logic cell_bit = 1'b0;
  logic [7:0] cell_i = '0;
  logic [7:0] cell_q = '0;
  logic res_valid;
  logic res_close;
  logic [7:0] res_beat;
  logic [15:0] res_metric;
  logic [2:0] res_state;
  logic [15:0] res_i;
  logic [15:0] res_q;

  dwe_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .cell_valid(cell_valid),
    .cell_beat (cell_beat),
    .cell_first(cell_first),
    .cell_final(cell_final),
    .cell_close(cell_close),
    .cell_known(cell_known),
    .cell_bit  (cell_bit),
    .cell_i    (cell_i),
    .cell_q    (cell_q),
    .res_valid (res_valid),
    .res_close (res_close),
    .res_beat  (res_beat),
    .res_metric(res_metric),
    .res_state (res_state),
    .res_i     (res_i),
    .res_q     (res_q)
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = clock_period_ns();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Script and expected results
  string test_name;
  logic [31:0] script [SCRIPT_WORDS];
  logic [63:0] results [RESULT_WORDS];
  int script_length;
  int result_count;
  int pc = 2;
  stream_t streams [MAX_STREAMS];
  int phase = 0;
  longint cycle = 0;

  // What the lane holds after the last rising edge: stage 0 is its input
  // register and stage LATENCY its output register.
  logic pipe_shows [LATENCY + 1];
  logic pipe_close [LATENCY + 1];
  logic [7:0] pipe_beat [LATENCY + 1];
  int pipe_result [LATENCY + 1];

  // The lane registers rst_n at its port, so a reset clears it one edge later.
  bit reset_held = 1'b1;
  bit reset_acted = 1'b0;
  bit reset_edge = 1'b0;
  bit hold_ready = 1'b0;
  logic [7:0] held_beat;
  logic [15:0] held_metric;
  logic [2:0] held_state;
  logic [15:0] held_i;
  logic [15:0] held_q;

  int drive_result = -1;
  int results_next = 0;
  int results_seen = 0;
  int results_lost = 0;
  longint beats_driven = 0;
  int closes_driven = 0;
  int closes_seen = 0;
  int closes_lost = 0;
  int resets_driven = 0;

  int bubble_rate = 0;
  int bubble_longest = 1;
  logic [31:0] bubble_random = 32'h2545F491;
  logic [31:0] reset_random = 32'h9E3779B9;
  longint figure_start = 0;

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    finish_failed(test_name, phase, $realtime, cycle, message);
  endfunction

  // Outputs after the last rising edge
  function automatic void check_outputs();
    logic [63:0] expected;
    logic shows;
    logic close;

    if (!reset_acted) begin
      return;
    end
    shows = pipe_shows[LATENCY];
    close = pipe_close[LATENCY];

    if (res_valid !== shows) begin
      fail($sformatf("res_valid %b, expected %b", res_valid, shows));
    end
    if (res_close !== (shows & close)) begin
      if (!shows) begin
        fail($sformatf("res_close %b while res_valid is low", res_close));
      end else begin
        fail($sformatf("res_close %b, expected %b", res_close, close));
      end
    end

    if (shows && close) begin
      closes_seen++;
    end
    if (shows && !close) begin
      expected = results[pipe_result[LATENCY]];
      if (expected[63:56] !== pipe_beat[LATENCY]) begin
        fail($sformatf("result %0d of the model is for beat %0d, the bench drove beat %0d",
                       pipe_result[LATENCY], expected[63:56], pipe_beat[LATENCY]));
      end
      if (res_beat !== expected[63:56] || res_state !== expected[50:48] || res_metric !== expected[47:32] ||
          res_q !== expected[31:16] || res_i !== expected[15:0]) begin
        fail($sformatf("result %0d: beat %0d state %0d metric %0d I %0d Q %0d, expected beat %0d state %0d metric %0d I %0d Q %0d",
                       pipe_result[LATENCY], res_beat, res_state, res_metric, $signed(res_i), $signed(res_q),
                       expected[63:56], expected[50:48], expected[47:32],
                       $signed(expected[15:0]), $signed(expected[31:16])));
      end
      results_seen++;
    end

    // The data fields hold while res_valid is low, except where a reset acts.
    if (!shows && hold_ready && !reset_edge) begin
      if (res_beat !== held_beat || res_metric !== held_metric || res_state !== held_state ||
          res_i !== held_i || res_q !== held_q) begin
        fail("res_beat, res_metric, res_state, res_i or res_q changed while res_valid was low");
      end
    end
    hold_ready = 1'b1;
    held_beat = res_beat;
    held_metric = res_metric;
    held_state = res_state;
    held_i = res_i;
    held_q = res_q;
  endfunction

  // The lane after the coming rising edge, from this cycle's inputs
  function automatic void advance();
    reset_edge = reset_held;
    if (reset_held) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        if (pipe_shows[stage] && pipe_close[stage]) begin
          closes_lost++;
        end else if (pipe_shows[stage]) begin
          results_lost++;
        end
      end
      if (cell_valid && cell_close) begin
        closes_lost++;
      end else if (cell_valid && cell_final) begin
        results_lost++;
      end
      for (int stage = 0; stage <= LATENCY; stage++) begin
        pipe_shows[stage] = 1'b0;
        pipe_close[stage] = 1'b0;
      end
      reset_acted = 1'b1;
    end else begin
      for (int stage = LATENCY; stage > 0; stage--) begin
        pipe_shows[stage] = pipe_shows[stage - 1];
        pipe_close[stage] = pipe_close[stage - 1];
        pipe_beat[stage] = pipe_beat[stage - 1];
        pipe_result[stage] = pipe_result[stage - 1];
      end
      pipe_shows[0] = cell_valid && (cell_final || cell_close);
      pipe_close[0] = cell_valid && cell_close;
      pipe_beat[0] = cell_beat;
      pipe_result[0] = drive_result;
    end
    reset_held = !rst_n;
  endfunction

  task automatic tick();
    advance();
    @(negedge clk);
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
    end
    check_outputs();
  endtask

  // Drivers, as the top's west station drives a lane: the markers fall
  // between beats and the data holds.
  function automatic void drive_idle();
    cell_valid = 1'b0;
    cell_close = 1'b0;
    cell_first = 1'b0;
    cell_final = 1'b0;
    drive_result = -1;
  endfunction

  // In reset the station's data registers load whatever reaches them.
  function automatic void drive_reset_cycle();
    drive_idle();
    reset_random = xorshift32(reset_random);
    cell_beat = reset_random[7:0];
    cell_i = reset_random[15:8];
    cell_q = reset_random[23:16];
    cell_known = reset_random[24];
    cell_bit = reset_random[25];
  endfunction

  function automatic void drive_cell(stream_t stream, logic [7:0] symbol, logic [7:0] beat, logic close);
    logic [15:0] value;
    value = cell_value(stream, symbol, beat);
    cell_valid = 1'b1;
    cell_close = close;
    cell_first = !close && symbol == 8'd0;
    cell_final = !close && symbol == stream.last;
    cell_known = !close && stream.known[symbol[4:0]];
    cell_bit = !close && stream.bits[symbol[4:0]];
    cell_beat = beat;
    cell_i = value[7:0];
    cell_q = value[15:8];
    beats_driven++;
    if (close) begin
      closes_driven++;
    end
    drive_result = -1;
    if (cell_final) begin
      drive_result = results_next;
      results_next++;
      if (results_next > result_count) begin
        fail("more final-pass beats than the model's results");
      end
    end
  endfunction

  task automatic bubble();
    int cycles;
    if (bubble_rate == 0) begin
      return;
    end
    bubble_random = xorshift32(bubble_random);
    if (int'(bubble_random[7:0]) < bubble_rate) begin
      cycles = 1 + int'(bubble_random[15:8]) % bubble_longest;
      repeat (cycles) begin
        drive_idle();
        tick();
      end
    end
  endtask

  // A reset that asks for it starts with the last beat before it.
  function automatic bit reset_follows();
    return pc < script_length && script[pc][31:24] == OP_RESET && (script[pc + 1] & RESET_WITH_BEAT) != 0;
  endfunction

  task automatic reset_pulse(int cycles, bit with_beat);
    resets_driven++;
    repeat (with_beat ? cycles - 1 : cycles) begin
      rst_n = 1'b0;
      drive_reset_cycle();
      tick();
    end
    // The west station's first beat after a reset reaches the lane two
    // cycles after rst_n rises at the earliest.
    rst_n = 1'b1;
    drive_idle();
    tick();
    tick();
  endtask

  // Script
  function automatic logic [31:0] next_word();
    if (pc >= script_length) begin
      fail("script ends inside an operation");
    end
    pc++;
    return script[pc - 1];
  endfunction

  task automatic run_beats(stream_t stream, logic [7:0] symbol, logic [7:0] beat, int count);
    for (int n = 0; n < count; n++) begin
      bubble();
      drive_cell(stream, symbol, beat, 1'b0);
      if (n == count - 1 && reset_follows()) begin
        rst_n = 1'b0;
      end
      tick();
      beat++;
      if (beat == 8'd0) begin
        symbol++;
      end
    end
  endtask

  task automatic run_script();
    logic [31:0] word;
    logic [7:0] code;
    logic [23:0] arg;
    logic [31:0] words [7];
    int count;

    forever begin
      word = next_word();
      code = word[31:24];
      arg = word[23:0];
      case (code)
        OP_END: begin
          return;
        end
        OP_DESC: begin
          for (int n = 0; n < 7; n++) begin
            words[n] = next_word();
          end
          if (int'(arg) >= MAX_STREAMS) begin
            fail($sformatf("stream %0d beyond the bench's table", arg));
          end
          streams[int'(arg)] = unpack_stream(words);
        end
        OP_BEATS: begin
          word = next_word();
          count = int'(next_word());
          run_beats(streams[int'(arg)], word[15:8], word[7:0], count);
        end
        OP_CLOSE: begin
          word = next_word();
          bubble();
          drive_cell(streams[int'(arg)], word[15:8], word[7:0], 1'b1);
          if (reset_follows()) begin
            rst_n = 1'b0;
          end
          tick();
        end
        OP_RESET: begin
          word = next_word();
          reset_pulse(int'(arg), rst_n == 1'b0);
        end
        OP_IDLE: begin
          repeat (int'(arg)) begin
            drive_idle();
            tick();
          end
        end
        OP_BUBBLES: begin
          bubble_rate = int'(arg[7:0]);
          bubble_longest = arg[15:8] == 8'd0 ? 1 : int'(arg[15:8]);
          bubble_random = next_word();
        end
        OP_PHASE: begin
          phase = int'(arg);
        end
        OP_FIGURES_START: begin
          figure_start = cycle;
        end
        OP_FIGURES: begin
          $display("FIGURE cycles %0d", cycle - figure_start);
        end
        default: begin
          fail($sformatf("unknown script operation %h at word %0d", code, pc - 1));
        end
      endcase
    end
  endtask

  // Main sequence
  initial begin
    for (int stage = 0; stage <= LATENCY; stage++) begin
      pipe_shows[stage] = 1'b0;
      pipe_close[stage] = 1'b0;
      pipe_beat[stage] = '0;
      pipe_result[stage] = -1;
    end
    test_name = test_from_plusargs();
    $readmemh({"tests/cases/lane/", test_name, ".hex"}, script);
    $readmemh({"tests/cases/lane/", test_name, "_result.hex"}, results);
    script_length = int'(script[0]);
    result_count = int'(script[1]);
    if (script_length < 3 || script_length > SCRIPT_WORDS || result_count > RESULT_WORDS) begin
      fail($sformatf("bad case files for %s", test_name));
    end

    // The first rising edge has already seen rst_n low.
    @(negedge clk);
    reset_pulse(RESET_CYCLES, 1'b0);
    run_script();
    repeat (2 * LATENCY) begin
      drive_idle();
      tick();
    end

    if (results_next != result_count) begin
      fail($sformatf("the bench drove %0d final-pass beats, the model has %0d results", results_next, result_count));
    end
    if (results_seen + results_lost != result_count) begin
      fail($sformatf("%0d results seen and %0d lost to resets, of %0d", results_seen, results_lost, result_count));
    end
    if (closes_seen + closes_lost != closes_driven) begin
      fail($sformatf("%0d close markers seen and %0d lost to resets, of %0d", closes_seen, closes_lost, closes_driven));
    end
    $display("%s: %0d beats, %0d results checked, %0d close markers, %0d results and %0d markers lost to %0d resets, %0d cycles",
             test_name, beats_driven, results_seen, closes_seen, results_lost, closes_lost, resets_driven, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
