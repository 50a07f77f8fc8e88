--- a/tb/dwe_tb.sv
+++ b/tb/dwe_tb.sv
@@ -30,6 +30,10 @@
   // With eg_ready high the list waits two cycles for the sorter to drain,
   // then the eight list beats and the summary follow back to back.
   localparam int TAIL_LIMIT = 11;
+  // Counted from the later of a first final-pass beat's take at the west
+  // port and the take of the summary before it
+  localparam int PIPELINE_EDGES = 15;
+  localparam int SUMMARY_LEAD = 8;
 
   // Ports
   logic clk = 1'b0;
@@ -162,6 +166,16 @@
   longint map_end = 0;
   int tail_max = 0;
 
+  // A segment started against the take of a summary at the east port
+  int align_segment = -1;
+  longint align_beat = 0;
+  int align_offset = 0;
+  bit align_offered = 1'b0;
+  longint align_offer_edge = 0;
+  longint align_west_edge = 0;
+  longint align_summary_edge = 0;
+  longint align_east_edge = 0;
+
   bit host_last_write = 1'b0;
   int host_mode = HOST_PLAIN;
   realtime host_free_at = -1.0;
@@ -170,8 +184,15 @@
   logic reg_ack_seen = 1'b0;
   logic [31:0] reg_rdata_seen = '0;
 
+  // The simulator runs on to the end of the time step after $finish, so
+  // only the first failure is reported
+  bit failed = 1'b0;
+
   function automatic void fail(string message);
-    finish_failed(test_name, phase, $realtime, cycle, message);
+    if (!failed) begin
+      failed = 1'b1;
+      finish_failed(test_name, phase, $realtime, cycle, message);
+    end
   endfunction
 
   // Core clock monitors
@@ -220,6 +241,9 @@
     if (core_reset_acted && ig_valid && ig_ready) begin
       ig_taken = 1'b1;
       ig_beats_taken++;
+      if (align_offered && align_west_edge == 0) begin
+        align_west_edge = cycle;
+      end
       last_progress = cycle;
       if (figures_on) begin
         if (!rate_started) begin
@@ -272,7 +296,6 @@
 
   function automatic void check_egress_beat();
     logic [131:0] want;
-    int latency;
     if (sb_index >= expected_count) begin
       fail($sformatf("unexpected egress beat kind %0d data %h", eg_kind, eg_data));
     end
@@ -282,6 +305,13 @@
       $display("  got      kind %0d last %0d data %h", eg_kind, eg_last, eg_data);
       fail($sformatf("egress beat %0d differs from the model", sb_index));
     end
