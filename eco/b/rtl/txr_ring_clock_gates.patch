--- a/rtl/txr_pkg.sv
+++ b/rtl/txr_pkg.sv
@@ -52,7 +52,7 @@
   // ==========================================================================
   // Registers
   // ==========================================================================
-  localparam logic [31:0] ID_VALUE = 32'h5458_5202;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5203;
 
   localparam logic [11:0] ADDR_ID          = 12'h000;
   localparam logic [11:0] ADDR_CONTROL     = 12'h004;
--- a/rtl/txr_ring_memory.sv
+++ b/rtl/txr_ring_memory.sv
@@ -6,6 +6,7 @@
   import txr_pkg::*;
 (
   input  logic                                clk,
+  input  logic                                scan_en,
 
   // Write port
   input  logic [BANKS-1:0]                    write_enable,
@@ -19,12 +20,80 @@
   output logic [BANKS-1:0][2*TOKEN_BITS-1:0]  read_data
 );
 
+  // ==========================================================================
+  // Port clock gates
+  // ==========================================================================
+  // A macro draws power at every edge of its clock pins, enabled or not.
+  // Each port's clock therefore runs only in the cycles in which that port
+  // is enabled, and the macro holds its read data in between.
+  logic [BANKS-1:0] read_clk;
+  logic [BANKS-1:0] write_clk;
+
+  txr_clock_gate u_read_gate_0 (
+    .clk          (clk),
+    .enable       (read_enable[0]),
+    .test_enable  (scan_en),
+    .gated_clk    (read_clk[0])
+  );
+
+  txr_clock_gate u_read_gate_1 (
+    .clk          (clk),
+    .enable       (read_enable[1]),
+    .test_enable  (scan_en),
+    .gated_clk    (read_clk[1])
+  );
+
+  txr_clock_gate u_read_gate_2 (
+    .clk          (clk),
+    .enable       (read_enable[2]),
+    .test_enable  (scan_en),
+    .gated_clk    (read_clk[2])
+  );
+
+  txr_clock_gate u_read_gate_3 (
+    .clk          (clk),
+    .enable       (read_enable[3]),
+    .test_enable  (scan_en),
+    .gated_clk    (read_clk[3])
+  );
+
+  txr_clock_gate u_write_gate_0 (
+    .clk          (clk),
+    .enable       (write_enable[0]),
+    .test_enable  (scan_en),
+    .gated_clk    (write_clk[0])
+  );
+
+  txr_clock_gate u_write_gate_1 (
+    .clk          (clk),
+    .enable       (write_enable[1]),
+    .test_enable  (scan_en),
+    .gated_clk    (write_clk[1])
+  );
+
+  txr_clock_gate u_write_gate_2 (
+    .clk          (clk),
+    .enable       (write_enable[2]),
+    .test_enable  (scan_en),
+    .gated_clk    (write_clk[2])
+  );
+
+  txr_clock_gate u_write_gate_3 (
+    .clk          (clk),
+    .enable       (write_enable[3]),
+    .test_enable  (scan_en),
+    .gated_clk    (write_clk[3])
+  );
+
+  // ==========================================================================
+  // Banks
+  // ==========================================================================
   fakeregfile_128x64 u_bank_0 (
-    .rclk      (clk),
+    .rclk      (read_clk[0]),
     .ren_in    (read_enable[0]),
     .raddr_in  (read_address),
     .rdata_out (read_data[0]),
-    .wclk      (clk),
+    .wclk      (write_clk[0]),
     .wen_in    (write_enable[0]),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
@@ -32,11 +101,11 @@
   );
 
   fakeregfile_128x64 u_bank_1 (
-    .rclk      (clk),
+    .rclk      (read_clk[1]),
     .ren_in    (read_enable[1]),
     .raddr_in  (read_address),
     .rdata_out (read_data[1]),
-    .wclk      (clk),
+    .wclk      (write_clk[1]),
     .wen_in    (write_enable[1]),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
@@ -44,11 +113,11 @@
   );
 
   fakeregfile_128x64 u_bank_2 (
-    .rclk      (clk),
+    .rclk      (read_clk[2]),
     .ren_in    (read_enable[2]),
     .raddr_in  (read_address),
     .rdata_out (read_data[2]),
-    .wclk      (clk),
+    .wclk      (write_clk[2]),
     .wen_in    (write_enable[2]),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
@@ -56,11 +125,11 @@
   );
 
   fakeregfile_128x64 u_bank_3 (
-    .rclk      (clk),
+    .rclk      (read_clk[3]),
     .ren_in    (read_enable[3]),
     .raddr_in  (read_address),
     .rdata_out (read_data[3]),
-    .wclk      (clk),
+    .wclk      (write_clk[3]),
     .wen_in    (write_enable[3]),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
--- a/rtl/txr_slice.sv
+++ b/rtl/txr_slice.sv
@@ -214,6 +214,7 @@
 
   txr_ring_memory u_ring_memory (
     .clk            (clk),
+    .scan_en        (scan_en),
     .write_enable   (ring_write_enable),
     .write_address  (ring_write_address),
     .write_data     (ring_write_data),
