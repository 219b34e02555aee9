diff -ruN a/rtl/partition/trk_channel.sv b/rtl/partition/trk_channel.sv
--- a/rtl/partition/trk_channel.sv
+++ b/rtl/partition/trk_channel.sv
@@ -90,6 +90,7 @@
   logic [31:0]       dump_code_phase;
   logic [13:0]       dump_chip_index;
   logic [7:0]        dump_secondary_index;
+  logic [4:0]        dump_wrap;
 
   // register the SRAM word
   always_ff @(posedge clk_core or negedge rst_n) begin
@@ -144,7 +145,8 @@
     .dump_carrier_phase   (dump_carrier_phase),
     .dump_code_phase      (dump_code_phase),
     .dump_chip_index      (dump_chip_index),
-    .dump_secondary_index (dump_secondary_index)
+    .dump_secondary_index (dump_secondary_index),
+    .dump_wrap            (|dump_wrap)
   );
 
   // share the SRAM port, host first
@@ -294,7 +296,8 @@
       .wipe_i     (wipe_i),
       .wipe_q     (wipe_q),
       .dump_i     (dump_integrator[2*t]),
-      .dump_q     (dump_integrator[2*t+1])
+      .dump_q     (dump_integrator[2*t+1]),
+      .dump_wrap  (dump_wrap[t])
     );
   end
 
diff -ruN a/rtl/partition/trk_channel_regs.sv b/rtl/partition/trk_channel_regs.sv
--- a/rtl/partition/trk_channel_regs.sv
+++ b/rtl/partition/trk_channel_regs.sv
@@ -48,7 +48,8 @@
   input  logic [31:0]      dump_carrier_phase,
   input  logic [31:0]      dump_code_phase,
   input  logic [13:0]      dump_chip_index,
-  input  logic [7:0]       dump_secondary_index
+  input  logic [7:0]       dump_secondary_index,
+  input  logic             dump_wrap
 );
 
   localparam logic [5:0] CONTROL       = 6'h00;
@@ -82,6 +83,7 @@
   localparam logic [5:0] CARRIER_PHASE = 6'h2B;
   localparam logic [5:0] CODE_PHASE    = 6'h2C;
   localparam logic [5:0] CODE_CHIP     = 6'h2D;
+  localparam logic [5:0] DUMP_STATUS   = 6'h2E;
 
   logic        write;
   logic [7:0]  code_addr;
@@ -316,6 +318,7 @@
       CARRIER_PHASE: read_data = dump_carrier_phase;
       CODE_PHASE:    read_data = dump_code_phase;
       CODE_CHIP:     read_data = {dump_epoch, dump_secondary_index, 2'b00, dump_chip_index};
+      DUMP_STATUS:   read_data = {dump_epoch, 23'd0, dump_wrap};
       default:       read_data = 32'd0;
     endcase
   end
diff -ruN a/rtl/partition/trk_correlator.sv b/rtl/partition/trk_correlator.sv
--- a/rtl/partition/trk_correlator.sv
+++ b/rtl/partition/trk_correlator.sv
@@ -10,7 +10,8 @@
   input  logic signed [7:0] wipe_i,
   input  logic signed [7:0] wipe_q,
   output logic [23:0]       dump_i,
-  output logic [23:0]       dump_q
+  output logic [23:0]       dump_q,
+  output logic              dump_wrap
 );
 
   logic [23:0] integrator_i;
@@ -20,6 +21,8 @@
   logic        negate;
   logic [23:0] sum_i;
   logic [23:0] sum_q;
+  logic        wrap;
+  logic        wrapped;
 
   // negate as inversion plus a carry in
   assign negate = accumulate && code;
@@ -29,6 +32,11 @@
   assign sum_i = integrator_i + {{16{term_i[7]}}, term_i} + 24'(negate);
   assign sum_q = integrator_q + {{16{term_q[7]}}, term_q} + 24'(negate);
 
+  // An addition wraps when the integrator and the term share a sign that the
+  // sum does not have.
+  assign wrap = ((integrator_i[23] == term_i[7]) && (sum_i[23] != integrator_i[23]))
+             || ((integrator_q[23] == term_q[7]) && (sum_q[23] != integrator_q[23]));
+
   // integrate, restarting at the dump
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -43,14 +51,27 @@
     end
   end
 
+  // hold a wrap until the integrators restart
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wrapped <= 1'b0;
+    end else if (restart) begin
+      wrapped <= 1'b0;
+    end else begin
+      wrapped <= wrapped || wrap;
+    end
+  end
+
   // The dump takes the sum that includes the last slot of the epoch.
   always_ff @(posedge dump_clk or negedge rst_n) begin
     if (!rst_n) begin
-      dump_i <= 24'd0;
-      dump_q <= 24'd0;
+      dump_i    <= 24'd0;
+      dump_q    <= 24'd0;
+      dump_wrap <= 1'b0;
     end else begin
-      dump_i <= sum_i;
-      dump_q <= sum_q;
+      dump_i    <= sum_i;
+      dump_q    <= sum_q;
+      dump_wrap <= wrapped || wrap;
     end
   end
 
diff -ruN a/rtl/top/trk_top_regs.sv b/rtl/top/trk_top_regs.sv
--- a/rtl/top/trk_top_regs.sv
+++ b/rtl/top/trk_top_regs.sv
@@ -27,7 +27,7 @@
   output logic [15:0][15:0] weight
 );
 
-  localparam logic [31:0] CHIP_ID = 32'h54524B01;
+  localparam logic [31:0] CHIP_ID = 32'h54524B02;
 
   logic        hit_id;
   logic        hit_control;