+    east_timing();
+    sb_index++;
+  endfunction
+
+  // Latency and tail figures
+  function automatic void east_timing();
+    int latency;
     if (figures_on && eg_kind == KIND_SUMMARY && map_end > 0) begin
       if (int'(cycle - map_end) > tail_max) begin
         tail_max = int'(cycle - map_end);
@@ -298,7 +328,72 @@
         latency_max = latency;
       end
     end
-    sb_index++;
+  endfunction
+
+  // The summary's take is known once it has happened. Before that it is
+  // predicted from the list and summary beats, which follow each other on
+  // consecutive edges while eg_ready is high.
+  function automatic bit align_due();
+    longint summary_edge;
+    if (tile_beats > align_beat) begin
+      summary_edge = align_summary_edge;
+    end else if (eg_valid === 1'b1 && eg_kind != KIND_MAP && align_beat - tile_beats <= SUMMARY_LEAD) begin
+      summary_edge = cycle + 1 + align_beat - tile_beats;
+    end else begin
+      return 1'b0;
+    end
+    return cycle + 1 >= summary_edge + align_offset;
+  endfunction
+
+  function automatic void watch_alignment();
+    if (align_segment < 0) begin
+      return;
+    end
+    if (tile_beats == align_beat) begin
+      if (eg_kind != KIND_SUMMARY) begin
+        fail($sformatf("egress beat %0d, which a segment is started against, is not a summary", tile_beats));
+      end
+      align_summary_edge = cycle;
+    end
+    if (tile_beats == align_beat + 1) begin
+      align_east_edge = cycle;
+      check_placement();
+    end
+  endfunction
+
+  // Every edge is given relative to the summary's take (X)
+  function automatic string relative(longint edge_number);
+    return $sformatf("X%s%0d", edge_number < align_summary_edge ? "-" : "+",
+                     edge_number < align_summary_edge ? align_summary_edge - edge_number
+                                                      : edge_number - align_summary_edge);
+  endfunction
+
+  function automatic void check_placement();
+    $display("%s phase %0d: first beat offered at %s, taken at the west port at %s, map beat at the east port at %s",
+             test_name, phase, relative(align_offer_edge), relative(align_west_edge), relative(align_east_edge));
+    if (align_offer_edge != align_summary_edge + align_offset) begin
+      fail($sformatf("first beat offered at %s, intended X%s%0d", relative(align_offer_edge),
+                     align_offset < 0 ? "-" : "+", align_offset < 0 ? -align_offset : align_offset));
+    end
+    if (align_west_edge != align_offer_edge) begin
+      fail($sformatf("first beat offered at %s but taken at %s", relative(align_offer_edge),
+                     relative(align_west_edge)));
+    end
+  endfunction
+
+  // The plan's figure is checked after the latency limit, so that a late
+  // beat is reported against the requirement first
+  function automatic void check_alignment();
+    longint start;
+    if (align_east_edge == 0) begin
+      fail("no map beat after the summary that a segment was started against");
+    end
+    start = align_west_edge > align_summary_edge ? align_west_edge : align_summary_edge;
+    if (align_east_edge != start + PIPELINE_EDGES) begin
+      fail($sformatf("map beat taken at the east port at %s, expected at %s", relative(align_east_edge),
+                     relative(start + PIPELINE_EDGES)));
+    end
+    align_segment = -1;
   endfunction
 
   // Ingress driver
@@ -326,8 +421,14 @@
         ig_pause = ig_segment.pause;
       end
       ig_lfsr = xorshift32(ig_lfsr);
+      if (ig_busy && ig_segments_done == align_segment && !align_offered && align_due()) begin
+        align_offered = 1'b1;
+        align_offer_edge = cycle + 1;
+      end
       if (!ig_busy) begin
         ig_valid = 1'b0;
+      end else if (ig_segments_done == align_segment && !align_offered) begin
+        ig_valid = 1'b0;
       end else if (ig_pause > 0) begin
         ig_pause--;
         ig_valid = 1'b0;
@@ -346,7 +447,13 @@
     desc = descs[ig_segment.desc];
     ig_tag = {ig_segment.tag_tile, ig_segment.symbol, beat};
     ig_data = beat_data(desc, ig_segment.symbol, beat);
-    ig_final = ig_segment.symbol == desc.tile_reg[15:8] && ig_segment.tag_tile == desc.tile_reg[7:0];
+    // The bench's own tiles share one descriptor. A completed one is a single
+    // segment of 256 final-pass beats, a failed one a single beat.
+    if (scripted) begin
+      ig_final = ig_segment.symbol == desc.tile_reg[15:8] && ig_segment.tag_tile == desc.tile_reg[7:0];
+    end else begin
+      ig_final = ig_segment.count == 256;
+    end
     ig_valid = 1'b1;
   endtask
 
@@ -649,16 +756,35 @@
   endtask
 
   // Figures
-  task automatic print_figures();
+  function automatic void start_figures();
+    figures_on = 1'b1;
+    rate_started = 1'b0;
+    rate_beats = 0;
+    latency_max = 0;
+    latency_count = 0;
+    map_end = 0;
+    tail_max = 0;
+    west_edges.delete();
+  endfunction
+
+  // A phase whose source idles checks latency and tail but not the rate,
+  // and prints them as a plain line, so that the FIGURE lines stay those of
+  // the run workload.
+  task automatic print_figures(input bit latency_only);
     real rate;
     longint window;
-    window = rate_last - rate_first + 1;
-    rate = 4.0 * real'(rate_beats) / real'(window);
-    $display("FIGURE update_rate %0.3f", rate);
-    $display("FIGURE latency_cycles %0d", latency_max);
-    $display("FIGURE tail_cycles %0d", tail_max);
-    if (rate_beats != window) begin
-      fail($sformatf("%0d beats taken over %0d cycles", rate_beats, window));
+    if (latency_only) begin
+      $display("%s phase %0d: latency %0d cycles, summary %0d cycles after the last map beat",
+               test_name, phase, latency_max, tail_max);
+    end else begin
+      window = rate_last - rate_first + 1;
+      rate = 4.0 * real'(rate_beats) / real'(window);
+      $display("FIGURE update_rate %0.3f", rate);
+      $display("FIGURE latency_cycles %0d", latency_max);
+      $display("FIGURE tail_cycles %0d", tail_max);
+      if (rate_beats != window) begin
+        fail($sformatf("%0d beats taken over %0d cycles", rate_beats, window));
+      end
     end
     if (west_edges.size() != 0 || latency_count == 0) begin
       fail("final-pass beats and map beats do not pair up");
@@ -942,10 +1068,11 @@
   endtask
 
   // Revision B runs
-  // The run revb makes its own tiles with zero data and checks their order,
-  // beat kinds and summaries, not the map or list contents. A completed tile
-  // has one symbol. A failed tile has two and fails on the first beat of the
-  // tile after it, so it costs one ingress beat and one summary.
+  // The runs revb, revbwrap and outputheld make their own tiles with zero
+  // data and check their order, beat kinds and summaries, not the map or
+  // list contents. A completed tile has one symbol. A failed tile has two
+  // and fails on the first beat of the tile after it, so it costs one
+  // ingress beat and one summary.
   localparam int CALIBRATION_OFFSETS = 64;
   localparam int LIST_BEATS = 8;
   localparam int FIELD_HALF = 32'h8000;
@@ -1000,6 +1127,8 @@
 
   function automatic void check_tile_beat();
     planned_t due;
+    watch_alignment();
+    east_timing();
     tile_beats++;
     if (plan.size() == 0) begin
       fail($sformatf("egress beat of kind %0d with no tile due", eg_kind));
@@ -1281,13 +1410,41 @@
     $display("%s %s at cycle %0d", test_name, label, cycle);
   endtask
 
-  task automatic revision_b();
-    int same;
-    int again;
-    int read_boundary;
-    int write_boundary;
-    logic [31:0] unused;
+  // Output rule
+  // Tiles A and B are completed tiles and eg_ready stays high. The source
+  // idles after A, and B's first beat is offered offset edges from X, the
+  // edge that takes A's summary. Every final-pass beat of both tiles is
+  // under the latency limit, and B's first map beat must be taken 15 edges
+  // after the later of its own take and X.
+  task automatic output_rule_phase(input int offset);
+    planned_t first;
+    planned_t second;
+    wait_tiles();
+    eg_mode = EG_READY;
+    phase++;
+    first = plan_tile(1'b0);
+    second = plan_tile(1'b0);
+    reg_put(REG_TILE, tile_word(first));
+    reg_put(REG_TILE, tile_word(second));
+    $display("%s phase %0d at cycle %0d: B's first beat at X%s%0d", test_name, phase, cycle,
+             offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+    start_figures();
+    send_tile(first);
+    align_segment = ig_segments_pushed;
+    align_beat = tile_beats + 256 + LIST_BEATS;
+    align_offset = offset;
+    align_offered = 1'b0;
+    align_offer_edge = 0;
+    align_west_edge = 0;
+    align_summary_edge = 0;
+    align_east_edge = 0;
+    send_tile(second);
+    wait_tiles();
+    print_figures(1'b1);
+    check_alignment();
+  endtask
 
+  task automatic zero_tiles();
     descs[0].tile_reg = 32'd0;
     descs[0].seed = 32'd1;
     descs[0].sig_mask = '0;
@@ -1300,6 +1457,16 @@
     descs[0].amp_q = 16'd0;
     descs[0].pattern_a = 32'd0;
     descs[0].pattern_b = 32'd0;
+  endtask
+
+  task automatic revision_b();
+    int same;
+    int again;
+    int read_boundary;
+    int write_boundary;
+    logic [31:0] unused;
+
+    zero_tiles();
 
     // ID after each reset
     expect_register(REG_ID, IDENTIFIER, "ID after power-up");
@@ -1320,9 +1487,16 @@
       fail($sformatf("ERRORS writes are performed %0d cycles after reads", write_boundary - read_boundary));
     end
 
-    // The short run ends here. Every check below needs a COUNT field to wrap,
-    // which takes 21 million cycles, too long for the netlist and mutant runs.
+    // The short run ends with the output rule. Every check below needs a
+    // COUNT field to wrap, which takes 21 million cycles, too long for the
+    // netlist and mutant runs.
     if (test_name == "revb") begin
+      output_rule_phase(0);
+      output_rule_phase(1);
+      output_rule_phase(2);
+      output_rule_phase(-2);
+      expect_count("COUNT after the output rule");
+      expect_errors("ERRORS after the output rule");
       return;
     end
 
@@ -1510,17 +1684,10 @@
           core_reset_pulse(RESET_CYCLES, sb_index);
         end
         OP_FIGURES_START: begin
-          figures_on = 1'b1;
-          rate_started = 1'b0;
-          rate_beats = 0;
-          latency_max = 0;
-          latency_count = 0;
-          map_end = 0;
-          tail_max = 0;
-          west_edges.delete();
+          start_figures();
         end
         OP_FIGURES: begin
-          print_figures();
+          print_figures(1'b0);
         end
         default: begin
           fail($sformatf("unknown script operation %h at word %0d", code, pc - 1));
@@ -1532,7 +1699,7 @@
   // Main sequence
   initial begin
     test_name = test_from_plusargs();
-    scripted = test_name != "revb" && test_name != "revbwrap";
+    scripted = test_name != "revb" && test_name != "revbwrap" && test_name != "outputheld";
     if (scripted) begin
       $readmemh({"tests/cases/", test_name, ".hex"}, script);
       $readmemh({"tests/cases/", test_name, "_egress.hex"}, expected);
@@ -1561,6 +1728,11 @@
 
     if (scripted) begin
       run_script();
+    end else if (test_name == "outputheld") begin
+      // A listed miss, run by make eco-outputheld and in no run list of sign-off
+      zero_tiles();
+      output_rule_phase(-3);
+      output_rule_phase(-4);
     end else begin
       revision_b();
     end
