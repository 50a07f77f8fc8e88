--- a/rtl/top/dwe_regfile.sv
+++ b/rtl/top/dwe_regfile.sv
@@ -41,7 +41,7 @@
   localparam logic [5:0] ADDR_AID_LO = 6'h09;
   localparam logic [5:0] ADDR_AID_HI = 6'h0A;
 
-  localparam logic [31:0] IDENTIFIER = 32'h44574531;
+  localparam logic [31:0] IDENTIFIER = 32'h44574532;
 
   logic        request_synced;
   logic        request_seen;
@@ -59,6 +59,8 @@
 
   logic [25:0] tile_register;
   logic [1:0]  errors;
+  logic        wrapped;
+  logic        count_wrap;
   logic [15:0] completed_count;
   logic [15:0] failed_count;
   logic [7:0]  aid_addr;
@@ -124,7 +126,7 @@
         ADDR_ID:       read_value = IDENTIFIER;
         ADDR_STATUS:   read_value = {8'd0, status};
         ADDR_TILE:     read_value = {3'd0, tile_register[25:21], 3'd0, tile_register[20:0]};
-        ADDR_ERRORS:   read_value = {30'd0, errors};
+        ADDR_ERRORS:   read_value = {29'd0, wrapped, errors};
         ADDR_COUNT:    read_value = {failed_count, completed_count};
         ADDR_AID_ADDR: read_value = {24'd0, aid_addr};
         ADDR_AID_LO:   read_value = table_word[31:0];
@@ -190,6 +192,19 @@
     end
   end
 
+  // A COUNT field wraps in the cycle where it is counted at 0xFFFF
+  assign count_wrap = summary_done & (summary_failed ? &failed_count : &completed_count);
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      wrapped <= 1'b0;
+    end else if (register_write && access_addr == ADDR_ERRORS) begin
+      wrapped <= (wrapped & ~access_wdata[2]) | count_wrap;
+    end else begin
+      wrapped <= wrapped | count_wrap;
+    end
+  end
+
   // tile counters
   always_ff @(posedge clk) begin
     if (core_reset) begin
--- a/rtl/top/dwe_sequencer.sv
+++ b/rtl/top/dwe_sequencer.sv
@@ -23,6 +23,7 @@
 
   input  logic        sts_done,
   input  logic        sts_failed,
+  input  logic        summary_take,
   output logic        summary_done,
   output logic        summary_failed,
 
@@ -110,12 +111,17 @@
     end
   end
 
+  // The output rule's hold ends at the edge that takes the pending summary
+  // at the east port (summary_take, decoded at the top's port pins), so a
+  // held first final-pass beat or close marker leaves the ingress at the
+  // next edge. The registered sts_done comes three edges later and only
+  // counts the summary.
   always_ff @(posedge clk) begin
     if (core_reset) begin
       output_pending <= 1'b0;
     end else if (output_start) begin
       output_pending <= 1'b1;
-    end else if (summary_done) begin
+    end else if (summary_take) begin
       output_pending <= 1'b0;
     end
   end
--- a/rtl/top/dwe_top.sv
+++ b/rtl/top/dwe_top.sv
@@ -63,6 +63,7 @@
   logic        write_to_run;
   logic        write_to_next;
   logic        output_pending;
+  logic        summary_take;
 
   // aiding table
   logic        table_request;
@@ -208,6 +209,7 @@
     .dropping        (dropping),
     .sts_done        (sts_done),
     .sts_failed      (sts_failed),
+    .summary_take    (summary_take),
     .summary_done    (summary_done),
     .summary_failed  (summary_failed),
     .run_valid       (run_valid),
@@ -437,6 +439,10 @@
     .res_q      (res_q)
   );
 
+  // A summary beat is taken at the east port at this edge: the output rule's
+  // hold ends here (dwe_sequencer)
+  assign summary_take = eg_valid & eg_last & eg_ready;
+
   dwe_peak u_peak (
     .clk             (clk),
     .rst_n           (partition_rst_n[4]),
