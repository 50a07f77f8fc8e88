diff -ruN a/rtl/common/dwe_sram_256x128.sv b/rtl/common/dwe_sram_256x128.sv
--- a/rtl/common/dwe_sram_256x128.sv
+++ /dev/null
@@ -1,20 +0,0 @@
-// Single-port 256-word SRAM, one access a cycle, read data in the next cycle
-module dwe_sram_256x128 (
-  input  logic              clk,
-  input  logic              enable,
-  input  logic              write,
-  input  logic [7:0]        addr,
-  input  logic [127:0] wdata,
-  output logic [127:0] rdata
-);
-
-  fakeram_256x128 u_macro (
-    .clk    (clk),
-    .ce_in  (enable),
-    .we_in  (write),
-    .addr_in(addr),
-    .wd_in  (wdata),
-    .rd_out (rdata)
-  );
-
-endmodule
diff -ruN a/rtl/common/dwe_sram_256x256.sv b/rtl/common/dwe_sram_256x256.sv
--- /dev/null
+++ b/rtl/common/dwe_sram_256x256.sv
@@ -0,0 +1,21 @@
+// Single-port 256-word SRAM of 256 bits, one access a cycle, read data in the
+// next cycle
+module dwe_sram_256x256 (
+  input  logic         clk,
+  input  logic         enable,
+  input  logic         write,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
+  fakeram7_256x256 u_macro (
+    .clk    (clk),
+    .ce_in  (enable),
+    .we_in  (write),
+    .addr_in(addr),
+    .wd_in  (wdata),
+    .rd_out (rdata)
+  );
+
+endmodule
diff -ruN a/rtl/lane/dwe_lane_records.sv b/rtl/lane/dwe_lane_records.sv
--- a/rtl/lane/dwe_lane_records.sv
+++ b/rtl/lane/dwe_lane_records.sv
@@ -1,4 +1,5 @@
-// Record banks: two banks of STATES/4 macros and one bank tag per address.
+// Record banks: two banks of STATES/8 macros of 256 words by 256 bits (one
+// macro a bank at eight states), and one bank tag per address.
 // A read goes to the tagged bank, and the write of the same cycle goes to the
 // other bank (bank 0 when nothing is read) and moves the tag there, so no
 // macro is ever asked for two accesses. The read data is registered right at
@@ -19,7 +20,12 @@
 );
 
   localparam int WIDTH = 32 * STATES;
-  localparam int MACROS = STATES / 4;
+  localparam int MACROS = STATES / 8;
+
+  // A bank's macros must hold the whole record
+  if (MACROS == 0 || WIDTH != 256 * MACROS) begin : g_width_check
+    $error("dwe_lane_records: 256x256 record banks need STATES a multiple of 8, not %0d", STATES);
+  end
 
   // Bank tags, clock gated in groups of 16
   logic [255:0] tag;
@@ -75,13 +81,13 @@
     assign bank_addr[b] = bank_read[b] ? read_addr : write_addr;
 
     for (genvar m = 0; m < MACROS; m++) begin : g_macro
-      dwe_sram_256x128 u_sram (
+      dwe_sram_256x256 u_sram (
         .clk   (clk),
         .enable(bank_enable[b]),
         .write (bank_write[b]),
         .addr  (bank_addr[b]),
-        .wdata (write_data[4*m +: 4]),
-        .rdata (bank_rdata[b][128*m +: 128])
+        .wdata (write_data[8*m +: 8]),
+        .rdata (bank_rdata[b][256*m +: 256])
       );
     end
 
