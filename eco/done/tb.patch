--- a/tb/kilkee_pc_tb.sv
+++ b/tb/kilkee_pc_tb.sv
@@ -10,12 +10,13 @@
   localparam logic [15:0] ID_ADDRESS = 16'h0002;
   localparam logic [15:0] FILTER_ADDRESS = 16'h1000;
   localparam int DATA_WIDTH = 14;                // default of kilkee_pc, and the width of the vectors
-  localparam logic [31:0] ID_VALUE = {16'h4B50, 8'h01, 8'(DATA_WIDTH)};
+  localparam logic [31:0] ID_VALUE = {16'h4B50, 8'h02, 8'(DATA_WIDTH)};
 
   localparam logic [31:0] BUSY = 32'h1;
   localparam logic [31:0] OVERRUN = 32'h2;
   localparam logic [31:0] ACCESS_ERROR = 32'h4;
   localparam logic [31:0] START_REFUSED = 32'h8;
+  localparam logic [31:0] DONE = 32'h10;
 
   // LIMITS
 
@@ -41,6 +42,8 @@
   localparam int HELD_READ_STEPS = 44;           // fifths of a clk_reg cycle after the request
   localparam int CHANGED_BUS_STEPS = 20;         // fifths of a clk_reg cycle after the acknowledge
   localparam int ACK_EDGES_IN_RESET = 2;         // edges of a core reset that may still raise reg_ack
+  localparam int COLLISION_SWEEP_STEPS = 24;
+  localparam int COLLISION_LEAD = 12;            // results still to come when a collision step starts counting
 
   typedef enum {QUIET, CHECK, SHAPE, IGNORE} monitor_mode_t;
 
@@ -137,6 +140,9 @@
   bit decoy_armed;                               // bus after a cut transfer: a write of decoy_data
   logic [15:0] decoy_address;
   logic [31:0] decoy_data;
+  bit done_known;                                // STATUS.done as the bench predicts it
+  bit done_expected;
+  bit dwell_open;                                // a dwell may have run since busy was last read as 0
 
   // REPORTING
 
@@ -185,6 +191,7 @@
     rst_n = 1'b0;
     core_reset_fall_ns = $realtime;
     read_data_held = 1'b0;
+    reset_done_model();
     #(CORE_RESET_NS);
     rst_n = 1'b1;
     core_reset_rise_ns = $realtime;
@@ -207,6 +214,7 @@
     core_reset_fall_ns = $realtime;
     port_reset_fall_ns = $realtime;
     read_data_held = 1'b0;
+    reset_done_model();
     #(CORE_RESET_NS);
     rst_n = 1'b1;
     core_reset_rise_ns = $realtime;
@@ -222,6 +230,7 @@
     core_reset_fall_ns = $realtime;
     port_reset_fall_ns = $realtime;
     read_data_held = 1'b0;
+    reset_done_model();
     #(PORT_RESET_NS);
     rst_n = 1'b1;
     rst_reg_n = 1'b1;
@@ -235,6 +244,7 @@
     rst_reg_n = 1'b0;
     core_reset_fall_ns = $realtime;
     port_reset_fall_ns = $realtime;
+    reset_done_model();
     monitor_armed = 1'b1;
     #(500.0 + real'($urandom_range(0, 30000)) / 1000.0);
     rst_n = 1'b1;
@@ -349,6 +359,47 @@
     previous_ack = reg_ack;
   end
 
+  // DONE MODEL
+
+  // Every acknowledged STATUS read is held to the bench's own account of STATUS.done. The first read that shows
+  // busy clear after a dwell may have run must show done, and reads while busy show what done was before.
+  task automatic reset_done_model();
+    done_known = 1'b1;
+    done_expected = 1'b0;
+    dwell_open = 1'b0;
+  endtask
+
+  // After a write that may meet the end of a dwell, the next read tells.
+  task automatic forget_done();
+    done_known = 1'b0;
+    dwell_open = 1'b0;
+  endtask
+
+  function automatic logic [31:0] done_bits();
+    return done_known && done_expected ? DONE : 32'h0;
+  endfunction
+
+  task automatic check_done(input logic [31:0] status);
+    if (status[31:5] !== 27'h0)
+      fail($sformatf("STATUS 0x%08h has bits above done set", status));
+    if (dwell_open && status[0] === 1'b0) begin
+      if (status[4] !== 1'b1)
+        fail($sformatf("STATUS 0x%08h after the dwell ended, done not set", status));
+      if (monitor_mode == CHECK && result_index != result_total)
+        fail($sformatf("%s: done set with %0d of %0d results out", case_name, result_index, result_total));
+      done_expected = 1'b1;
+      done_known = 1'b1;
+      dwell_open = 1'b0;
+    end else if (done_known && status[4] !== done_expected) begin
+      fail($sformatf("STATUS 0x%08h, done expected %b", status, done_expected));
+    end else if (!done_known) begin
+      done_expected = status[4];
+      done_known = 1'b1;
+    end
+    if (status[0] === 1'b1)
+      dwell_open = 1'b1;
+  endtask
+
   // REGISTER MASTER
 
   task automatic scramble_bus();
@@ -446,6 +497,12 @@
     if (!acknowledged)
       fail($sformatf("write to 0x%04h cut short", address));
     check_transfer_time(1'b1, address);
+    if (acknowledged && address == CTRL_ADDRESS && data[0])
+      dwell_open = 1'b1;
+    if (acknowledged && address == STATUS_ADDRESS && data[4]) begin
+      done_expected = 1'b0;
+      done_known = 1'b1;
+    end
   endtask
 
   task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
@@ -455,6 +512,8 @@
     if (!acknowledged)
       fail($sformatf("read of 0x%04h cut short", address));
     check_transfer_time(1'b0, address);
+    if (acknowledged && address == STATUS_ADDRESS)
+      check_done(data);
   endtask
 
   task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
@@ -498,7 +557,8 @@
   // CTRL.enable written 1 with reg_req held high across a core reset, which falls before the acknowledge or after
   // it. A write cut by the reset is carried out after it, so a dwell runs afterwards. A write acknowledged before
   // the reset keeps its acknowledge through it and is not repeated, and the reset has stopped the dwell that it
-  // started, so CTRL and STATUS read 0 afterwards.
+  // started, so CTRL and STATUS read 0 afterwards. The reset clears STATUS.done, and the stop of the dwell started
+  // after the reset sets it again.
   task automatic held_enable_write(input bit after_ack);
     string what;
 
@@ -522,6 +582,7 @@
       repeat ($urandom_range(4, 7)) @(negedge port_clk);
     end else begin
       wait_ack(1'b1, what);
+      dwell_open = 1'b1;
     end
     reg_req = 1'b0;
     scramble_bus();
@@ -536,7 +597,8 @@
       reg_expect(STATUS_ADDRESS, BUSY, what);
       reg_write(CTRL_ADDRESS, 32'h0);
       wait_idle(DRAIN_TIMEOUT_NS);
-      check_idle_status({what, ", dwell stopped"});
+      reg_expect(STATUS_ADDRESS, DONE, {what, ", dwell stopped"});
+      reg_expect(CTRL_ADDRESS, 32'h0, {what, ", dwell stopped"});
     end
   endtask
 
@@ -599,7 +661,7 @@
       reg_expect(STATUS_ADDRESS, BUSY, {what, ", enable written next"});
       reg_write(CTRL_ADDRESS, 32'h0);
       wait_idle(DRAIN_TIMEOUT_NS);
-      check_idle_status({what, ", dwell stopped"});
+      check_dwell_over({what, ", dwell stopped"});
     end
     $display("held read sweep: %0d reads acknowledged before the core reset, %0d at its first edges, %0d after it",
              before_count, during_count, after_count);
@@ -643,6 +705,7 @@
         fail($sformatf("%s: CTRL reads 0x%08h", what, control));
         reg_write(CTRL_ADDRESS, 32'h0);
         wait_idle(DRAIN_TIMEOUT_NS);
+        reg_write(STATUS_ADDRESS, DONE);
       end
     end
   endtask
@@ -692,6 +755,86 @@
     $display("cut write sweep: %0d of %0d cut writes taken by the core", taken_count, CUT_SWEEP_STEPS);
   endtask
 
+  // COLLISIONS
+
+  // One short dwell per step, each ending with a write one clk cycle later than the step before. With the port
+  // side on clk a write reaches the core a fixed number of cycles after its request, and the dwell ends a fixed
+  // number of cycles after its last result, so one step lands in the cycle in which busy falls. An enable write
+  // there still sees busy and is refused, which marks that step as the last refused one. A clear of done at the
+  // same step must leave done set, and every later step must clear it.
+  task automatic collision_sweep();
+    logic [31:0] status;
+    logic [31:0] control;
+    logic [31:0] expected_status;
+    int last_refused;
+    bit started;
+
+    case_name = "collision sweep";
+    last_refused = -1;
+    started = 1'b0;
+    for (int kind = 0; kind < 2; kind++)
+      for (int step = 0; step < COLLISION_SWEEP_STEPS; step++) begin
+        reg_write(CTRL_ADDRESS, 32'h1);
+        idle_cycles(8);
+        expect_results(SHAPE, CELLS);
+        @(negedge clk);
+        smp_valid = 1'b1;
+        smp_i = 16'($urandom);
+        smp_q = 16'($urandom);
+        idle_cycles(1);
+        reg_write(CTRL_ADDRESS, 32'h0);
+        wait (result_index == CELLS - COLLISION_LEAD);
+        repeat (step) @(negedge clk);
+        if (kind == 0)
+          reg_write(CTRL_ADDRESS, 32'h1);
+        else
+          reg_write(STATUS_ADDRESS, DONE);
+        forget_done();
+        idle_cycles(64);
+        check_result_count();
+        reg_read(STATUS_ADDRESS, status);
+        reg_read(CTRL_ADDRESS, control);
+
+        // enable written as the dwell ends
+        if (kind == 0) begin
+          if (status === (START_REFUSED | DONE) && control === 32'h0) begin
+            if (started)
+              fail($sformatf("start refused at collision step %0d after one at an earlier step began", step));
+            else
+              last_refused = step;
+          end else if (status === (BUSY | DONE) && control === 32'h1) begin
+            started = 1'b1;
+            reg_write(CTRL_ADDRESS, 32'h0);
+            wait_idle(DRAIN_TIMEOUT_NS);
+            reg_expect(STATUS_ADDRESS, DONE, $sformatf("empty dwell after collision step %0d", step));
+          end else begin
+            fail($sformatf("STATUS 0x%08h and CTRL 0x%08h after enable at collision step %0d", status, control, step));
+          end
+          reg_write(STATUS_ADDRESS, START_REFUSED | DONE);
+
+        // done cleared as the dwell ends
+        end else begin
+          expected_status = step <= last_refused ? DONE : 32'h0;
+          if (status !== expected_status || control !== 32'h0)
+            fail($sformatf("STATUS 0x%08h and CTRL 0x%08h after clearing done at collision step %0d (last refused %0d)",
+                           status, control, step, last_refused));
+          if (expected_status == DONE) begin
+            reg_write(STATUS_ADDRESS, DONE);
+          end else begin
+            idle_cycles(int'(LATENCY_BUDGET));
+            reg_expect(STATUS_ADDRESS, 32'h0, $sformatf("done cleared just after it was set, collision step %0d", step));
+          end
+        end
+        check_idle_status($sformatf("after collision step %0d", step));
+        if (kind == 0 && step == COLLISION_SWEEP_STEPS - 1 && (last_refused < 0 || !started)) begin
+          fail($sformatf("collision sweep missed the end of the dwell: last refused start at step %0d", last_refused));
+          return;
+        end
+      end
+    $display("collision sweep: enable refused up to step %0d of %0d, done kept there and cleared after", last_refused,
+             COLLISION_SWEEP_STEPS);
+  endtask
+
   // VECTORS
 
   task automatic load_case(input string name);
@@ -816,25 +959,48 @@
     reg_expect(CTRL_ADDRESS, 32'h0, what);
   endtask
 
+  // A dwell that has ended shows done alone, which a write of 1 clears.
+  task automatic check_dwell_over(input string what, input bit keep_done = 1'b0);
+    reg_expect(STATUS_ADDRESS, DONE, what);
+    reg_expect(CTRL_ADDRESS, 32'h0, what);
+    if (!keep_done) begin
+      reg_write(STATUS_ADDRESS, DONE);
+      check_idle_status({what, ", done cleared"});
+    end
+  endtask
+
+  // A dwell with no sample ends as soon as it is stopped, with no window.
+  task automatic empty_dwell(input string what);
+    reg_write(CTRL_ADDRESS, 32'h1);
+    reg_write(CTRL_ADDRESS, 32'h0);
+    wait_idle(DRAIN_TIMEOUT_NS);
+    reg_expect(STATUS_ADDRESS, DONE, what);
+  endtask
+
   task automatic stop_and_drain();
     reg_write(CTRL_ADDRESS, 32'h0);
     wait_idle(DRAIN_TIMEOUT_NS);
     check_result_count();
   endtask
 
-  task automatic run_dwell(input string name, input int burst_length, input int gap_cycles);
+  // Done from an earlier dwell stays set while this one runs, unless it was cleared.
+  task automatic run_dwell(input string name, input int burst_length, input int gap_cycles,
+                           input bit keep_done = 1'b0);
+    logic [31:0] done_before;
+
     load_case(name);
     expect_results(CHECK, window_count * CELLS);
+    done_before = done_bits();
     reg_write(CTRL_ADDRESS, 32'h1);
     fork
       stream_samples(sample_count, burst_length, gap_cycles);
       begin
         reg_expect(CTRL_ADDRESS, 32'h1, {name, " dwell running"});
-        reg_expect(STATUS_ADDRESS, BUSY, {name, " dwell running"});
+        reg_expect(STATUS_ADDRESS, BUSY | done_before, {name, " dwell running"});
       end
     join
     stop_and_drain();
-    check_idle_status({name, " dwell over"});
+    check_dwell_over({name, " dwell over"}, keep_done);
   endtask
 
   task automatic run_irregular_dwell(input string name);
@@ -843,7 +1009,7 @@
     reg_write(CTRL_ADDRESS, 32'h1);
     stream_irregular(sample_count);
     stop_and_drain();
-    check_idle_status({name, " irregular dwell over"});
+    check_dwell_over({name, " irregular dwell over"});
   endtask
 
   // Latency runs from the cycle of a window's last new sample on the port to the cycle of its last result.
@@ -909,13 +1075,13 @@
     int odd_gaps;
 
     load_filters();
-    run_dwell("workload", CELLS, 3 * CELLS);
+    run_dwell("workload", CELLS, 3 * CELLS, 1'b1);
     measure_windows(latency_max, spacing_max);
     $display("FIGURE burst_latency_cycles %0d", latency_max);
     if (latency_max > LATENCY_BUDGET)
       fail($sformatf("latency %0d cycles with bursts, over the budget of %0d", latency_max, LATENCY_BUDGET));
 
-    // irregular timing
+    // irregular timing, with done of the burst dwell still set
     run_irregular_dwell("workload");
     measure_windows(latency_max, spacing_max);
     back_to_back = 0;
@@ -947,7 +1113,7 @@
     stream_samples(RING_SLOTS * CELLS, RING_SLOTS * CELLS, 0);
     reg_expect(STATUS_ADDRESS, BUSY, "four blocks on consecutive cycles");
     stop_and_drain();
-    check_idle_status("four queued windows over");
+    check_dwell_over("four queued windows over");
 
     // ring at its limit
     expect_results(IGNORE, 0);
@@ -979,11 +1145,13 @@
     reg_write(CTRL_ADDRESS, 32'h0);
     wait_idle(DRAIN_TIMEOUT_NS);
     monitor_mode = QUIET;
-    reg_expect(STATUS_ADDRESS, OVERRUN, "overrun after the dwell");
+    reg_expect(STATUS_ADDRESS, OVERRUN | DONE, "overrun after the dwell");
     idle_cycles(1000);
-    reg_expect(STATUS_ADDRESS, OVERRUN, "overrun while idle");
+    reg_expect(STATUS_ADDRESS, OVERRUN | DONE, "overrun while idle");
     reg_write(STATUS_ADDRESS, OVERRUN);
-    reg_expect(STATUS_ADDRESS, 32'h0, "STATUS after clearing overrun");
+    reg_expect(STATUS_ADDRESS, DONE, "STATUS after clearing overrun");
+    reg_write(STATUS_ADDRESS, DONE);
+    reg_expect(STATUS_ADDRESS, 32'h0, "STATUS after clearing done");
 
     // clean dwell with no reset between
     run_dwell("partial_c", 1, 3);
@@ -1009,7 +1177,7 @@
       end
     join
     stop_and_drain();
-    check_idle_status("partial_a dwell over");
+    check_dwell_over("partial_a dwell over");
 
     // second dwell
     run_dwell("partial_c", 1, 3);
@@ -1034,14 +1202,22 @@
     join
     wait_idle(DRAIN_TIMEOUT_NS);
     check_result_count();
-    reg_expect(STATUS_ADDRESS, ACCESS_ERROR | START_REFUSED, "sticky bits after the drain");
+    reg_expect(STATUS_ADDRESS, ACCESS_ERROR | START_REFUSED | DONE, "sticky bits after the drain");
     reg_expect(refused_address, {8'h00, filters[refused_index]}, "filter word written while busy");
 
     // write 1 to clear, one bit at a time
     reg_write(STATUS_ADDRESS, START_REFUSED);
-    reg_expect(STATUS_ADDRESS, ACCESS_ERROR, "after clearing start_refused");
+    reg_expect(STATUS_ADDRESS, ACCESS_ERROR | DONE, "after clearing start_refused");
     reg_write(STATUS_ADDRESS, ACCESS_ERROR | BUSY);
-    check_idle_status("after clearing access_error");
+    reg_expect(STATUS_ADDRESS, DONE, "after clearing access_error");
+    reg_write(STATUS_ADDRESS, ~DONE);
+    reg_expect(STATUS_ADDRESS, DONE, "done after a write of 0 to its bit");
+    reg_write(STATUS_ADDRESS, DONE | BUSY);
+    check_idle_status("after clearing done");
+
+    // no second done without a dwell
+    idle_cycles(int'(LATENCY_BUDGET));
+    check_idle_status("done cleared after the stopped dwell");
 
     // the refused start left no dwell behind
     run_dwell("partial_c", 1, 3);
@@ -1061,6 +1237,8 @@
 
     // reset values
     check_idle_status("after reset");
+    reg_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
+    check_idle_status("STATUS written with all ones");
     reg_expect(ID_ADDRESS, ID_VALUE, "ID");
     reg_write(ID_ADDRESS, 32'h0);
     reg_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
@@ -1122,7 +1300,9 @@
     reg_write(CTRL_ADDRESS, 32'h0);
     wait_idle(DRAIN_TIMEOUT_NS);
     reg_expect(address, {8'h00, words[5][5]}, "filter word written while enabled");
-    reg_expect(STATUS_ADDRESS, ACCESS_ERROR, "access_error after the dwell");
+    reg_expect(STATUS_ADDRESS, ACCESS_ERROR | DONE, "access_error after the dwell");
+    reg_write(STATUS_ADDRESS, ~(ACCESS_ERROR | DONE));
+    reg_expect(STATUS_ADDRESS, ACCESS_ERROR | DONE, "done and access_error after clearing the other bits");
     reg_write(STATUS_ADDRESS, ~ACCESS_ERROR);
     reg_expect(STATUS_ADDRESS, ACCESS_ERROR, "access_error after clearing the other bits");
     reg_write(STATUS_ADDRESS, ACCESS_ERROR);
@@ -1139,9 +1319,9 @@
     reg_expect(CTRL_ADDRESS, 32'h0, "enable written while the dwell drains");
     wait_idle(DRAIN_TIMEOUT_NS);
     check_result_count();
-    reg_expect(STATUS_ADDRESS, START_REFUSED, "start_refused after the drain");
+    reg_expect(STATUS_ADDRESS, START_REFUSED | DONE, "start_refused after the drain");
     reg_write(STATUS_ADDRESS, START_REFUSED | BUSY);
-    check_idle_status("start_refused cleared");
+    check_dwell_over("start_refused cleared");
 
     value = 24'($urandom);
     reg_write(FILTER_ADDRESS + 16'h07FF, {8'h00, value});
@@ -1214,7 +1394,8 @@
       end
     $display("core reset sweep: %0d of %0d filter writes acknowledged after the reset", carried, CORE_SWEEP_STEPS);
 
-    // first access after the core reset
+    // first access after the core reset, which clears done
+    empty_dwell("before the core reset");
     pulse_core_reset(0.0);
     reg_expect(ID_ADDRESS, ID_VALUE, "first access after the core reset");
     check_idle_status("after the core reset");
@@ -1227,12 +1408,13 @@
     held_read_sweep();
     changed_bus_sweep();
 
-    // request held across the core reset
+    // request held across the core reset, the second time with done set
     held_enable_write(1'b0);
     held_enable_write(1'b1);
 
-    // the block works again
+    // the block works again, with done set by a dwell with no sample before its start
     timing_checked = 1'b1;
+    empty_dwell("after the held enable writes");
     load_filters();
     run_dwell("partial_c", 1, 3);
   endtask
@@ -1305,8 +1487,9 @@
     $display("port reset sweep: %0d of %0d transfers cut, %0d cut writes taken by the core", cut_count,
              3 * PORT_SWEEP_STEPS, taken_count);
 
-    // dwell carried on through a port reset
+    // dwell carried on through a port reset, with done of an earlier dwell kept
     load_filters();
+    empty_dwell("before the port reset in a dwell");
     load_case("partial_a");
     expect_results(CHECK, window_count * CELLS);
     reg_write(CTRL_ADDRESS, 32'h1);
@@ -1324,11 +1507,11 @@
         timing_checked = 1'b0;
         reg_expect(CTRL_ADDRESS, 32'h1, "first access after the port reset in a dwell");
         timing_checked = 1'b1;
-        reg_expect(STATUS_ADDRESS, BUSY, "STATUS after the port reset in a dwell");
+        reg_expect(STATUS_ADDRESS, BUSY | DONE, "STATUS after the port reset in a dwell");
       end
     join
     stop_and_drain();
-    check_idle_status("partial_a dwell over");
+    check_dwell_over("partial_a dwell over");
 
     // core state kept through the port reset
     reg_write(CTRL_ADDRESS, 32'h1);
@@ -1341,6 +1524,14 @@
     reg_write(CTRL_ADDRESS, 32'h0);
     wait_idle(DRAIN_TIMEOUT_NS);
     reg_write(STATUS_ADDRESS, ACCESS_ERROR);
+    reg_expect(STATUS_ADDRESS, DONE, "done after the port reset");
+
+    // done kept through a port reset while idle
+    pulse_port_reset(0.0);
+    timing_checked = 1'b0;
+    reg_expect(STATUS_ADDRESS, DONE, "first access after the port reset while idle");
+    timing_checked = 1'b1;
+    reg_write(STATUS_ADDRESS, DONE);
     check_idle_status("after the port reset");
   endtask
 
@@ -1371,15 +1562,17 @@
     timing_checked = 1'b1;
 
     load_filters();
-    run_dwell("partial_c", 1, 3);
+    run_dwell("partial_c", 1, 3, 1'b1);
 
-    // both resets during a dwell with a transfer in flight
+    // both resets during a dwell with a transfer in flight, with done of the last dwell kept until then
     load_case("workload");
     expect_results(CHECK, window_count * CELLS);
     reg_write(CTRL_ADDRESS, 32'h1);
     fork
       stream_samples(900, 1, 3);
       begin
+        wait (samples_sent >= 300);
+        reg_expect(STATUS_ADDRESS, BUSY | DONE, "done of the last dwell while the next runs");
         wait (samples_sent >= 600);
         fork
           reg_transfer(1'b0, STATUS_ADDRESS, 32'h0, data, acknowledged);
@@ -1441,6 +1634,8 @@
       taken = result_index;
       monitor_mode = QUIET;
       idle_cycles(int'(LATENCY_BUDGET) + 200);
+      reg_expect(STATUS_ADDRESS, DONE, $sformatf("stop sweep at %0d", offset));
+      reg_write(STATUS_ADDRESS, DONE);
       if (taken == CELLS) begin
         last_taken = offset;
         if (first_dropped >= 0)
@@ -1459,16 +1654,23 @@
       $display("stop sweep: samples taken up to %0d cycles into the stop write", last_taken);
     check_idle_status("after the stop sweep");
 
+    // STATUS.done cleared in the cycle that sets it
+    collision_sweep();
+    check_idle_status("after the collision sweep");
+
     // port reset in a filter write
     cut_write_sweep();
     check_idle_status("after the cut write sweep");
 
-    // resets
+    // resets, each with done set before it
+    empty_dwell("before the core reset in test mode");
     pulse_core_reset(0.0);
     reg_expect(ID_ADDRESS, ID_VALUE, "first access after the core reset in test mode");
     check_idle_status("after the core reset in test mode");
+    empty_dwell("before the port reset in test mode");
     pulse_port_reset(0.0);
     reg_expect(ID_ADDRESS, ID_VALUE, "first access after the port reset in test mode");
+    reg_expect(STATUS_ADDRESS, DONE, "done after the port reset in test mode");
   endtask
 
   // MAIN
