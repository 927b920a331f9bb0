--- a/rtl/txr_merger.sv
+++ b/rtl/txr_merger.sv
@@ -32,7 +32,10 @@
   input  logic                            refetch0_credit,
   output logic                            refetch1_valid,
   output logic [REFETCH_BITS-1:0]         refetch1_data,
-  input  logic                            refetch1_credit
+  input  logic                            refetch1_credit,
+
+  // Surplus credit flag
+  output logic                            credit_error
 );
 
   localparam int CHANNELS     = 2;
@@ -135,8 +138,10 @@
   // Channels
   // ==========================================================================
   logic [CHANNELS-1:0]                   credit_pin;
+  logic [CHANNELS-1:0]                   credit_surplus;
   logic [CHANNELS-1:0]                   refetch_valid;
   logic [CHANNELS-1:0][REFETCH_BITS-1:0] refetch_data;
+  logic                                  credit_error_q;
 
   assign credit_pin = {refetch1_credit, refetch0_credit};
 
@@ -149,6 +154,7 @@
     logic [OUT_BITS-1:0]     pop_head;
     logic [SLICE_BITS-1:0]   pop_slice;
     logic                    credit_port_q;
+    logic                    credit_counted;
     logic [COUNTER_BITS-1:0] credit_q;
     logic [COUNTER_BITS-1:0] credit_next;
     logic                    credit_nonzero_q;
@@ -173,7 +179,14 @@
     assign pop[c*ROW +: ROW] = grant & {ROW{credit_nonzero_q}};
     assign pop_slice         = SLICE_BITS'(c * ROW) | SLICE_BITS'(granted);
     assign pop_head          = head[pop_slice];
-    assign credit_next       = credit_q - COUNTER_BITS'(pop_any) + COUNTER_BITS'(credit_port_q);
+
+    // A credit that finds the counter full is dropped, even in the cycle of
+    // a pop, and flagged. A surplus credit cannot be told from a due one
+    // while refetches are outstanding, so it shows only when the channel
+    // next goes idle.
+    assign credit_surplus[c] = credit_port_q & (credit_q == COUNTER_BITS'(CHANNEL_CREDITS));
+    assign credit_counted    = credit_port_q & ~credit_surplus[c];
+    assign credit_next       = credit_q - COUNTER_BITS'(pop_any) + COUNTER_BITS'(credit_counted);
 
     // The valid register looks one cycle ahead, so that no refetch is valid
     // in the first cycle of a core reset either
@@ -210,4 +223,17 @@
   assign refetch1_valid = refetch_valid[1];
   assign refetch1_data  = refetch_data[1];
 
+  // ==========================================================================
+  // Credit error
+  // ==========================================================================
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      credit_error_q <= 1'b0;
+    end else begin
+      credit_error_q <= |credit_surplus;
+    end
+  end
+
+  assign credit_error = credit_error_q;
+
 endmodule
--- a/rtl/txr_counters.sv
+++ b/rtl/txr_counters.sv
@@ -16,17 +16,18 @@
   input  logic              refetch1_valid,
   input  logic              refetch1_retranslate,
   input  logic [SLICES-1:0] overflow,
+  input  logic              credit_error,
 
   // Commands, already in the core domain
   input  logic              clear,
-  input  logic [1:0]        status_clear,
+  input  logic [2:0]        status_clear,
 
   // Values
   output logic [31:0]       miss_count,
   output logic [31:0]       refetch_count,
   output logic [31:0]       retranslate_count,
   output logic [31:0]       unmapped_count,
-  output logic [1:0]        status
+  output logic [2:0]        status
 );
 
   logic       counter_clear;
@@ -34,6 +35,7 @@
   logic [1:0] retranslates;
   logic       overflow_q;
   logic       unmapped_q;
+  logic       credit_error_q;
 
   assign counter_clear = reset | clear;
   assign refetches     = 2'(refetch0_valid) + 2'(refetch1_valid);
@@ -76,14 +78,16 @@
   // An event in the cycle of its clear leaves the flag set.
   always_ff @(posedge clk) begin
     if (reset) begin
-      overflow_q <= 1'b0;
-      unmapped_q <= 1'b0;
+      overflow_q     <= 1'b0;
+      unmapped_q     <= 1'b0;
+      credit_error_q <= 1'b0;
     end else begin
