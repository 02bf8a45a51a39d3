--- a/rtl/delay_line_flops.sv
+++ b/rtl/delay_line_flops.sv
@@ -1,22 +1,71 @@
 // Delay line of flip-flops, LENGTH cycles from data_in to data_out.
 module delay_line_flops #(
   parameter int LENGTH = 1,
-  parameter int WIDTH = 32
+  parameter int WIDTH = 32,
+  parameter int BANKS = 1 // interleaved banks, each clocked in one cycle of BANKS
 ) (
   input  logic             clk,
+  input  logic             rst_n,
+  input  logic             scan_en,
   input  logic [WIDTH-1:0] data_in,
   output logic [WIDTH-1:0] data_out
 );
 
-  logic [WIDTH-1:0] taps [LENGTH];
+  if (BANKS == 1) begin : g_shift
 
-  always_ff @(posedge clk) begin
-    taps[0] <= data_in;
-    for (int i = 1; i < LENGTH; i++) begin
-      taps[i] <= taps[i-1];
+    logic [WIDTH-1:0] taps [LENGTH];
+
+    always_ff @(posedge clk) begin
+      taps[0] <= data_in;
+      for (int i = 1; i < LENGTH; i++) begin
+        taps[i] <= taps[i-1];
+      end
+    end
+
+    assign data_out = taps[LENGTH-1];
+
+  end else begin : g_banked
+
+    // Sample t goes to bank t mod BANKS, which shifts only then, so each bank holds every BANKS-th sample
+    // and the sample that left LENGTH cycles ago is the tail of the bank whose turn it is. LENGTH must be a
+    // multiple of BANKS.
+    localparam int DEPTH = LENGTH / BANKS;
+    localparam int PHASE_WIDTH = $clog2(BANKS);
+
+    logic [PHASE_WIDTH-1:0] phase;
+    logic [BANKS-1:0]       bank_clk;
+    logic [WIDTH-1:0]       tails [BANKS];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        phase <= '0;
+      end else begin
+        phase <= phase + 1'b1;
+      end
     end
-  end
 
-  assign data_out = taps[LENGTH-1];
+    for (genvar b = 0; b < BANKS; b++) begin : g_bank
+      logic [WIDTH-1:0] taps [DEPTH];
+
+      clock_gate u_clock_gate (
+        .clk(clk),
+        .enable(phase == PHASE_WIDTH'(b)),
+        .test_enable(scan_en),
+        .gated_clk(bank_clk[b])
+      );
+
+      always_ff @(posedge bank_clk[b]) begin
+        taps[0] <= data_in;
+        for (int i = 1; i < DEPTH; i++) begin
+          taps[i] <= taps[i-1];
+        end
+      end
+
+      assign tails[b] = taps[DEPTH-1];
+    end
+
+    assign data_out = tails[phase];
+
+  end
 
 endmodule
--- a/rtl/fft_forward.sv
+++ b/rtl/fft_forward.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                         clk,
   input  logic                         rst_n,
+  input  logic                         scan_en,
   input  logic                         in_valid,
   input  logic                         in_first,
   input  logic [TAG_WIDTH-1:0]         in_tag,
@@ -217,8 +218,10 @@
     .out_im      (stage3_im)
   );
 
-  delay_line_flops #(.LENGTH(32), .WIDTH(2 * W)) u_delay3 (
+  delay_line_flops #(.LENGTH(32), .WIDTH(2 * W), .BANKS(8)) u_delay3 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback3_re, feedback3_im}),
     .data_out ({delay3_re, delay3_im})
   );
@@ -248,8 +251,10 @@
     .out_im      (stage4_im)
   );
 
-  delay_line_flops #(.LENGTH(16), .WIDTH(2 * W)) u_delay4 (
+  delay_line_flops #(.LENGTH(16), .WIDTH(2 * W), .BANKS(8)) u_delay4 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback4_re, feedback4_im}),
     .data_out ({delay4_re, delay4_im})
   );
@@ -307,8 +312,10 @@
     .out_im      (stage5_im)
   );
 
