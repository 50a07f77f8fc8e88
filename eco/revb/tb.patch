--- a/tb/dwe_tb.sv
+++ b/tb/dwe_tb.sv
@@ -22,6 +22,7 @@
 
   localparam int PROGRESS_LIMIT = 20000;
   localparam longint CYCLE_LIMIT = 1500000;
+  localparam longint WRAP_CYCLE_LIMIT = 80000000;
   localparam int REG_TIMEOUT = 200;
   localparam int STATUS_POLLS = 2000;
   localparam int SWEEP_CYCLES = 96;
@@ -115,6 +116,8 @@
   int reg_high_edges = 0;
   bit reg_reset_acted = 1'b0;
   int tiles_since_reset = 0;
+  bit scripted = 1'b1;
+  longint cycle_limit = CYCLE_LIMIT;
 
   segment_t ig_queue [$];
   segment_t ig_segment;
@@ -139,6 +142,7 @@
   logic [1:0] held_kind;
   logic held_last;
   int eg_mode = EG_READY;
+  longint eg_open_at = 0;
   logic [31:0] eg_param = '0;
   logic [31:0] eg_lfsr = 32'h7F4A7C15;
   int eg_drop_left = 0;
@@ -185,9 +189,12 @@
       core_high_edges++;
     end
 
-    if (cycle > CYCLE_LIMIT) begin
+    if (cycle > cycle_limit) begin
       fail("watchdog: cycle limit reached");
     end
+    if (!scripted && tiles_open > 0 && cycle - last_progress > PROGRESS_LIMIT) begin
+      fail($sformatf("watchdog: %0d tiles open and no progress", tiles_open));
+    end
 
     if (core_reset_acted) begin
       if (ig_ready !== 1'b0 && ig_ready !== 1'b1) begin
@@ -244,7 +251,11 @@
         fail("eg_kind 3 offered");
       end
       if (eg_valid && eg_ready) begin
-        check_egress_beat();
+        if (scripted) begin
+          check_egress_beat();
+        end else begin
+          check_tile_beat();
+        end
         last_progress = cycle;
       end
       eg_hold_check = eg_valid && !eg_ready;
@@ -354,6 +365,7 @@
       case (eg_mode)
         EG_HOLD: eg_ready = 1'b0;
         EG_RANDOM: eg_ready = eg_lfsr[7:0] >= eg_param[7:0];
+        EG_GATE: eg_ready = eg_valid !== 1'b1 || eg_kind != KIND_SUMMARY || cycle >= eg_open_at;
         default: eg_ready = 1'b1;
       endcase
     end
@@ -929,6 +941,439 @@
     end
   endtask
 