-      overflow_q <= (|overflow) | (overflow_q & ~status_clear[0]);
-      unmapped_q <= miss_dropped | (unmapped_q & ~status_clear[1]);
+      overflow_q     <= (|overflow) | (overflow_q & ~status_clear[0]);
+      unmapped_q     <= miss_dropped | (unmapped_q & ~status_clear[1]);
+      credit_error_q <= credit_error | (credit_error_q & ~status_clear[2]);
     end
   end
 
-  assign status = {unmapped_q, overflow_q};
+  assign status = {credit_error_q, unmapped_q, overflow_q};
 
 endmodule
--- a/rtl/txr_csr.sv
+++ b/rtl/txr_csr.sv
@@ -30,13 +30,13 @@
   input  logic [31:0]                         refetch_count,
   input  logic [31:0]                         retranslate_count,
   input  logic [31:0]                         unmapped_count,
-  input  logic [1:0]                          status,
+  input  logic [2:0]                          status,
   input  logic [SLICES-1:0][INSPECT_BITS-1:0] inspect_state,
   output logic [QUEUE_BITS-1:0]               inspect_queue,
 
   // Commands, each held for one csr_clk period
   output logic                                clear_request,
-  output logic [1:0]                          status_clear,
+  output logic [2:0]                          status_clear,
   output logic                                release_request,
   output logic [GLOBAL_QUEUE_BITS-1:0]        release_queue
 );
@@ -59,7 +59,7 @@
   logic [GLOBAL_QUEUE_BITS-1:0] inspect_queue_q;
   logic [SLICE_BITS-1:0]        inspect_slice_q;
   logic                         clear_request_q;
-  logic [1:0]                   status_clear_q;
+  logic [2:0]                   status_clear_q;
   logic                         release_request_q;
   logic [GLOBAL_QUEUE_BITS-1:0] release_queue_q;
 
@@ -207,7 +207,7 @@
         release_queue_q <= write_data_q[GLOBAL_QUEUE_BITS-1:0];
       end
       clear_request_q   <= write_control & write_data_q[0];
-      status_clear_q    <= {2{write_status}} & write_data_q[1:0];
+      status_clear_q    <= {3{write_status}} & write_data_q[2:0];
       release_request_q <= write_release;
     end
   end
--- a/rtl/txr_pkg.sv
+++ b/rtl/txr_pkg.sv
@@ -52,7 +52,7 @@
   // ==========================================================================
   // Registers
   // ==========================================================================
-  localparam logic [31:0] ID_VALUE = 32'h5458_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5202;
 
   localparam logic [11:0] ADDR_ID          = 12'h000;
   localparam logic [11:0] ADDR_CONTROL     = 12'h004;
--- a/rtl/txr_top.sv
+++ b/rtl/txr_top.sv
@@ -278,6 +278,8 @@
   // ==========================================================================
   // Merger
   // ==========================================================================
+  logic credit_error;
+
   txr_merger #(
     .CHANNEL_CREDITS (REFETCH_CREDITS)
   ) u_merger (
@@ -298,7 +300,8 @@
     .refetch0_credit    (refetch0_credit),
     .refetch1_valid     (refetch1_valid),
     .refetch1_data      (refetch1_data),
-    .refetch1_credit    (refetch1_credit)
+    .refetch1_credit    (refetch1_credit),
+    .credit_error       (credit_error)
   );
 
   // ==========================================================================
@@ -308,9 +311,9 @@
   logic [31:0] refetch_count;
   logic [31:0] retranslate_count;
   logic [31:0] unmapped_count;
-  logic [1:0]  status;
+  logic [2:0]  status;
   logic        clear_request;
-  logic [1:0]  status_clear;
+  logic [2:0]  status_clear;
 
   txr_counters u_counters (
     .clk                  (core_clk),
@@ -322,8 +325,9 @@
     .refetch1_valid       (refetch1_valid),
     .refetch1_retranslate (refetch1_data[0]),
     .overflow             (overflow_return),
+    .credit_error         (credit_error),
     .clear                (clear_request & command_window),
-    .status_clear         (status_clear & {2{command_window}}),
+    .status_clear         (status_clear & {3{command_window}}),
     .miss_count           (miss_count),
     .refetch_count        (refetch_count),
     .retranslate_count    (retranslate_count),
