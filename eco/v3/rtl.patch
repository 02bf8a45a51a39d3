--- a/rtl/dwell_control.sv
+++ b/rtl/dwell_control.sv
@@ -31,7 +31,7 @@
   localparam logic [15:0] ADDRESS_CTRL = 16'h0000;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
   localparam logic [15:0] ADDRESS_ID = 16'h0002;
-  localparam logic [31:0] ID_VALUE = {16'h4B50, 8'h02, 8'(DATA_WIDTH)};
+  localparam logic [31:0] ID_VALUE = {16'h4B50, 8'h03, 8'(DATA_WIDTH)};
   localparam logic [4:0] READBACK_LIMIT = 5'd31;
 
   logic        is_ctrl;
@@ -40,8 +40,10 @@
   logic        is_filter;
   logic        ctrl_write;
   logic        start_request;
+  logic        start_cancel;
   logic        start_refused_event;
   logic        access_error_event;
+  logic        filter_locked;
   logic [3:0]  status_clear;
   logic        dwell_end;
   logic        read_issue;
@@ -54,6 +56,7 @@
   logic        access_error;
   logic        start_refused;
   logic        done;
+  logic        start_held;        // start written while the last dwell drains
 
   // DECODE
 
@@ -66,14 +69,16 @@
 
   assign ctrl_write = access_start & access_write & is_ctrl;
   assign start_request = ctrl_write & access_wdata[0] & ~enable;
-  assign dwell_start = start_request & ~busy;
-  assign start_refused_event = start_request & busy;
+  assign start_cancel = ctrl_write & ~access_wdata[0];
+  assign dwell_start = (start_request | (start_held & ~start_cancel)) & ~busy;
+  assign start_refused_event = start_request & start_held;
   assign dwell_end = busy & ~enable & capture_idle & (windows_in_flight == 4'd0);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
       busy <= 1'b0;
+      start_held <= 1'b0;
       windows_in_flight <= 4'd0;
     end else begin
       if (dwell_start) begin
@@ -81,6 +86,12 @@
       end else if (ctrl_write && !access_wdata[0]) begin
         enable <= 1'b0;
       end
+      // A start that comes while busy is held over the edge at which busy falls.
+      if (dwell_start || start_cancel) begin
+        start_held <= 1'b0;
+      end else if (start_request) begin
+        start_held <= 1'b1;
+      end
       if (dwell_start) begin
         busy <= 1'b1;
       end else if (dwell_end) begin
@@ -92,7 +103,9 @@
 
   // STICKY STATUS
 
-  assign access_error_event = access_start & is_filter & busy;
+  // The held start's idle cycle is locked too, or a readback would come back while busy and be dropped.
+  assign filter_locked = busy | start_held;
+  assign access_error_event = access_start & is_filter & filter_locked;
   assign status_clear = (access_start & access_write & is_status) ? access_wdata[4:1] : 4'b0000;
 
   // An event in the cycle of a write-1-to-clear wins, so it is never lost.
@@ -112,7 +125,7 @@
 
   // FILTER COMMANDS
 
-  assign command_valid = access_start & is_filter & ~busy;
+  assign command_valid = access_start & is_filter & ~filter_locked;
   assign command_kind = access_write ? 2'd2 : 2'd3;
   assign command_tag = access_address[10:8];
   assign command_data = {access_address[7:0], access_write ? access_wdata : 24'h000000};
@@ -147,7 +160,7 @@
       register_value = {31'h00000000, enable};
     end
     if (is_status) begin
-      register_value = {27'h0000000, done, start_refused, access_error, overrun, busy};
+      register_value = {26'h0000000, start_held, done, start_refused, access_error, overrun, busy};
     end
     if (is_id) begin
       register_value = ID_VALUE;
