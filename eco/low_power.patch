--- a/rtl/bpu_btb_group.sv
+++ b/rtl/bpu_btb_group.sv
@@ -57,15 +57,18 @@
   for (genvar w = 0; w < 4; w++) begin : g_way
     logic [63:0] read_data;
 
-    regfile_128x64 macro (
-      .clk   (clk),
-      .ren   (read_enable),
-      .raddr (read_row),
-      .rdata (read_data),
-      .wen   (write_enable_q[w]),
-      .waddr (write_row_q),
-      .wdata (write_entry_q),
-      .wmask ({64{1'b1}})
+    regfile_128x64 #(
+      .GATE_WRITE (1'b1)
+    ) macro (
+      .clk     (clk),
+      .scan_en (scan_en),
+      .ren     (read_enable),
+      .raddr   (read_row),
+      .rdata   (read_data),
+      .wen     (write_enable_q[w]),
+      .waddr   (write_row_q),
+      .wdata   (write_entry_q),
+      .wmask   ({64{1'b1}})
     );
 
     assign way_entry[w] = read_data;
--- a/rtl/bpu_dir_base.sv
+++ b/rtl/bpu_dir_base.sv
@@ -61,15 +61,18 @@
 
   logic [63:0] row_data;
 
-  regfile_128x64 macro (
-    .clk   (clk),
-    .ren   (read_enable),
-    .raddr (read_row),
-    .rdata (row_data),
-    .wen   (write_enable_q),
-    .waddr (write_row_q),
-    .wdata (write_word),
-    .wmask (write_mask)
+  regfile_128x64 #(
+    .GATE_WRITE (1'b1)
+  ) macro (
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ren     (read_enable),
+    .raddr   (read_row),
+    .rdata   (row_data),
+    .wen     (write_enable_q),
+    .waddr   (write_row_q),
+    .wdata   (write_word),
+    .wmask   (write_mask)
   );
 
   assign counter = row_data[8*read_entry+:3];
--- a/rtl/bpu_dir_tagged.sv
+++ b/rtl/bpu_dir_tagged.sv
@@ -84,26 +84,32 @@
   logic [63:0] low_data;
   logic [63:0] high_data;
 
-  regfile_128x64 low_macro (
-    .clk   (clk),
-    .ren   (read_enable),
-    .raddr (read_row),
-    .rdata (low_data),
-    .wen   (write_low_q),
-    .waddr (write_row_q),
-    .wdata (write_word),
-    .wmask (write_mask)
+  regfile_128x64 #(
+    .GATE_WRITE (1'b1)
+  ) low_macro (
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ren     (read_enable),
+    .raddr   (read_row),
+    .rdata   (low_data),
+    .wen     (write_low_q),
+    .waddr   (write_row_q),
+    .wdata   (write_word),
+    .wmask   (write_mask)
   );
 
-  regfile_128x64 high_macro (
-    .clk   (clk),
-    .ren   (read_enable),
-    .raddr (read_row),
-    .rdata (high_data),
-    .wen   (write_high_q),
-    .waddr (write_row_q),
-    .wdata (write_word),
-    .wmask (write_mask)
+  regfile_128x64 #(
+    .GATE_WRITE (1'b1)
+  ) high_macro (
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ren     (read_enable),
+    .raddr   (read_row),
+    .rdata   (high_data),
+    .wen     (write_high_q),
+    .waddr   (write_row_q),
+    .wdata   (write_word),
+    .wmask   (write_mask)
   );
 
   // entry select and tag compare
--- a/rtl/bpu_side.sv
+++ b/rtl/bpu_side.sv
@@ -52,15 +52,19 @@
   assign read_row = side_row(read_address);
 
   for (genvar m = 0; m < 2; m++) begin : g_macro
-    regfile_64x64 macro (
-      .clk   (clk),
-      .ren   (read),
-      .raddr (read_row),
-      .rdata (read_entry[64*m+:64]),
-      .wen   (write_enable_q),
-      .waddr (write_row_q),
-      .wdata (write_entry_q[64*m+:64]),
-      .wmask ({64{1'b1}})
+    regfile_64x64 #(
+      .GATE_READ  (1'b1),
+      .GATE_WRITE (1'b1)
+    ) macro (
+      .clk     (clk),
+      .scan_en (scan_en),
+      .ren     (read),
+      .raddr   (read_row),
+      .rdata   (read_entry[64*m+:64]),
+      .wen     (write_enable_q),
+      .waddr   (write_row_q),
+      .wdata   (write_entry_q[64*m+:64]),
+      .wmask   ({64{1'b1}})
     );
   end
 
--- a/rtl/regfile_128x64.sv
+++ b/rtl/regfile_128x64.sv
@@ -1,5 +1,9 @@
-module regfile_128x64 (
+module regfile_128x64 #(
+  parameter bit GATE_READ  = 1'b0,
+  parameter bit GATE_WRITE = 1'b0
+) (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic [6:0]  raddr,
   output logic [63:0] rdata,
@@ -9,12 +13,39 @@
   input  logic [63:0] wmask
 );
 
+  // Each gated clock pin is enabled by the net on the macro's own enable pin, so that it pulses exactly
+  // at the edges at which the macro reads or writes.
+  logic read_clk;
+  logic write_clk;
+
+  if (GATE_READ) begin : g_read_gate
+    bpu_clock_gate read_gate (
+      .clk         (clk),
+      .enable      (ren),
+      .test_enable (scan_en),
+      .gated_clk   (read_clk)
+    );
+  end else begin : g_read_clock
+    assign read_clk = clk;
+  end
+
+  if (GATE_WRITE) begin : g_write_gate
+    bpu_clock_gate write_gate (
+      .clk         (clk),
+      .enable      (wen),
+      .test_enable (scan_en),
+      .gated_clk   (write_clk)
+    );
+  end else begin : g_write_clock
+    assign write_clk = clk;
+  end
+
   fakeregfile_128x64 macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
--- a/rtl/regfile_64x64.sv
+++ b/rtl/regfile_64x64.sv
@@ -1,5 +1,9 @@
-module regfile_64x64 (
+module regfile_64x64 #(
+  parameter bit GATE_READ  = 1'b0,
+  parameter bit GATE_WRITE = 1'b0
+) (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic [5:0]  raddr,
   output logic [63:0] rdata,
@@ -9,12 +13,39 @@
   input  logic [63:0] wmask
 );
 
+  // Each gated clock pin is enabled by the net on the macro's own enable pin, so that it pulses exactly
+  // at the edges at which the macro reads or writes.
+  logic read_clk;
+  logic write_clk;
+
+  if (GATE_READ) begin : g_read_gate
+    bpu_clock_gate read_gate (
+      .clk         (clk),
+      .enable      (ren),
+      .test_enable (scan_en),
+      .gated_clk   (read_clk)
+    );
+  end else begin : g_read_clock
+    assign read_clk = clk;
+  end
+
+  if (GATE_WRITE) begin : g_write_gate
+    bpu_clock_gate write_gate (
+      .clk         (clk),
+      .enable      (wen),
+      .test_enable (scan_en),
+      .gated_clk   (write_clk)
+    );
+  end else begin : g_write_clock
+    assign write_clk = clk;
+  end
+
   fakeregfile_64x64 macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
