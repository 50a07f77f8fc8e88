// Self-checking top-level testbench, driven by the scripts in tests/cases
module dwe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dwe_tb_common_pkg::*;
  import dwe_tb_pkg::*;

  localparam int SCRIPT_WORDS = 8192;
  localparam int EXPECT_BEATS = 8192;
  localparam int MAX_DESCS = 256;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real REG_PHASE_NS = 0.37;

  // A synchronized reset reaches the ports a few edges after rst_n falls,
  // so outputs are judged from this many edges into a reset.
  localparam int RESET_GRACE = 8;
  localparam int REG_RESET_GRACE = 4;

  localparam int PROGRESS_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 1500000;
  localparam int REG_TIMEOUT = 200;
  localparam int STATUS_POLLS = 2000;
  localparam int SWEEP_CYCLES = 96;
  localparam int LATENCY_LIMIT = 17;
  // With eg_ready high the list waits two cycles for the sorter to drain,
  // then the eight list beats and the summary follow back to back.
  localparam int TAIL_LIMIT = 11;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b0;
  logic ig_valid = 1'b0;
  logic ig_ready;
  logic [127:0] ig_data = '0;
  logic [23:0] ig_tag = '0;
  logic eg_valid;
  logic eg_ready = 1'b0;
  logic [127:0] eg_data;
  logic [1:0] eg_kind;
  logic eg_last;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  dwe_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .clk_reg  (clk_reg),
    .rst_reg_n(rst_reg_n),
    .ig_valid (ig_valid),
    .ig_ready (ig_ready),
    .ig_data  (ig_data),
    .ig_tag   (ig_tag),
    .eg_valid (eg_valid),
    .eg_ready (eg_ready),
    .eg_data  (eg_data),
    .eg_kind  (eg_kind),
    .eg_last  (eg_last),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Clocks
  real period_ns;

  initial begin
    period_ns = clock_period_ns();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // Script and expected stream
  string test_name;
  logic [31:0] script [SCRIPT_WORDS];
  logic [131:0] expected [EXPECT_BEATS];
  int script_length;
  int expected_count;
  desc_t descs [MAX_DESCS];
  int phase = 0;

  // Bench state shared by the monitors and drivers. Monitors update it at
  // rising edges; drivers and the script read it at falling edges.
  longint cycle = 0;
  longint last_progress = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_acted = 1'b0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit reg_reset_acted = 1'b0;
  int tiles_since_reset = 0;

  segment_t ig_queue [$];
  segment_t ig_segment;
  bit ig_busy = 1'b0;
  int ig_offset = 0;
  int ig_pause = 0;
  int ig_segments_pushed = 0;
  int ig_segments_done = 0;
  bit ig_taken = 1'b0;
  bit ig_abort = 1'b0;
  bit ig_final = 1'b0;
  int ig_mode = IG_STEADY;
  logic [31:0] ig_param = '0;
  logic [31:0] ig_lfsr = 32'h1D872B41;
  longint ig_beats_taken = 0;
  int ig_stall_edges = 0;
  longint ig_stall_total = 0;

  int sb_index = 0;
  bit eg_hold_check = 1'b0;
  logic [127:0] held_data;
  logic [1:0] held_kind;
  logic held_last;
  int eg_mode = EG_READY;
  logic [31:0] eg_param = '0;
  logic [31:0] eg_lfsr = 32'h7F4A7C15;
  int eg_drop_left = 0;
  int eg_drop_next = 0;
  int eg_drop_beat [$];
  int eg_drop_cycles [$];
  longint eg_stall_total = 0;

  bit figures_on = 1'b0;
  bit rate_started = 1'b0;
  longint rate_first;
  longint rate_last;
  longint rate_beats = 0;
  longint west_edges [$];
  int latency_max = 0;
  int latency_count = 0;
  longint map_end = 0;
  int tail_max = 0;

  bit host_last_write = 1'b0;
  int host_mode = HOST_PLAIN;
  realtime host_free_at = -1.0;
  logic [31:0] host_lfsr = 32'h3C6EF372;
  logic reg_req_seen = 1'b0;
  logic reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;

  function automatic void fail(string message);
    finish_failed(test_name, phase, $realtime, cycle, message);
  endfunction

  // Core clock monitors
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges > RESET_GRACE) begin
        core_reset_acted = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end

    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
    end

    if (core_reset_acted) begin
      if (ig_ready !== 1'b0 && ig_ready !== 1'b1) begin
        fail("ig_ready unknown");
      end
      if (eg_valid !== 1'b0 && eg_valid !== 1'b1) begin
        fail("eg_valid unknown");
      end
      if (core_low_edges > RESET_GRACE || (rst_n && core_high_edges <= 1)) begin
        if (ig_ready) begin
          fail("ig_ready high in core reset or the cycle after it");
        end
        if (eg_valid) begin
          fail("eg_valid high in core reset or the cycle after it");
        end
      end
      if (rst_n && tiles_since_reset == 0 && ig_ready) begin
        fail("ig_ready high with no tile queued since reset");
      end
    end

    // Ingress
    if (core_reset_acted && ig_valid && ig_ready) begin
      ig_taken = 1'b1;
      ig_beats_taken++;
      last_progress = cycle;
      if (figures_on) begin
        if (!rate_started) begin
          rate_first = cycle;
          rate_started = 1'b1;
        end
        rate_last = cycle;
        rate_beats++;
        if (ig_final) begin
          west_edges.push_back(cycle);
        end
      end
    end
    if (ig_valid && !ig_ready) begin
      ig_stall_edges++;
      ig_stall_total++;
    end else begin
      ig_stall_edges = 0;
    end

    // Egress
    if (core_reset_acted && rst_n) begin
      if (eg_hold_check) begin
        if (eg_valid !== 1'b1 || eg_data !== held_data || eg_kind !== held_kind || eg_last !== held_last) begin
          fail($sformatf("egress beat %0d changed while eg_ready was low", sb_index));
        end
      end
      if (eg_valid && eg_kind == 2'd3) begin
        fail("eg_kind 3 offered");
      end
      if (eg_valid && eg_ready) begin
        check_egress_beat();
        last_progress = cycle;
      end
      eg_hold_check = eg_valid && !eg_ready;
      if (eg_hold_check) begin
        eg_stall_total++;
      end
      held_data = eg_data;
      held_kind = eg_kind;
      held_last = eg_last;
    end else begin
      eg_hold_check = 1'b0;
    end
  end

  function automatic void check_egress_beat();
    logic [131:0] want;
    int latency;
    if (sb_index >= expected_count) begin
      fail($sformatf("unexpected egress beat kind %0d data %h", eg_kind, eg_data));
    end
    want = expected[sb_index];
    if (eg_kind !== want[129:128] || eg_last !== want[130] || eg_data !== want[127:0]) begin
      $display("  expected kind %0d last %0d data %h", want[129:128], want[130], want[127:0]);
      $display("  got      kind %0d last %0d data %h", eg_kind, eg_last, eg_data);
      fail($sformatf("egress beat %0d differs from the model", sb_index));
    end
    if (figures_on && eg_kind == KIND_SUMMARY && map_end > 0) begin
      if (int'(cycle - map_end) > tail_max) begin
        tail_max = int'(cycle - map_end);
      end
    end
    if (figures_on && eg_kind == KIND_MAP) begin
      map_end = cycle;
      if (west_edges.size() == 0) begin
        fail("map beat with no final-pass beat taken for it");
      end
      latency = int'(cycle - west_edges.pop_front());
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    sb_index++;
  endfunction

  // Ingress driver
  always @(negedge clk) begin
    if (ig_abort) begin
      ig_abort = 1'b0;
      ig_queue.delete();
      ig_busy = 1'b0;
      ig_taken = 1'b0;
      ig_valid = 1'b0;
      ig_segments_done = ig_segments_pushed;
    end else begin
      if (ig_taken) begin
        ig_taken = 1'b0;
        ig_offset++;
        if (ig_offset == ig_segment.count) begin
          ig_busy = 1'b0;
          ig_segments_done++;
        end
      end
      if (!ig_busy && ig_queue.size() > 0) begin
        ig_segment = ig_queue.pop_front();
        ig_busy = 1'b1;
        ig_offset = 0;
        ig_pause = ig_segment.pause;
      end
      ig_lfsr = xorshift32(ig_lfsr);
      if (!ig_busy) begin
        ig_valid = 1'b0;
      end else if (ig_pause > 0) begin
        ig_pause--;
        ig_valid = 1'b0;
      end else if (ig_mode == IG_RANDOM && ig_lfsr[7:0] < ig_param[7:0]) begin
        ig_valid = 1'b0;
      end else begin
        present_beat();
      end
    end
  end

  task automatic present_beat();
    logic [7:0] beat;
    desc_t desc;
    beat = ig_segment.first + 8'(ig_offset);
    desc = descs[ig_segment.desc];
    ig_tag = {ig_segment.tag_tile, ig_segment.symbol, beat};
    ig_data = beat_data(desc, ig_segment.symbol, beat);
    ig_final = ig_segment.symbol == desc.tile_reg[15:8] && ig_segment.tag_tile == desc.tile_reg[7:0];
    ig_valid = 1'b1;
  endtask

  // Egress driver
  always @(negedge clk) begin
    eg_lfsr = xorshift32(eg_lfsr);
    if (eg_drop_left > 0) begin
      eg_drop_left--;
      eg_ready = 1'b0;
    end else if (eg_drop_next < eg_drop_beat.size() && sb_index >= eg_drop_beat[eg_drop_next]
                 && eg_valid === 1'b1) begin
      eg_drop_left = eg_drop_cycles[eg_drop_next] - 1;
      eg_drop_next++;
      eg_ready = 1'b0;
    end else begin
      case (eg_mode)
        EG_HOLD: eg_ready = 1'b0;
        EG_RANDOM: eg_ready = eg_lfsr[7:0] >= eg_param[7:0];
        default: eg_ready = 1'b1;
      endcase
    end
  end

  // Control port trace
  // With +ports every change of the control outputs is printed, so a
  // four-state run can be searched for unknowns. Lines marked "before" come
  // from the time before the domain's first reset has acted.
  bit trace_ports = 1'b0;
  logic [5:0] core_ports_seen = 6'b0;
  logic [1:0] reg_ports_seen = 2'b0;
  bit core_ports_started = 1'b0;
  bit reg_ports_started = 1'b0;

  initial begin
    trace_ports = $test$plusargs("ports");
  end

  always @(negedge clk) begin
    if (trace_ports && (!core_ports_started
                        || {core_reset_acted, ig_ready, eg_valid, eg_last, eg_kind} !== core_ports_seen)) begin
      $display("PORTS core %0d %s ig_ready %b eg_valid %b eg_last %b eg_kind %b", cycle,
               core_reset_acted ? "after" : "before", ig_ready, eg_valid, eg_last, eg_kind);
    end
    core_ports_seen = {core_reset_acted, ig_ready, eg_valid, eg_last, eg_kind};
    core_ports_started = 1'b1;
  end

  always @(negedge clk_reg) begin
    if (trace_ports && (!reg_ports_started || {reg_reset_acted, reg_ack} !== reg_ports_seen)) begin
      $display("PORTS reg %0d %s reg_ack %b", cycle, reg_reset_acted ? "after" : "before", reg_ack);
    end
    reg_ports_seen = {reg_reset_acted, reg_ack};
    reg_ports_started = 1'b1;
  end

  // Register port monitors
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges > REG_RESET_GRACE) begin
        reg_reset_acted = 1'b1;
      end
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
    end

    if (reg_reset_acted) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail("reg_ack unknown");
      end
      if (reg_low_edges > REG_RESET_GRACE || (rst_reg_n && reg_high_edges <= 1)) begin
        if (reg_ack || reg_rdata !== 32'd0) begin
          fail("reg_ack or reg_rdata not 0 in register-port reset");
        end
      end
      if (rst_reg_n) begin
        if (!reg_ack && reg_rdata !== 32'd0) begin
          fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
        end
        if (reg_ack && !reg_ack_seen && !reg_req_seen) begin
          fail("reg_ack rose with no request");
        end
        if (!reg_ack && reg_ack_seen && reg_req_seen && reg_high_edges > REG_RESET_GRACE) begin
          fail("reg_ack fell while the request was high");
        end
        if (reg_ack && reg_ack_seen && reg_rdata !== reg_rdata_seen) begin
          fail("reg_rdata changed while reg_ack was high");
        end
        if (reg_ack && host_last_write && reg_rdata !== 32'd0) begin
          fail("reg_rdata not 0 after a write");
        end
      end
    end
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
  end

  // Register host
  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit abandoned);
    int waited;
    abandoned = 1'b0;
    rdata = 32'd0;
    // An eager host raises the request at the very edge that showed the
    // last acknowledge low.
    if (host_mode != HOST_EAGER || $realtime != host_free_at) begin
      @(negedge clk_reg);
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    host_last_write = write;
    reg_req = 1'b1;
    if (write && addr == REG_TILE) begin
      tiles_since_reset++;
    end
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        abandoned = 1'b1;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %h", addr));
      end
    end
    rdata = reg_rdata;
    last_progress = cycle;
    reg_req = 1'b0;

    // Only the request window must hold these
    reg_addr = ~addr;
    reg_wdata = ~data;
    reg_write = ~write;

    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        break;
      end
      if (reg_ack === 1'b0) begin
        host_free_at = $realtime;
        break;
      end
      if (host_mode == HOST_EAGER) begin
        host_lfsr = xorshift32(host_lfsr);
        reg_addr = host_lfsr[5:0];
        reg_wdata = ~host_lfsr;
        reg_write = host_lfsr[31];
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high for address %h", addr));
      end
    end
  endtask

  task automatic reg_put(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit abandoned;
    reg_access(1'b1, addr, data, unused, abandoned);
  endtask

  task automatic reg_get(input logic [5:0] addr, output logic [31:0] data);
    bit abandoned;
    reg_access(1'b0, addr, 32'd0, data, abandoned);
  endtask

  task automatic reg_expect(input logic [5:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_get(addr, data);
    if ((data & mask) !== value) begin
      fail($sformatf("register %h read %h, expected %h under mask %h", addr, data, value, mask));
    end
  endtask

  // Resets
  task automatic core_reset_pulse(input int cycles, input int target);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ig_abort = 1'b1;
    tiles_since_reset = 0;
    repeat (RESET_GRACE) @(posedge clk);
    #(period_ns * 0.3);
    jump_scoreboard(target);
    repeat (cycles - RESET_GRACE) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    @(posedge clk_reg);
    #(REG_PERIOD_NS * 0.17);
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #(REG_PERIOD_NS * 0.17);
    rst_reg_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input int cycles, input int reg_cycles, input int target);
    fork
      core_reset_pulse(cycles, target);
      begin
        @(posedge clk);
        #(period_ns * 0.3);
        rst_reg_n = 1'b0;
        #(REG_PERIOD_NS * reg_cycles);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  function automatic void jump_scoreboard(input int target);
    sb_index = target;
    west_edges.delete();
    while (eg_drop_next < eg_drop_beat.size() && eg_drop_beat[eg_drop_next] < target) begin
      eg_drop_next++;
    end
  endfunction

  // Waits
  task automatic check_progress(input string what);
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      $display("  ingress tag %h valid %b ready %b, %0d segments left; egress at beat %0d of %0d",
               ig_tag, ig_valid, ig_ready, ig_queue.size(), sb_index, expected_count);
      fail($sformatf("watchdog: no progress while waiting for %s", what));
    end
  endtask

  task automatic wait_ingress_idle();
    last_progress = cycle;
    while (ig_busy || ig_queue.size() > 0) begin
      @(negedge clk);
      check_progress("the ingress to drain");
    end
  endtask

  task automatic wait_segment(input int number);
    last_progress = cycle;
    while (ig_segments_done <= number) begin
      @(negedge clk);
      check_progress($sformatf("segment %0d", number));
    end
  endtask

  task automatic wait_egress(input int count);
    last_progress = cycle;
    while (sb_index < count) begin
      @(negedge clk);
      check_progress($sformatf("egress beat %0d", count));
    end
    if (sb_index != count) begin
      fail($sformatf("egress at beat %0d, expected %0d", sb_index, count));
    end
  endtask

  task automatic wait_stall(input int cycles);
    last_progress = cycle;
    while (ig_stall_edges < cycles) begin
      @(negedge clk);
      check_progress("an ingress stall");
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      reg_get(REG_STATUS, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("STATUS stays at %h, waiting for %h under mask %h", data, value, mask));
  endtask

  task automatic expect_idle(input int cycles);
    int start;
    start = sb_index;
    repeat (cycles) begin
      @(negedge clk);
      if (eg_valid !== 1'b0) begin
        fail("eg_valid high where no beat is due");
      end
    end
    if (sb_index != start) begin
      fail("egress beat taken where none is due");
    end
  endtask

  // Figures
  task automatic print_figures();
    real rate;
    longint window;
    window = rate_last - rate_first + 1;
    rate = 4.0 * real'(rate_beats) / real'(window);
    $display("FIGURE update_rate %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE tail_cycles %0d", tail_max);
    if (rate_beats != window) begin
      fail($sformatf("%0d beats taken over %0d cycles", rate_beats, window));
    end
    if (west_edges.size() != 0 || latency_count == 0) begin
      fail("final-pass beats and map beats do not pair up");
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
    end
    if (tail_max > TAIL_LIMIT) begin
      fail($sformatf("summary %0d cycles after the last map beat, more than %0d", tail_max, TAIL_LIMIT));
    end
    figures_on = 1'b0;
  endtask

  // Reset sweeps over a register transfer
  localparam logic [63:0] WORD_ZERO = 64'hA0A0_0000_5A5A_0000;
  localparam logic [63:0] WORD_FORTY = 64'hB1B1_0040_C3C3_0040;

  task automatic put_word(input logic [7:0] addr, input logic [63:0] word);
    reg_put(REG_AID_ADDR, {24'd0, addr});
    reg_put(REG_AID_LO, word[31:0]);
    reg_put(REG_AID_HI, word[63:32]);
  endtask

  task automatic get_word(input logic [7:0] addr, output logic [63:0] word);
    reg_put(REG_AID_ADDR, {24'd0, addr});
    reg_get(REG_AID_LO, word[31:0]);
    reg_get(REG_AID_HI, word[63:32]);
  endtask

  // A read or write of AID_HI at word 0x40, with a reset of the core or of
  // the register port offset core cycles after reg_req rises
  task automatic access_across_reset(input bit write, input bit core, input int offset,
                                     input logic [31:0] low, input logic [31:0] high,
                                     output logic [31:0] data, output bit abandoned,
                                     output logic [31:0] address);
    reg_put(REG_AID_ADDR, 32'h40);
    if (write) begin
      reg_put(REG_AID_LO, low);
    end
    fork
      reg_access(write, REG_AID_HI, high, data, abandoned);
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(posedge clk);
        if (core) begin
          core_reset_pulse(RESET_CYCLES, sb_index);
        end else begin
          reg_reset_pulse(REG_RESET_CYCLES);
        end
      end
    join
    reg_get(REG_AID_ADDR, address);
  endtask

  task automatic sweep_core_reset(input bit write);
    logic [31:0] data;
    logic [31:0] address;
    logic [63:0] word_zero;
    logic [63:0] word_forty;
    logic [31:0] low;
    logic [31:0] high;
    bit abandoned;
    int early;
    int late;
    early = 0;
    late = 0;
    put_word(8'h00, WORD_ZERO);
    put_word(8'h40, WORD_FORTY);
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      low = 32'h1111_0000 | offset;
      high = 32'h2222_0000 | offset;
      access_across_reset(write, 1'b1, offset, low, high, data, abandoned, address);
      if (!write) begin
        if (data == WORD_FORTY[63:32] && address == 32'd0) begin
          early++;
        end else if (data == WORD_ZERO[63:32] && address == 32'd1) begin
          late++;
        end else begin
          fail($sformatf("read across core reset at %0d: data %h, AID_ADDR %h", offset, data, address));
        end
      end else begin
        get_word(8'h00, word_zero);
        get_word(8'h40, word_forty);
        if (address == 32'd0 && word_forty == {high, low} && word_zero == WORD_ZERO) begin
          early++;
          put_word(8'h40, WORD_FORTY);
        end else if (address == 32'd1 && word_zero == {high, 32'd0} && word_forty == WORD_FORTY) begin
          late++;
          put_word(8'h00, WORD_ZERO);
        end else begin
          fail($sformatf("write across core reset at %0d: AID_ADDR %h, words %h %h",
                         offset, address, word_zero, word_forty));
        end
      end
    end
    $display("core reset sweep (%s): performed before reset %0d, after %0d",
             write ? "write" : "read", early, late);
    if (early == 0 || late == 0) begin
      fail("the core reset sweep did not cover the transfer");
    end
  endtask

  task automatic sweep_reg_reset(input bit write);
    logic [31:0] data;
    logic [31:0] address;
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    bit abandoned;
    int performed;
    int dropped;
    performed = 0;
    dropped = 0;
    put_word(8'h40, WORD_FORTY);
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      low = 32'h3333_0000 | offset;
      high = 32'h4444_0000 | offset;
      access_across_reset(write, 1'b0, offset, low, high, data, abandoned, address);
      if (address == 32'h40) begin
        dropped++;
        if (!abandoned) begin
          fail($sformatf("access completed across register-port reset at %0d but not performed", offset));
        end
        if (write) begin
          get_word(8'h40, word);
          if (word != WORD_FORTY) begin
            fail($sformatf("word changed by a write that was not performed: %h", word));
          end
        end
      end else if (address == 32'h41) begin
        performed++;
        if (!write && !abandoned && data != WORD_FORTY[63:32]) begin
          fail($sformatf("read across register-port reset at %0d returned %h", offset, data));
        end
        if (write) begin
          get_word(8'h40, word);
          if (word != {high, low}) begin
            fail($sformatf("write across register-port reset at %0d left %h", offset, word));
          end
          put_word(8'h40, WORD_FORTY);
        end
      end else begin
        fail($sformatf("access across register-port reset at %0d: AID_ADDR %h", offset, address));
      end
    end
    $display("register-port reset sweep (%s): performed %0d, abandoned %0d",
             write ? "write" : "read", performed, dropped);
  endtask

  // Requests held high across a register-port reset
  localparam int HOLD_CYCLES = 24;
  localparam int QUIET_CYCLES = 8;
  localparam logic [31:0] HELD_LOW = 32'h6E6E_0000;
  localparam logic [31:0] HELD_HIGH = 32'h7F7F_0000;
  localparam logic [31:0] AFTER_LOW = 32'h0123_0000;
  localparam logic [31:0] AFTER_HIGH = 32'h4567_0000;

  int held_misses = 0;

  task automatic held_miss(input string label, input string message);
    $display("MISS held request %s: %s", label, message);
    held_misses++;
  endtask

  // The request is a write of AID_HI at word 0x40, raised either at falling
  // edge number offset of clk_reg inside the reset or offset rising edges
  // before the reset falls, and lowered HOLD_CYCLES after the reset ends.
  task automatic held_request(input bit in_reset, input int offset);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] address;
    logic [63:0] word;
    int ack_edge;
    int quiet_ack;
    string label;

    label = in_reset ? $sformatf("raised in the reset at falling edge %0d", offset)
                     : $sformatf("raised %0d edges before the reset", offset);
    low = HELD_LOW | (in_reset << 8) | offset;
    high = HELD_HIGH | (in_reset << 8) | offset;
    put_word(8'h40, WORD_FORTY);
    reg_put(REG_AID_ADDR, 32'h40);
    reg_put(REG_AID_LO, low);

    // Raise, reset and release
    @(negedge clk_reg);
    fork
      begin
        if (in_reset) begin
          repeat (offset) @(negedge clk_reg);
        end
        reg_write = 1'b1;
        reg_addr = REG_AID_HI;
        reg_wdata = high;
        host_last_write = 1'b1;
        reg_req = 1'b1;
      end
      begin
        if (in_reset) begin
          @(posedge clk_reg);
        end else begin
          repeat (offset) @(posedge clk_reg);
        end
        #(REG_PERIOD_NS * 0.17);
        rst_reg_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #(REG_PERIOD_NS * 0.17);
        rst_reg_n = 1'b1;
      end
    join

    // Held high after the reset
    ack_edge = 0;
    for (int edge_number = 1; edge_number <= HOLD_CYCLES; edge_number++) begin
      @(posedge clk_reg);
      if (reg_ack !== 1'b0 && ack_edge == 0) begin
        ack_edge = edge_number;
      end
    end
    if (ack_edge != 0) begin
      held_miss(label, $sformatf("reg_ack high at clk_reg edge %0d after the reset ended, reg_req still high",
                                 ack_edge));
    end

    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = ~REG_AID_HI;
    reg_wdata = ~high;

    quiet_ack = 0;
    for (int edge_number = 1; edge_number <= QUIET_CYCLES; edge_number++) begin
      @(posedge clk_reg);
      if (reg_ack !== 1'b0 && quiet_ack == 0) begin
        quiet_ack = edge_number;
      end
    end
    if (quiet_ack != 0 && ack_edge == 0) begin
      held_miss(label, $sformatf("reg_ack high at clk_reg edge %0d after reg_req fell", quiet_ack));
    end
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
    end

    // Performed never, or at most once when raised before the reset
    reg_get(REG_AID_ADDR, address);
    get_word(8'h40, word);
    if (address == 32'h40 && word == WORD_FORTY) begin
      $display("held request %s: not performed", label);
    end else if (!in_reset && address == 32'h41 && word == {high, low}) begin
      $display("held request %s: performed once before the reset", label);
    end else if (in_reset) begin
      held_miss(label, $sformatf("AID_ADDR %h and word 0x40 %h afterwards, expected 00000040 and %h",
                                 address, word, WORD_FORTY));
    end else begin
      held_miss(label, $sformatf("AID_ADDR %h and word 0x40 %h afterwards, expected 00000040 and %h or 00000041 and %h",
                                 address, word, WORD_FORTY, {high, low}));
    end

    // A normal access afterwards
    put_word(8'h40, {AFTER_HIGH | offset, AFTER_LOW | offset});
    reg_get(REG_AID_ADDR, address);
    get_word(8'h40, word);
    if (address != 32'h41 || word != {AFTER_HIGH | offset, AFTER_LOW | offset}) begin
      held_miss(label, $sformatf("the next write left AID_ADDR %h and word %h", address, word));
    end
  endtask

  task automatic held_requests();
    $display("%s held requests at cycle %0d", test_name, cycle);
    held_request(1'b0, 0);
    held_request(1'b0, 1);
    held_request(1'b0, 2);
    held_request(1'b0, 6);
    held_request(1'b1, 1);
    held_request(1'b1, 5);
    held_request(1'b1, 8);
    if (held_misses != 0) begin
      fail($sformatf("%0d misses with reg_req held across a register-port reset", held_misses));
    end
  endtask

  // Script interpreter
  int pc;

  function automatic logic [31:0] next_word();
    logic [31:0] word;
    if (pc >= script_length) begin
      fail("script ends inside an operation");
    end
    word = script[pc];
    pc++;
    return word;
  endfunction

  task automatic run_script();
    logic [31:0] word;
    logic [7:0] code;
    logic [23:0] arg;
    logic [31:0] words [8];
    logic [31:0] value;
    logic [31:0] mask;
    segment_t segment;
    int count;

    pc = 2;
    forever begin
      word = next_word();
      code = word[31:24];
      arg = word[23:0];
      case (code)
        OP_END: begin
          return;
        end
        OP_PHASE: begin
          phase = int'(arg);
          $display("%s phase %0d at cycle %0d", test_name, phase, cycle);
        end
        OP_DESC: begin
          for (int n = 0; n < 8; n++) begin
            words[n] = next_word();
          end
          descs[arg] = unpack_desc(words);
        end
        OP_TILE: begin
          reg_put(REG_TILE, descs[arg].tile_reg);
        end
        OP_SEGMENT: begin
          segment.desc = int'(arg);
          value = next_word();
          segment.tag_tile = value[31:24];
          segment.symbol = value[23:16];
          segment.first = value[15:8];
          segment.count = int'(value[7:0]) + 1;
          segment.pause = int'(next_word());
          ig_queue.push_back(segment);
          ig_segments_pushed++;
        end
        OP_WAIT_INGRESS: begin
          wait_ingress_idle();
        end
        OP_WAIT_SEGMENT: begin
          wait_segment(int'(arg));
        end
        OP_WAIT_EGRESS: begin
          wait_egress(int'(arg));
        end
        OP_WAIT_CYCLES: begin
          repeat (int'(arg)) @(negedge clk);
        end
        OP_WAIT_STALL: begin
          wait_stall(int'(arg));
        end
        OP_EXPECT_IDLE: begin
          expect_idle(int'(arg));
        end
        OP_WAIT_STATUS: begin
          mask = next_word();
          value = next_word();
          wait_status(mask, value);
        end
        OP_REG_WRITE: begin
          reg_put(arg[5:0], next_word());
        end
        OP_REG_READ: begin
          mask = next_word();
          value = next_word();
          reg_expect(arg[5:0], mask, value);
        end
        OP_AID_WRITE: begin
          count = int'(next_word());
          reg_put(REG_AID_ADDR, {8'd0, arg});
          repeat (count) begin
            reg_put(REG_AID_LO, next_word());
            reg_put(REG_AID_HI, next_word());
          end
        end
        OP_EG_MODE: begin
          @(negedge clk);
          eg_mode = int'(arg);
          eg_param = next_word();
          eg_drop_left = 0;
        end
        OP_EG_DROP: begin
          eg_drop_cycles.push_back(int'(arg));
          eg_drop_beat.push_back(int'(next_word()));
        end
        OP_IG_MODE: begin
          ig_mode = int'(arg);
          ig_param = next_word();
        end
        OP_HOST_MODE: begin
          host_mode = int'(arg);
        end
        OP_CORE_RESET: begin
          core_reset_pulse(int'(arg), int'(next_word()));
        end
        OP_REG_RESET: begin
          reg_reset_pulse(int'(arg));
        end
        OP_BOTH_RESET: begin
          both_reset_pulse(int'(arg[11:0]), int'(arg[23:12]), int'(next_word()));
        end
        OP_SPECIAL: begin
          case (int'(arg))
            SPECIAL_CORE_RESET_READ: sweep_core_reset(1'b0);
            SPECIAL_CORE_RESET_WRITE: sweep_core_reset(1'b1);
            SPECIAL_REG_RESET_READ: sweep_reg_reset(1'b0);
            SPECIAL_REG_RESET_WRITE: sweep_reg_reset(1'b1);
            default: fail($sformatf("unknown sweep %0d", arg));
          endcase
          core_reset_pulse(RESET_CYCLES, sb_index);
        end
        OP_FIGURES_START: begin
          figures_on = 1'b1;
          rate_started = 1'b0;
          rate_beats = 0;
          latency_max = 0;
          latency_count = 0;
          map_end = 0;
          tail_max = 0;
          west_edges.delete();
        end
        OP_FIGURES: begin
          print_figures();
        end
        default: begin
          fail($sformatf("unknown script operation %h at word %0d", code, pc - 1));
        end
      endcase
    end
  endtask

  // Main sequence
  initial begin
    test_name = test_from_plusargs();
    $readmemh({"tests/cases/", test_name, ".hex"}, script);
    $readmemh({"tests/cases/", test_name, "_egress.hex"}, expected);
    script_length = int'(script[0]);
    expected_count = int'(script[1]);
    if (script_length < 3 || script_length > SCRIPT_WORDS || expected_count > EXPECT_BEATS) begin
      fail($sformatf("bad case files for %s", test_name));
    end

    // Both resets at their minimum length from the first edge
    fork
      begin
        #(period_ns * (RESET_CYCLES + 0.3));
        rst_n = 1'b1;
      end
      begin
        #(REG_PHASE_NS + REG_PERIOD_NS * (REG_RESET_CYCLES + 0.17));
        rst_reg_n = 1'b1;
      end
    join
    @(negedge clk);

    run_script();

    wait_ingress_idle();
    wait_egress(expected_count);
    if (test_name == "resetwindow") begin
      held_requests();
    end
    expect_idle(50);
    $display("%s: %0d ingress beats, %0d egress beats, %0d cycles, stalled %0d at the ingress and %0d at the egress",
             test_name, ig_beats_taken, sb_index, cycle, ig_stall_total, eg_stall_total);
    $display("BENCH PASS");
    $finish;
  end

endmodule
