--- a/rtl/ctx_bank.sv
+++ b/rtl/ctx_bank.sv
@@ -5,6 +5,7 @@ module ctx_bank
   parameter int BANK = 0
 ) (
   input  logic              clk,
+  input  logic              scan_en,
   input  logic              rst,
 
   input  logic              rd_valid,
@@ -161,6 +162,7 @@ module ctx_bank
 
     ctx_sram_256x128 u_sram (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (sram_enable[macro]),
       .write      (sram_write[macro]),
       .address    (sram_address[macro]),
--- a/rtl/ctx_core.sv
+++ b/rtl/ctx_core.sv
@@ -6,6 +6,7 @@ module ctx_core
 ) (
   input  logic                            clk_core,
   input  logic                            clk_xbar,
+  input  logic                            scan_en,
   input  logic                            rst,
 
   // DESCRIPTORS FROM THE REGISTER DECODER
@@ -291,6 +292,7 @@ module ctx_core
   // PARKING QUEUE
   ctx_park_queue u_park (
     .clk          (clk_xbar),
+    .scan_en      (scan_en),
     .rst          (rst),
     .write_valid  (park_write_valid),
     .write_slot   (park_write_slot),
--- a/rtl/ctx_park_queue.sv
+++ b/rtl/ctx_park_queue.sv
@@ -3,6 +3,7 @@ module ctx_park_queue
   import ctx_pkg::*;
 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        rst,
 
   input  logic        write_valid,
@@ -90,6 +91,7 @@ module ctx_park_queue
   for (genvar macro = 0; macro < 2; macro++) begin : g_macro
     ctx_regfile_128x64 u_regfile (
       .clk           (clk),
+      .scan_en       (scan_en),
       .read_enable   (read_enable && read_address[7] == 1'(macro)),
       .read_address  (read_address[6:0]),
       .read_data     (macro_read_data[macro]),
--- a/rtl/ctx_regfile_128x64.sv
+++ b/rtl/ctx_regfile_128x64.sv
@@ -1,6 +1,7 @@
 // Wrapper around one 128x64 register file macro.
 module ctx_regfile_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -10,9 +11,28 @@ module ctx_regfile_128x64 (
   input  logic [63:0] write_mask
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Each port does nothing in a cycle with its enable low, so each port's
+  // clock is gated by that enable.
+  ctx_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .clk_gated (read_clk)
+  );
+
+  ctx_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .clk_gated (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (read_enable),
     .wen_in    (write_enable),
     .raddr_in  (read_address),
--- a/rtl/ctx_sram_256x128.sv
+++ b/rtl/ctx_sram_256x128.sv
@@ -1,6 +1,7 @@
 // Wrapper around one 256x128 single-port SRAM macro.
 module ctx_sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -8,8 +9,19 @@ module ctx_sram_256x128 (
   output logic [127:0] read_data
 );
 
+  logic clk_macro;
+
+  // The macro does nothing in a cycle with its enable low, so its clock is
+  // gated by that enable. Its clock pin is most of its internal power.
+  ctx_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .clk_gated (clk_macro)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (clk_macro),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/laxfield_ctx.sv
+++ b/rtl/laxfield_ctx.sv
@@ -274,6 +274,7 @@ module laxfield_ctx
   ) u_core (
     .clk_core           (clk_core_root),
     .clk_xbar           (clk_xbar),
+    .scan_en            (scan_en),
     .rst                (rst_core),
     .desc_valid         (desc_valid),
     .desc_data          (desc_data),
@@ -338,6 +339,7 @@ module laxfield_ctx
       .BANK (b)
     ) u_bank (
       .clk              (clk_bank[b]),
+      .scan_en          (scan_en),
       .rst              (rst_core),
       .rd_valid         (rd_valid[b]),
       .rd_macro         (rd_macro[b]),
