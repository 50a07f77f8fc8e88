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