-  delay_line_flops #(.LENGTH(8), .WIDTH(2 * W)) u_delay5 (
+  delay_line_flops #(.LENGTH(8), .WIDTH(2 * W), .BANKS(8)) u_delay5 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback5_re, feedback5_im}),
     .data_out ({delay5_re, delay5_im})
   );
@@ -340,6 +347,8 @@
 
   delay_line_flops #(.LENGTH(4), .WIDTH(2 * W)) u_delay6 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback6_re, feedback6_im}),
     .data_out ({delay6_re, delay6_im})
   );
@@ -399,6 +408,8 @@
 
   delay_line_flops #(.LENGTH(2), .WIDTH(2 * W)) u_delay7 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback7_re, feedback7_im}),
     .data_out ({delay7_re, delay7_im})
   );
@@ -430,6 +441,8 @@
 
   delay_line_flops #(.LENGTH(1), .WIDTH(2 * W)) u_delay8 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback8_re, feedback8_im}),
     .data_out ({delay8_re, delay8_im})
   );
--- a/rtl/fft_inverse.sv
+++ b/rtl/fft_inverse.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                         clk,
   input  logic                         rst_n,
+  input  logic                         scan_en,
   input  logic                         in_valid,
   input  logic                         in_first,
   input  logic [TAG_WIDTH-1:0]         in_tag,
@@ -95,6 +96,8 @@
 
   delay_line_flops #(.LENGTH(1), .WIDTH(2 * W)) u_delay1 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback1_re, feedback1_im}),
     .data_out ({delay1_re, delay1_im})
   );
@@ -126,6 +129,8 @@
 
   delay_line_flops #(.LENGTH(2), .WIDTH(2 * W)) u_delay2 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback2_re, feedback2_im}),
     .data_out ({delay2_re, delay2_im})
   );
@@ -187,6 +192,8 @@
 
   delay_line_flops #(.LENGTH(4), .WIDTH(2 * W)) u_delay3 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback3_re, feedback3_im}),
     .data_out ({delay3_re, delay3_im})
   );
@@ -216,8 +223,10 @@
     .out_im      (stage4_im)
   );
 
-  delay_line_flops #(.LENGTH(8), .WIDTH(2 * W)) u_delay4 (
+  delay_line_flops #(.LENGTH(8), .WIDTH(2 * W), .BANKS(8)) u_delay4 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback4_re, feedback4_im}),
     .data_out ({delay4_re, delay4_im})
   );
@@ -275,8 +284,10 @@
     .out_im      (stage5_im)
   );
 
-  delay_line_flops #(.LENGTH(16), .WIDTH(2 * W)) u_delay5 (
+  delay_line_flops #(.LENGTH(16), .WIDTH(2 * W), .BANKS(8)) u_delay5 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback5_re, feedback5_im}),
     .data_out ({delay5_re, delay5_im})
   );
@@ -306,8 +317,10 @@
     .out_im      (stage6_im)
   );
 
-  delay_line_flops #(.LENGTH(32), .WIDTH(2 * W)) u_delay6 (
+  delay_line_flops #(.LENGTH(32), .WIDTH(2 * W), .BANKS(8)) u_delay6 (
     .clk      (clk),
+    .rst_n    (rst_n),
+    .scan_en  (scan_en),
     .data_in  ({feedback6_re, feedback6_im}),
     .data_out ({delay6_re, delay6_im})
   );
--- a/rtl/kilkee_lane.sv
+++ b/rtl/kilkee_lane.sv
@@ -147,6 +147,7 @@
   ) u_fft_inverse (
     .clk(clk),
     .rst_n(lane_rst_n),
+    .scan_en(scan_en),
     .in_valid(product_valid),
     .in_first(product_first),
     .in_tag(product_pass),
--- a/rtl/kilkee_pc.sv
+++ b/rtl/kilkee_pc.sv
@@ -238,6 +238,7 @@
   ) u_fft (
     .clk(clk),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .in_valid(fft_in_valid),
     .in_first(fft_in_first),
     .in_tag(fft_in_pass),