+  // Revision B runs
+  // The run revb makes its own tiles with zero data and checks their order,
+  // beat kinds and summaries, not the map or list contents. A completed tile
+  // has one symbol. A failed tile has two and fails on the first beat of the
+  // tile after it, so it costs one ingress beat and one summary.
+  localparam int CALIBRATION_OFFSETS = 64;
+  localparam int LIST_BEATS = 8;
+  localparam int FIELD_HALF = 32'h8000;
+
+  typedef struct {
+    logic [7:0] id;
+    bit failed;
+  } planned_t;
+
+  planned_t plan [$];
+  int tile_number = 0;
+  int tiles_open = 0;
+  int map_beats = 0;
+  int list_beats = 0;
+  longint tile_beats = 0;
+  longint summaries_taken = 0;
+  logic [15:0] completed_count = '0;
+  logic [15:0] failed_count = '0;
+  logic [31:0] errors_model = '0;
+
+  function automatic logic [31:0] tile_word(planned_t tile);
+    return {16'd0, 7'd0, tile.failed, tile.id};
+  endfunction
+
+  // Summary bits 31:0, then the expected symbol and beat of a failed tile,
+  // which meets the next tile's {id, 0, 0} where it expects {id, 0, 1}
+  function automatic logic [47:0] summary_word(planned_t tile);
+    if (tile.failed) begin
+      return {8'd1, 8'd0, 4'd0, 4'b1011, 3'd0, 5'd0, 8'd1, tile.id};
+    end
+    return {32'd0, 8'd0, tile.id};
+  endfunction
+
+  function automatic void count_summary(planned_t tile);
+    map_beats = 0;
+    list_beats = 0;
+    tiles_open--;
+    summaries_taken++;
+    if (tile.failed) begin
+      failed_count++;
+      errors_model |= ERRORS_MISMATCH;
+      if (failed_count == 16'd0) begin
+        errors_model |= ERRORS_WRAPPED;
+      end
+    end else begin
+      completed_count++;
+      if (completed_count == 16'd0) begin
+        errors_model |= ERRORS_WRAPPED;
+      end
+    end
+  endfunction
+
+  function automatic void check_tile_beat();
+    planned_t due;
+    tile_beats++;
+    if (plan.size() == 0) begin
+      fail($sformatf("egress beat of kind %0d with no tile due", eg_kind));
+    end
+    due = plan[0];
+    case (eg_kind)
+      KIND_MAP: begin
+        if (due.failed || eg_last !== 1'b0 || map_beats >= 256) begin
+          fail($sformatf("map beat %0d of tile %h out of place", map_beats, due.id));
+        end
+        map_beats++;
+      end
+      KIND_LIST: begin
+        if (due.failed || eg_last !== 1'b0 || map_beats != 256 || list_beats >= LIST_BEATS) begin
+          fail($sformatf("list beat %0d of tile %h out of place", list_beats, due.id));
+        end
+        list_beats++;
+      end
+      default: begin
+        if (eg_last !== 1'b1 || eg_data[47:0] !== summary_word(due) || map_beats != (due.failed ? 0 : 256)
+            || list_beats != (due.failed ? 0 : LIST_BEATS)) begin
+          fail($sformatf("summary %h of tile %h after %0d map and %0d list beats, expected %h",
+                         eg_data[47:0], due.id, map_beats, list_beats, summary_word(due)));
+        end
+        void'(plan.pop_front());
+        count_summary(due);
+      end
+    endcase
+  endfunction
+
+  // Tiles lost in a core reset
+  function automatic void forget_tiles();
+    plan.delete();
+    tiles_open = 0;
+    map_beats = 0;
+    list_beats = 0;
+    completed_count = '0;
+    failed_count = '0;
+    errors_model = '0;
+  endfunction
+
+  function automatic planned_t plan_tile(input bit failed);
+    planned_t tile;
+    tile.id = tile_number[7:0];
+    tile.failed = failed;
+    tile_number++;
+    plan.push_back(tile);
+    tiles_open++;
+    return tile;
+  endfunction
+
+  function automatic void send_tile(planned_t tile);
+    segment_t segment;
+    segment.desc = 0;
+    segment.tag_tile = tile.id;
+    segment.symbol = 8'd0;
+    segment.first = 8'd0;
+    segment.count = tile.failed ? 1 : 256;
+    segment.pause = 0;
+    ig_queue.push_back(segment);
+    ig_segments_pushed++;
+  endfunction
+
+  // A place in the queue is free once fewer than two tiles lack their summary
+  task automatic queue_tile(input bit failed);
+    planned_t tile;
+    wait (tiles_open < 2);
+    tile = plan_tile(failed);
+    send_tile(tile);
+    reg_put(REG_TILE, tile_word(tile));
+  endtask
+
+  task automatic wait_tiles();
+    wait (tiles_open == 0);
+    wait_ingress_idle();
+  endtask
+
+  // Failed tiles are spread over the completed ones, and the last tile
+  // completes, so that every failed tile has a tile after it
+  task automatic run_tiles(input int completed, input int failed);
+    int failed_left;
+    int share;
+    failed_left = failed;
+    for (int done = 0; done < completed; done++) begin
+      share = (failed_left + completed - done - 1) / (completed - done);
+      repeat (share) queue_tile(1'b1);
+      failed_left -= share;
+      queue_tile(1'b0);
+    end
+    wait_tiles();
+  endtask
+
+  // Two tiles held, their beats not yet sent, so that a third write is refused
+  task automatic overfill();
+    planned_t first;
+    planned_t second;
+    wait_tiles();
+    first = plan_tile(1'b0);
+    second = plan_tile(1'b0);
+    reg_put(REG_TILE, tile_word(first));
+    reg_put(REG_TILE, tile_word(second));
+    reg_put(REG_TILE, 32'h0000_00EE);
+    errors_model |= ERRORS_FULL;
+    expect_register(REG_TILE, tile_word(second), "TILE after a refused write");
+    send_tile(first);
+    send_tile(second);
+    wait_tiles();
+  endtask
+
+  task automatic expect_register(input logic [5:0] addr, input logic [31:0] value, input string when);
+    logic [31:0] data;
+    reg_get(addr, data);
+    if (data !== value) begin
+      fail($sformatf("%s: register %h read %h, expected %h", when, addr, data, value));
+    end
+  endtask
+
+  task automatic expect_errors(input string when);
+    expect_register(REG_ERRORS, errors_model, when);
+  endtask
+
+  task automatic expect_count(input string when);
+    expect_register(REG_COUNT, {failed_count, completed_count}, when);
+  endtask
+
+  task automatic write_errors(input logic [31:0] data, input string when);
+    reg_put(REG_ERRORS, data);
+    errors_model &= ~data;
+    expect_errors(when);
+  endtask
+
+  // Held summaries
+  // The egress takes every beat but a summary, which waits until eg_open_at.
+  task automatic hold_summaries();
+    eg_open_at = 64'h7FFF_FFFF_FFFF_FFFF;
+    eg_mode = EG_GATE;
+  endtask
+
+  task automatic wait_summary_offered();
+    last_progress = cycle;
+    while (eg_valid !== 1'b1 || eg_kind != KIND_SUMMARY) begin
+      @(negedge clk);
+      check_progress("a held summary");
+    end
+  endtask
+
+  // A failed tile whose summary is held, and a completed tile behind it
+  task automatic held_failed_tile();
+    wait_tiles();
+    hold_summaries();
+    queue_tile(1'b1);
+    queue_tile(1'b0);
+    wait_summary_offered();
+  endtask
+
+  // An access, with the held summary released offset clk cycles after
+  // reg_req rises
+  task automatic access_at_release(input bit write, input logic [5:0] addr, input logic [31:0] data,
+                                   input int offset, output logic [31:0] rdata);
+    longint taken;
+    bit abandoned;
+    taken = summaries_taken + 1;
+    fork
+      reg_access(write, addr, data, rdata, abandoned);
+      begin
+        wait (reg_req === 1'b1);
+        eg_open_at = cycle + offset;
+      end
+    join
+    wait (summaries_taken >= taken);
+    eg_mode = EG_READY;
+    wait_tiles();
+  endtask
+
+  // The count moves at the edge where a COUNT read is performed from the
+  // first offset whose read still shows the old count. Reads at smaller
+  // offsets show the new one.
+  task automatic find_same_cycle(input int first, input int last, output int same);
+    logic [31:0] start_count;
+    logic [31:0] data;
+    string shown;
+    same = -1;
+    shown = "";
+    for (int offset = first; offset <= last; offset++) begin
+      start_count = {failed_count, completed_count};
+      held_failed_tile();
+      access_at_release(1'b0, REG_COUNT, 32'd0, offset, data);
+      if (data == start_count + 32'h0001_0000) begin
+        shown = {shown, "n"};
+        if (same >= 0) begin
+          fail($sformatf("COUNT read at offset %0d shows the new count after offset %0d showed the old", offset, same));
+        end
+      end else if (data == start_count) begin
+        shown = {shown, "o"};
+        if (same < 0) begin
+          same = offset;
+        end
+      end else begin
+        fail($sformatf("COUNT read %h against a held summary, expected %h or one more failed tile", data, start_count));
+      end
+    end
+    $display("%s COUNT reads at offsets %0d to %0d: %s (n new, o old), same cycle at %0d", test_name, first, last, shown, same);
+    if (same <= first) begin
+      fail("the offsets do not reach both sides of the count");
+    end
+  endtask
+
+  // ERRORS.mismatch is set where a failed tile's close marker leaves the
+  // ingress. The marker waits while a completed tile's summary is held, so
+  // the bench moves that cycle with the release, as it does the count's.
+  task automatic mismatch_step(input bit write, input int offset, output bit mismatch);
+    planned_t next;
+    logic [31:0] data;
+    write_errors(ERRORS_MISMATCH, "ERRORS before a mismatch step");
+    hold_summaries();
+    queue_tile(1'b0);
+    queue_tile(1'b1);
+    next = plan_tile(1'b0);
+    send_tile(next);
+    wait_summary_offered();
+    reg_put(REG_TILE, tile_word(next));
+    access_at_release(write, REG_ERRORS, write ? ERRORS_MISMATCH : 32'd0, offset, data);
+    if (write) begin
+      reg_get(REG_ERRORS, data);
+    end
+    mismatch = data[1];
+    errors_model[1] = write ? data[1] : 1'b1;
+  endtask
+
+  // A read shows the bit from the offset where the marker leaves before the
+  // read is performed, and a clearing write leaves it from the offset where
+  // the marker leaves in the same cycle as the write or later. Both sweeps
+  // give the same boundary only if reads and writes are performed at the
+  // same point of the handshake.
+  task automatic find_mismatch_boundary(input bit write, output int boundary);
+    bit mismatch;
+    string shown;
+    string what;
+    boundary = -1;
+    shown = "";
+    for (int offset = 0; offset < CALIBRATION_OFFSETS; offset++) begin
+      mismatch_step(write, offset, mismatch);
+      shown = {shown, mismatch ? "1" : "0"};
+      if (mismatch == write) begin
+        if (boundary < 0) begin
+          boundary = offset;
+        end
+      end else if (boundary >= 0) begin
+        fail($sformatf("ERRORS.mismatch %0d at offset %0d after the boundary at %0d", mismatch, offset, boundary));
+      end
+    end
+    what = write ? "after a clearing write" : "read";
+    $display("%s ERRORS.mismatch %s at offsets 0 to %0d: %s, boundary at %0d", test_name, what,
+             CALIBRATION_OFFSETS - 1, shown, boundary);
+    if (boundary <= 0) begin
+      fail("the mismatch offsets do not reach both sides");
+    end
+  endtask
+
+  task automatic core_reset_high_fields(input bit with_port, input bit in_traffic, input string label);
+    if (completed_count < FIELD_HALF || failed_count < FIELD_HALF) begin
+      fail($sformatf("COUNT fields %h and %h below 0x8000 before the reset", failed_count, completed_count));
+    end
+    expect_count({"COUNT before ", label});
+    expect_errors({"ERRORS before ", label});
+    if (in_traffic) begin
+      queue_tile(1'b0);
+      queue_tile(1'b0);
+      wait (map_beats >= 64);
+    end
+    if (with_port) begin
+      both_reset_pulse(RESET_CYCLES, REG_RESET_CYCLES, sb_index);
+    end else begin
+      core_reset_pulse(RESET_CYCLES, sb_index);
+    end
+    forget_tiles();
+    expect_register(REG_ERRORS, 32'd0, {"first access after ", label});
+    expect_register(REG_COUNT, 32'd0, {"COUNT after ", label});
+    $display("%s %s at cycle %0d", test_name, label, cycle);
+  endtask
+
+  task automatic revision_b();
+    int same;
+    int again;
+    int read_boundary;
+    int write_boundary;
+    logic [31:0] unused;
+
+    descs[0].tile_reg = 32'd0;
+    descs[0].seed = 32'd1;
+    descs[0].sig_mask = '0;
+    descs[0].sig_match = '0;
+    descs[0].noise_shift = 4'd0;
+    descs[0].noise_off = 1'b1;
+    descs[0].pattern = 1'b0;
+    descs[0].dbits = 32'd0;
+    descs[0].amp_i = 16'd0;
+    descs[0].amp_q = 16'd0;
+    descs[0].pattern_a = 32'd0;
+    descs[0].pattern_b = 32'd0;
+
+    // ID after each reset
+    expect_register(REG_ID, IDENTIFIER, "ID after power-up");
+    expect_errors("ERRORS after power-up");
+    expect_count("COUNT after power-up");
+    core_reset_pulse(RESET_CYCLES, sb_index);
+    expect_register(REG_ID, IDENTIFIER, "ID after rst_n alone");
+    reg_reset_pulse(REG_RESET_CYCLES);
+    expect_register(REG_ID, IDENTIFIER, "ID after rst_reg_n alone");
+    both_reset_pulse(RESET_CYCLES, REG_RESET_CYCLES, sb_index);
+    expect_register(REG_ID, IDENTIFIER, "ID after both resets");
+
+    // Offset of the same cycle
+    find_same_cycle(0, CALIBRATION_OFFSETS - 1, same);
+    find_mismatch_boundary(1'b0, read_boundary);
+    find_mismatch_boundary(1'b1, write_boundary);
+    if (read_boundary != write_boundary) begin
+      fail($sformatf("ERRORS writes are performed %0d cycles after reads", write_boundary - read_boundary));
+    end
+
+    // The short run ends here. Every check below needs a COUNT field to wrap,
+    // which takes 21 million cycles, too long for the netlist and mutant runs.
+    if (test_name == "revb") begin
+      return;
+    end
+
+    // Completed field through 0xFFFF
+    run_tiles(32'hFFFF - completed_count, 32'hFFFD - failed_count);
+    $display("%s both fields near the top at cycle %0d", test_name, cycle);
+    expect_count("COUNT at 0xFFFF");
+    expect_errors("ERRORS at 0xFFFF");
+    run_tiles(1, 0);
+    expect_count("COUNT after the completed field wrapped");
+    expect_errors("ERRORS after the completed field wrapped");
+
+    // Clearing, each side alone
+    overfill();
+    write_errors(32'd0, "ERRORS after a write of 0");
+    write_errors(ERRORS_FULL | ERRORS_MISMATCH, "ERRORS after a write of 1 to bits 0 and 1");
+    run_tiles(1, 1);
+    overfill();
+    write_errors(ERRORS_WRAPPED, "ERRORS after a write of 1 to wrapped");
+
+    // Failed field to 0xFFFF with wrapped clear
+    run_tiles(1, 1);
+    expect_count("COUNT with the failed field at 0xFFFF");
+    expect_errors("ERRORS with the failed field at 0xFFFF");
+
+    // Failed field wraps in the cycle where a write of 1 to wrapped is performed
+    held_failed_tile();
+    access_at_release(1'b1, REG_ERRORS, ERRORS_WRAPPED, same, unused);
+    expect_errors("ERRORS after the wrap met a clearing write");
+    expect_count("COUNT after the failed field wrapped");
+    find_same_cycle(same - 1, same, again);
+    if (again != same) begin
+      fail($sformatf("same-cycle offset moved from %0d to %0d", same, again));
+    end
+    $display("%s wrap and clearing write in one cycle at offset %0d", test_name, same);
+
+    reg_reset_pulse(REG_RESET_CYCLES);
+    expect_errors("ERRORS after rst_reg_n alone");
+    expect_count("COUNT after rst_reg_n alone");
+
+    // Core resets with both fields at 0x8000 or more
+    run_tiles(FIELD_HALF - completed_count, FIELD_HALF - failed_count);
+    core_reset_high_fields(1'b0, 1'b0, "rst_n alone");
+    run_tiles(FIELD_HALF, FIELD_HALF);
+    core_reset_high_fields(1'b1, 1'b0, "rst_n with rst_reg_n");
+    run_tiles(FIELD_HALF, FIELD_HALF);
+    core_reset_high_fields(1'b0, 1'b1, "rst_n in traffic");
+    run_tiles(1, 1);
+    expect_count("COUNT after the resets");
+  endtask
+
   // Script interpreter
   int pc;
 
@@ -1014,6 +1459,10 @@
         OP_REG_READ: begin
           mask = next_word();
           value = next_word();
+          // The scripts were written for revision A
+          if (arg[5:0] == REG_ID) begin
+            value = IDENTIFIER & mask;
+          end
           reg_expect(arg[5:0], mask, value);
         end
         OP_AID_WRITE: begin
@@ -1083,12 +1532,18 @@
   // Main sequence
   initial begin
     test_name = test_from_plusargs();
-    $readmemh({"tests/cases/", test_name, ".hex"}, script);
-    $readmemh({"tests/cases/", test_name, "_egress.hex"}, expected);
-    script_length = int'(script[0]);
-    expected_count = int'(script[1]);
-    if (script_length < 3 || script_length > SCRIPT_WORDS || expected_count > EXPECT_BEATS) begin
-      fail($sformatf("bad case files for %s", test_name));
+    scripted = test_name != "revb" && test_name != "revbwrap";
+    if (scripted) begin
+      $readmemh({"tests/cases/", test_name, ".hex"}, script);
+      $readmemh({"tests/cases/", test_name, "_egress.hex"}, expected);
+      script_length = int'(script[0]);
+      expected_count = int'(script[1]);
+      if (script_length < 3 || script_length > SCRIPT_WORDS || expected_count > EXPECT_BEATS) begin
+        fail($sformatf("bad case files for %s", test_name));
+      end
+    end else begin
+      expected_count = 0;
+      cycle_limit = WRAP_CYCLE_LIMIT;
     end
 
     // Both resets at their minimum length from the first edge
@@ -1104,7 +1559,11 @@
     join
     @(negedge clk);
 
-    run_script();
+    if (scripted) begin
+      run_script();
+    end else begin
+      revision_b();
+    end
 
     wait_ingress_idle();
     wait_egress(expected_count);
@@ -1113,7 +1572,7 @@
     end
     expect_idle(50);
     $display("%s: %0d ingress beats, %0d egress beats, %0d cycles, stalled %0d at the ingress and %0d at the egress",
-             test_name, ig_beats_taken, sb_index, cycle, ig_stall_total, eg_stall_total);
+             test_name, ig_beats_taken, scripted ? longint'(sb_index) : tile_beats, cycle, ig_stall_total, eg_stall_total);
     $display("BENCH PASS");
     $finish;
   end
--- a/tb/dwe_tb_pkg.sv
+++ b/tb/dwe_tb_pkg.sv
@@ -34,6 +34,7 @@
   localparam int EG_READY = 0;
   localparam int EG_HOLD = 1;
   localparam int EG_RANDOM = 2;
+  localparam int EG_GATE = 3;
   localparam int IG_STEADY = 0;
   localparam int IG_RANDOM = 1;
 
@@ -57,6 +58,11 @@
   localparam logic [5:0] REG_AID_LO = 6'h09;
   localparam logic [5:0] REG_AID_HI = 6'h0A;
 
+  localparam logic [31:0] IDENTIFIER = 32'h44574532;
+  localparam logic [31:0] ERRORS_FULL = 32'h1;
+  localparam logic [31:0] ERRORS_MISMATCH = 32'h2;
+  localparam logic [31:0] ERRORS_WRAPPED = 32'h4;
+
   localparam logic [1:0] KIND_MAP = 2'd0;
   localparam logic [1:0] KIND_LIST = 2'd1;
   localparam logic [1:0] KIND_SUMMARY = 2'd2;
