--- a/rtl/dwell_control.sv
+++ b/rtl/dwell_control.sv
@@ -31,7 +31,7 @@
   localparam logic [15:0] ADDRESS_CTRL = 16'h0000;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
   localparam logic [15:0] ADDRESS_ID = 16'h0002;
-  localparam logic [31:0] ID_VALUE = {16'h4B50, 8'h01, 8'(DATA_WIDTH)};
+  localparam logic [31:0] ID_VALUE = {16'h4B50, 8'h02, 8'(DATA_WIDTH)};
   localparam logic [4:0] READBACK_LIMIT = 5'd31;
 
   logic        is_ctrl;
@@ -42,7 +42,7 @@
   logic        start_request;
   logic        start_refused_event;
   logic        access_error_event;
-  logic [2:0]  status_clear;
+  logic [3:0]  status_clear;
   logic        dwell_end;
   logic        read_issue;
   logic        waiting;
@@ -53,6 +53,7 @@
   logic        overrun;
   logic        access_error;
   logic        start_refused;
+  logic        done;
 
   // DECODE
 
@@ -92,7 +93,7 @@
   // STICKY STATUS
 
   assign access_error_event = access_start & is_filter & busy;
-  assign status_clear = (access_start & access_write & is_status) ? access_wdata[3:1] : 3'b000;
+  assign status_clear = (access_start & access_write & is_status) ? access_wdata[4:1] : 4'b0000;
 
   // An event in the cycle of a write-1-to-clear wins, so it is never lost.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -100,10 +101,12 @@
       overrun <= 1'b0;
       access_error <= 1'b0;
       start_refused <= 1'b0;
+      done <= 1'b0;
     end else begin
       overrun <= (overrun & ~status_clear[0]) | overrun_event;
       access_error <= (access_error & ~status_clear[1]) | access_error_event;
       start_refused <= (start_refused & ~status_clear[2]) | start_refused_event;
+      done <= (done & ~status_clear[3]) | dwell_end;
     end
   end
 
@@ -144,7 +147,7 @@
       register_value = {31'h00000000, enable};
     end
     if (is_status) begin
-      register_value = {28'h0000000, start_refused, access_error, overrun, busy};
+      register_value = {27'h0000000, done, start_refused, access_error, overrun, busy};
     end
     if (is_id) begin
       register_value = ID_VALUE;
