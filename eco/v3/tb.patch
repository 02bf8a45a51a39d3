--- a/tb/kilkee_pc_tb.sv
+++ b/tb/kilkee_pc_tb.sv
@@ -10,13 +10,15 @@
   localparam logic [15:0] ID_ADDRESS = 16'h0002;
   localparam logic [15:0] FILTER_ADDRESS = 16'h1000;
   localparam int DATA_WIDTH = 14;                // default of kilkee_pc, and the width of the vectors
-  localparam logic [31:0] ID_VALUE = {16'h4B50, 8'h02, 8'(DATA_WIDTH)};
+  localparam logic [31:0] ID_VALUE = {16'h4B50, 8'h03, 8'(DATA_WIDTH)};
 
   localparam logic [31:0] BUSY = 32'h1;
   localparam logic [31:0] OVERRUN = 32'h2;
   localparam logic [31:0] ACCESS_ERROR = 32'h4;
   localparam logic [31:0] START_REFUSED = 32'h8;
   localparam logic [31:0] DONE = 32'h10;
+  localparam logic [31:0] START_HELD = 32'h20;
+  localparam logic [31:0] STICKY = OVERRUN | ACCESS_ERROR | START_REFUSED | DONE;
 
   // LIMITS
 
@@ -44,8 +46,12 @@
   localparam int ACK_EDGES_IN_RESET = 2;         // edges of a core reset that may still raise reg_ack
   localparam int COLLISION_SWEEP_STEPS = 24;
   localparam int COLLISION_LEAD = 12;            // results still to come when a collision step starts counting
+  localparam int COLLISION_REACH = 2;            // steps either side of the idle cycle swept by the narrow kinds
+  localparam logic [15:0] COLLISION_FILTER_ADDRESS = FILTER_ADDRESS + 16'h0246;
 
   typedef enum {QUIET, CHECK, SHAPE, IGNORE} monitor_mode_t;
+  typedef enum {STATUS_READ, CONTROL_READ, SECOND_START, CANCEL, HELD_DONE_CLEAR, FILTER_WRITE, LONE_START,
+                LONE_DONE_CLEAR} drain_access_t;
 
   // DUT
 
@@ -143,6 +149,8 @@
   bit done_known;                                // STATUS.done as the bench predicts it
   bit done_expected;
   bit dwell_open;                                // a dwell may have run since busy was last read as 0
+  bit held_seen;                                 // start_held read as 1, with no cancel since
+  bit held_possible;                             // a start written since start_held was last read
 
   // REPORTING
 
@@ -359,20 +367,26 @@
     previous_ack = reg_ack;
   end
 
-  // DONE MODEL
+  // DONE AND HELD START MODEL
 
-  // Every acknowledged STATUS read is held to the bench's own account of STATUS.done. The first read that shows
-  // busy clear after a dwell may have run must show done, and reads while busy show what done was before.
+  // Every acknowledged STATUS read is held to the bench's own account of STATUS.done and start_held. The first
+  // read that shows busy clear after a dwell may have run must show done, and reads while busy show what done was
+  // before. A start_held read as 1 stays 1 until a CTRL write of 0 or until the held start takes effect, and the
+  // first read after that must show busy and the done of the dwell before.
   task automatic reset_done_model();
     done_known = 1'b1;
     done_expected = 1'b0;
     dwell_open = 1'b0;
+    held_seen = 1'b0;
+    held_possible = 1'b0;
   endtask
 
   // After a write that may meet the end of a dwell, the next read tells.
   task automatic forget_done();
     done_known = 1'b0;
     dwell_open = 1'b0;
+    held_seen = 1'b0;
+    held_possible = 1'b1;
   endtask
 
   function automatic logic [31:0] done_bits();
@@ -380,8 +394,31 @@
   endfunction
 
   task automatic check_done(input logic [31:0] status);
-    if (status[31:5] !== 27'h0)
-      fail($sformatf("STATUS 0x%08h has bits above done set", status));
+    if (status[31:6] !== 26'h0)
+      fail($sformatf("STATUS 0x%08h has bits above start_held set", status));
+    if (status[5] === 1'b1 && !held_seen && !held_possible)
+      fail($sformatf("STATUS 0x%08h shows start_held with no start written since", status));
+    if (status[5] === 1'b1 && status[0] === 1'b0 && status[4] !== 1'b1)
+      fail($sformatf("STATUS 0x%08h shows start_held in the idle cycle without done", status));
+
+    // held start taken
+    if (held_seen && status[5] === 1'b0) begin
+      if (status[0] !== 1'b1)
+        fail($sformatf("STATUS 0x%08h after start_held cleared by itself, busy not set", status));
+      if (done_known && status[4] !== 1'b1)
+        fail($sformatf("STATUS 0x%08h after the held start was taken, done of the dwell before not set", status));
+      if (monitor_mode == CHECK && result_index != result_total)
+        fail($sformatf("%s: held start taken with %0d of %0d results out", case_name, result_index, result_total));
+      done_expected = status[4];
+      done_known = 1'b1;
+      dwell_open = 1'b1;
+      held_seen = 1'b0;
+      held_possible = 1'b0;
+      return;
+    end
+    held_seen = status[5] === 1'b1;
+    held_possible = 1'b0;
+
     if (dwell_open && status[0] === 1'b0) begin
       if (status[4] !== 1'b1)
         fail($sformatf("STATUS 0x%08h after the dwell ended, done not set", status));
@@ -396,7 +433,7 @@
       done_expected = status[4];
       done_known = 1'b1;
     end
-    if (status[0] === 1'b1)
+    if (status[0] === 1'b1 || status[5] === 1'b1)
       dwell_open = 1'b1;
   endtask
 
@@ -497,11 +534,19 @@
     if (!acknowledged)
       fail($sformatf("write to 0x%04h cut short", address));
     check_transfer_time(1'b1, address);
-    if (acknowledged && address == CTRL_ADDRESS && data[0])
+    if (acknowledged && address == CTRL_ADDRESS && data[0]) begin
       dwell_open = 1'b1;
+      held_possible = 1'b1;
+    end
+    if (acknowledged && address == CTRL_ADDRESS && !data[0]) begin
+      held_seen = 1'b0;
+      held_possible = 1'b0;
+    end
+
+    // With a start held the drain may end before or after the clear.
     if (acknowledged && address == STATUS_ADDRESS && data[4]) begin
       done_expected = 1'b0;
-      done_known = 1'b1;
+      done_known = !(held_seen || held_possible);
     end
   endtask
 
@@ -536,6 +581,37 @@
     end while (status[0] !== 1'b0);
   endtask
 
+  // With a start held busy reads 0 in one cycle alone, so the wait is for start_held to clear.
+  task automatic wait_start_taken(input string what);
+    logic [31:0] status;
+    real start_ns;
+
+    start_ns = $realtime;
+    do begin
+      reg_read(STATUS_ADDRESS, status);
+      if ($realtime - start_ns > DRAIN_TIMEOUT_NS)
+        fatal($sformatf("%s: start_held still set %0.0f ns after the stop", what, DRAIN_TIMEOUT_NS));
+    end while (status[5] !== 1'b0);
+    if (status[0] !== 1'b1)
+      fail($sformatf("%s: STATUS 0x%08h, the held start did not start a dwell", what, status));
+    reg_expect(CTRL_ADDRESS, 32'h1, {what, ", held start taken"});
+  endtask
+
+  // A short dwell of one sample stopped at once, then a start written while its window drains.
+  task automatic hold_start(input string what);
+    reg_write(CTRL_ADDRESS, 32'h1);
+    idle_cycles(8);
+    @(negedge clk);
+    smp_valid = 1'b1;
+    smp_i = 16'($urandom);
+    smp_q = 16'($urandom);
+    idle_cycles(1);
+    reg_write(CTRL_ADDRESS, 32'h0);
+    reg_write(CTRL_ADDRESS, 32'h1);
+    reg_expect(STATUS_ADDRESS, BUSY | START_HELD | done_bits(), what);
+    reg_expect(CTRL_ADDRESS, 32'h0, what);
+  endtask
+
   task automatic register_pause();
     repeat ($urandom_range(0, 3)) @(negedge port_clk);
   endtask
@@ -558,11 +634,18 @@
   // it. A write cut by the reset is carried out after it, so a dwell runs afterwards. A write acknowledged before
   // the reset keeps its acknowledge through it and is not repeated, and the reset has stopped the dwell that it
   // started, so CTRL and STATUS read 0 afterwards. The reset clears STATUS.done, and the stop of the dwell started
-  // after the reset sets it again.
-  task automatic held_enable_write(input bit after_ack);
+  // after the reset sets it again. A start held before the write is cleared by the reset in both cases, so only a
+  // write carried out after the reset starts a dwell.
+  task automatic held_enable_write(input bit after_ack, input bit with_held = 1'b0);
     string what;
 
     what = after_ack ? "enable write acknowledged before the core reset" : "enable write cut by the core reset";
+    if (with_held) begin
+      what = {what, " with a start held"};
+      expect_results(SHAPE, CELLS);
+      hold_start(what);
+      monitor_mode = IGNORE;
+    end
     if ($realtime != transfer_end_ns)
       @(negedge port_clk);
     reg_we = 1'b1;
@@ -576,6 +659,7 @@
       repeat ($urandom_range(0, 3)) @(negedge port_clk);
     end
     pulse_core_reset(after_ack ? 0.0 : real'($urandom_range(0, 50000)) / 1000.0);
+    monitor_mode = QUIET;
     if (reg_ack !== after_ack)
       fail($sformatf("reg_ack is %b as the core leaves reset: %s", reg_ack, what));
     if (after_ack) begin
@@ -757,82 +841,145 @@
 
   // COLLISIONS
 
-  // One short dwell per step, each ending with a write one clk cycle later than the step before. With the port
-  // side on clk a write reaches the core a fixed number of cycles after its request, and the dwell ends a fixed
-  // number of cycles after its last result, so one step lands in the cycle in which busy falls. An enable write
-  // there still sees busy and is refused, which marks that step as the last refused one. A clear of done at the
-  // same step must leave done set, and every later step must clear it.
-  task automatic collision_sweep();
+  // One short dwell per step, and one access per step at the end of its drain, one clk cycle later than the step
+  // before. With the port side on clk an access reaches the core a fixed number of cycles after its request, and
+  // the dwell ends a fixed number of cycles after its last result, so each step lands on one cycle around the end.
+  // Most kinds hold a start behind the drain first. The wide sweep of STATUS reads finds the one step that reads
+  // busy 0, the idle cycle between the two dwells (cycle n + 2 of the interface notes), and the other kinds are
+  // swept around that step and judged by their distance from it.
+  task automatic drain_end_access(input drain_access_t kind, input int step, output logic [31:0] data);
+    logic [31:0] unused;
+    bit acknowledged;
+
+    reg_write(CTRL_ADDRESS, 32'h1);
+    idle_cycles(8);
+    expect_results(SHAPE, CELLS);
+    @(negedge clk);
+    smp_valid = 1'b1;
+    smp_i = 16'($urandom);
+    smp_q = 16'($urandom);
+    idle_cycles(1);
+    reg_write(CTRL_ADDRESS, 32'h0);
+    if (kind != LONE_START && kind != LONE_DONE_CLEAR)
+      reg_write(CTRL_ADDRESS, 32'h1);
+    wait (result_index == CELLS - COLLISION_LEAD);
+
+    // A cancel that comes too late stops a dwell that has taken a sample, which a flood of samples shows.
+    if (kind == CANCEL)
+      smp_valid = 1'b1;
+    repeat (step) @(negedge clk);
+    case (kind)
+      STATUS_READ: reg_transfer(1'b0, STATUS_ADDRESS, 32'h0, data, acknowledged);
+      CONTROL_READ: reg_transfer(1'b0, CTRL_ADDRESS, 32'h0, data, acknowledged);
+      CANCEL: reg_transfer(1'b1, CTRL_ADDRESS, 32'h0, unused, acknowledged);
+      HELD_DONE_CLEAR: reg_transfer(1'b1, STATUS_ADDRESS, DONE | START_HELD, unused, acknowledged);
+      LONE_DONE_CLEAR: reg_transfer(1'b1, STATUS_ADDRESS, DONE, unused, acknowledged);
+      FILTER_WRITE: reg_transfer(1'b1, COLLISION_FILTER_ADDRESS, {8'h00, ~filters[COLLISION_FILTER_ADDRESS[10:0]]},
+                                 unused, acknowledged);
+      default: reg_transfer(1'b1, CTRL_ADDRESS, 32'h1, unused, acknowledged);
+    endcase
+    idle_cycles(1);
+    forget_done();
+    if (!acknowledged)
+      fail($sformatf("%s access at collision step %0d cut short", kind.name(), step));
+    idle_cycles(64);
+    check_result_count();
+  endtask
+
+  // What the block shows 64 cycles after the access, by the access's cycle relative to the idle cycle.
+  function automatic logic [63:0] drain_end_outcome(input drain_access_t kind, input int relative);
+    case (kind)
+      SECOND_START: return relative <= 0 ? {BUSY | DONE | START_REFUSED, 32'h1} : {BUSY | DONE, 32'h1};
+      CANCEL: return relative <= 0 ? {DONE, 32'h0} : {BUSY | DONE, 32'h0};
+      HELD_DONE_CLEAR: return relative < 0 ? {BUSY | DONE, 32'h1} : {BUSY, 32'h1};
+      FILTER_WRITE: return {BUSY | DONE | ACCESS_ERROR, 32'h1};
+      LONE_DONE_CLEAR: return relative < 0 ? {DONE, 32'h0} : {32'h0, 32'h0};
+      default: return {BUSY | DONE, 32'h1};
+    endcase
+  endfunction
+
+  // The new dwell, if any, is stopped and every sticky bit cleared.
+  task automatic drain_end_settle(input drain_access_t kind, input int step, input int relative);
     logic [31:0] status;
     logic [31:0] control;
+    logic [63:0] outcome;
+    string what;
+
+    what = $sformatf("%s at collision step %0d (%0d from the idle cycle)", kind.name(), step, relative);
+    if (kind == CANCEL)
+      expect_results(SHAPE, relative <= 0 ? 0 : CELLS);
+    reg_read(STATUS_ADDRESS, status);
+    reg_read(CTRL_ADDRESS, control);
+    outcome = drain_end_outcome(kind, relative);
+    if ({status, control} !== outcome)
+      fail($sformatf("%s: STATUS 0x%08h and CTRL 0x%08h, expected 0x%08h and 0x%08h", what, status, control,
+                     outcome[63:32], outcome[31:0]));
+
+    // done cleared at the idle cycle is not set again
+    if (kind == LONE_DONE_CLEAR && relative >= 0) begin
+      idle_cycles(int'(LATENCY_BUDGET));
+      reg_expect(STATUS_ADDRESS, 32'h0, {what, ", done cleared just after it was set"});
+    end
+    if (control === 32'h1)
+      reg_write(CTRL_ADDRESS, 32'h0);
+    wait_idle(DRAIN_TIMEOUT_NS);
+    if (kind == CANCEL)
+      check_result_count();
+    if (kind == FILTER_WRITE)
+      reg_expect(COLLISION_FILTER_ADDRESS, {8'h00, filters[COLLISION_FILTER_ADDRESS[10:0]]}, {what, ", filter word"});
+    reg_write(STATUS_ADDRESS, STICKY);
+    check_idle_status({what, ", sticky bits cleared"});
+  endtask
+
+  task automatic collision_sweep();
+    logic [31:0] status;
     logic [31:0] expected_status;
-    int last_refused;
-    bit started;
+    logic [31:0] control;
+    drain_access_t kind;
+    int idle_step;
 
     case_name = "collision sweep";
-    last_refused = -1;
-    started = 1'b0;
-    for (int kind = 0; kind < 2; kind++)
-      for (int step = 0; step < COLLISION_SWEEP_STEPS; step++) begin
-        reg_write(CTRL_ADDRESS, 32'h1);
-        idle_cycles(8);
-        expect_results(SHAPE, CELLS);
-        @(negedge clk);
-        smp_valid = 1'b1;
-        smp_i = 16'($urandom);
-        smp_q = 16'($urandom);
-        idle_cycles(1);
-        reg_write(CTRL_ADDRESS, 32'h0);
-        wait (result_index == CELLS - COLLISION_LEAD);
-        repeat (step) @(negedge clk);
-        if (kind == 0)
-          reg_write(CTRL_ADDRESS, 32'h1);
-        else
-          reg_write(STATUS_ADDRESS, DONE);
-        forget_done();
-        idle_cycles(64);
-        check_result_count();
-        reg_read(STATUS_ADDRESS, status);
-        reg_read(CTRL_ADDRESS, control);
-
-        // enable written as the dwell ends
-        if (kind == 0) begin
-          if (status === (START_REFUSED | DONE) && control === 32'h0) begin
-            if (started)
-              fail($sformatf("start refused at collision step %0d after one at an earlier step began", step));
-            else
-              last_refused = step;
-          end else if (status === (BUSY | DONE) && control === 32'h1) begin
-            started = 1'b1;
-            reg_write(CTRL_ADDRESS, 32'h0);
-            wait_idle(DRAIN_TIMEOUT_NS);
-            reg_expect(STATUS_ADDRESS, DONE, $sformatf("empty dwell after collision step %0d", step));
-          end else begin
-            fail($sformatf("STATUS 0x%08h and CTRL 0x%08h after enable at collision step %0d", status, control, step));
-          end
-          reg_write(STATUS_ADDRESS, START_REFUSED | DONE);
 
-        // done cleared as the dwell ends
-        end else begin
-          expected_status = step <= last_refused ? DONE : 32'h0;
-          if (status !== expected_status || control !== 32'h0)
-            fail($sformatf("STATUS 0x%08h and CTRL 0x%08h after clearing done at collision step %0d (last refused %0d)",
-                           status, control, step, last_refused));
-          if (expected_status == DONE) begin
-            reg_write(STATUS_ADDRESS, DONE);
-          end else begin
-            idle_cycles(int'(LATENCY_BUDGET));
-            reg_expect(STATUS_ADDRESS, 32'h0, $sformatf("done cleared just after it was set, collision step %0d", step));
-          end
-        end
-        check_idle_status($sformatf("after collision step %0d", step));
-        if (kind == 0 && step == COLLISION_SWEEP_STEPS - 1 && (last_refused < 0 || !started)) begin
-          fail($sformatf("collision sweep missed the end of the dwell: last refused start at step %0d", last_refused));
-          return;
-        end
+    // STATUS read at each step with a start held
+    idle_step = -1;
+    for (int step = 0; step < COLLISION_SWEEP_STEPS; step++) begin
+      drain_end_access(STATUS_READ, step, status);
+      if (status === (DONE | START_HELD)) begin
+        if (idle_step >= 0)
+          fail($sformatf("busy read 0 at collision steps %0d and %0d with a start held", idle_step, step));
+        idle_step = step;
+      end else begin
+        expected_status = idle_step < 0 ? BUSY | START_HELD : BUSY | DONE;
+        if (status !== expected_status)
+          fail($sformatf("STATUS 0x%08h at collision step %0d with a start held, expected 0x%08h (idle step %0d)",
+                         status, step, expected_status, idle_step));
       end
-    $display("collision sweep: enable refused up to step %0d of %0d, done kept there and cleared after", last_refused,
-             COLLISION_SWEEP_STEPS);
+      drain_end_settle(STATUS_READ, step, idle_step < 0 ? -1 : step - idle_step);
+    end
+    if (idle_step < COLLISION_REACH || idle_step >= COLLISION_SWEEP_STEPS - COLLISION_REACH) begin
+      fail($sformatf("collision sweep missed the idle cycle between two dwells: idle step %0d", idle_step));
+      return;
+    end
+
+    // CTRL read at each step: enable set from the cycle after the idle one
+    for (int step = idle_step - COLLISION_REACH; step <= idle_step + COLLISION_REACH; step++) begin
+      drain_end_access(CONTROL_READ, step, control);
+      if (control !== (step > idle_step ? 32'h1 : 32'h0))
+        fail($sformatf("CTRL 0x%08h at collision step %0d with a start held (idle step %0d)", control, step,
+                       idle_step));
+      drain_end_settle(CONTROL_READ, step, step - idle_step);
+    end
+
+    // writes around the idle cycle
+    for (int index = SECOND_START; index <= LONE_DONE_CLEAR; index++) begin
+      kind = drain_access_t'(index);
+      for (int step = idle_step - COLLISION_REACH; step <= idle_step + COLLISION_REACH; step++) begin
+        drain_end_access(kind, step, status);
+        drain_end_settle(kind, step, step - idle_step);
+      end
+    end
+    $display("collision sweep: busy read 0 at step %0d alone with a start held, and %0d kinds judged from it",
+             idle_step, LONE_DONE_CLEAR - CONTROL_READ + 1);
   endtask
 
   // VECTORS
@@ -1176,13 +1323,24 @@
         reg_expect(STATUS_ADDRESS, BUSY, "enable written twice");
       end
     join
-    stop_and_drain();
-    check_dwell_over("partial_a dwell over");
+    reg_write(CTRL_ADDRESS, 32'h0);
+    reg_write(CTRL_ADDRESS, 32'h1);
+    reg_expect(STATUS_ADDRESS, BUSY | START_HELD, "next start held while partial_a drains");
+    reg_expect(CTRL_ADDRESS, 32'h0, "next start held while partial_a drains");
+    wait_start_taken("partial_a dwell over");
+    check_result_count();
+    reg_expect(STATUS_ADDRESS, BUSY | DONE, "partial_a dwell over, next dwell running");
+    reg_write(STATUS_ADDRESS, DONE);
 
-    // second dwell
-    run_dwell("partial_c", 1, 3);
+    // second dwell, started by the held start
+    load_case("partial_c");
+    expect_results(CHECK, window_count * CELLS);
+    stream_samples(sample_count, 1, 3);
+    reg_expect(STATUS_ADDRESS, BUSY, "partial_c dwell from the held start");
+    stop_and_drain();
+    check_dwell_over("partial_c dwell from the held start over");
 
-    // stop in the first block, then refused accesses while the block drains
+    // stop in the first block, then refused accesses and a cancelled start while the block drains
     refused_index = 'h34D;
     refused_address = FILTER_ADDRESS + 16'(refused_index);
     load_case("partial_b");
@@ -1196,8 +1354,13 @@
         reg_write(refused_address, {8'h00, ~filters[refused_index]});
         reg_expect(refused_address, 32'h0, "filter read while busy");
         reg_write(CTRL_ADDRESS, 32'h1);
-        reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERROR | START_REFUSED, "accesses while the stopped dwell drains");
+        reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERROR | START_HELD, "accesses while the stopped dwell drains");
+        reg_write(CTRL_ADDRESS, 32'h1);
+        reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERROR | START_REFUSED | START_HELD, "second start while one is held");
         reg_expect(CTRL_ADDRESS, 32'h0, "enable written while busy");
+        reg_write(CTRL_ADDRESS, 32'h0);
+        reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERROR | START_REFUSED, "held start cancelled");
+        reg_expect(CTRL_ADDRESS, 32'h0, "held start cancelled");
       end
     join
     wait_idle(DRAIN_TIMEOUT_NS);
@@ -1219,7 +1382,7 @@
     idle_cycles(int'(LATENCY_BUDGET));
     check_idle_status("done cleared after the stopped dwell");
 
-    // the refused start left no dwell behind
+    // the cancelled start left no dwell behind
     run_dwell("partial_c", 1, 3);
   endtask
 
@@ -1308,20 +1471,37 @@
     reg_write(STATUS_ADDRESS, ACCESS_ERROR);
     check_idle_status("access_error cleared");
 
-    // refused start while a short dwell drains
+    // start held while a short dwell drains, a second one refused
     load_case("partial_b");
     expect_results(SHAPE, window_count * CELLS);
     reg_write(CTRL_ADDRESS, 32'h1);
     stream_samples(sample_count, 1, 3);
     reg_write(CTRL_ADDRESS, 32'h0);
     reg_write(CTRL_ADDRESS, 32'h1);
-    reg_expect(STATUS_ADDRESS, BUSY | START_REFUSED, "enable written while the dwell drains");
+    reg_expect(STATUS_ADDRESS, BUSY | START_HELD, "enable written while the dwell drains");
     reg_expect(CTRL_ADDRESS, 32'h0, "enable written while the dwell drains");
-    wait_idle(DRAIN_TIMEOUT_NS);
+    reg_write(CTRL_ADDRESS, 32'hFFFF_FFFF);
+    reg_expect(STATUS_ADDRESS, BUSY | START_HELD | START_REFUSED, "second start while one is held");
+    reg_expect(CTRL_ADDRESS, 32'h0, "second start while one is held");
+
+    // start_held is read only
+    reg_write(STATUS_ADDRESS, START_HELD | START_REFUSED);
+    reg_expect(STATUS_ADDRESS, BUSY | START_HELD, "STATUS written with bit 5 set");
+
+    // filter access while a start is held
+    reg_write(address, {8'h00, ~words[5][5]});
+    reg_expect(address, 32'h0, "filter read while a start is held");
+    reg_expect(STATUS_ADDRESS, BUSY | START_HELD | ACCESS_ERROR, "filter access while a start is held");
+
+    // the held start takes effect once the drain is over
+    wait_start_taken("partial_b dwell over");
     check_result_count();
-    reg_expect(STATUS_ADDRESS, START_REFUSED | DONE, "start_refused after the drain");
-    reg_write(STATUS_ADDRESS, START_REFUSED | BUSY);
-    check_dwell_over("start_refused cleared");
+    reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERROR | DONE, "held start taken");
+    reg_write(CTRL_ADDRESS, 32'h0);
+    wait_idle(DRAIN_TIMEOUT_NS);
+    reg_expect(address, {8'h00, words[5][5]}, "filter word written while a start was held");
+    reg_write(STATUS_ADDRESS, ACCESS_ERROR | START_HELD | BUSY);
+    check_dwell_over("dwell from the held start over");
 
     value = 24'($urandom);
     reg_write(FILTER_ADDRESS + 16'h07FF, {8'h00, value});
@@ -1408,9 +1588,34 @@
     held_read_sweep();
     changed_bus_sweep();
 
+    // core reset in a STATUS read with a start held, which the reset clears
+    expect_results(SHAPE, CELLS);
+    hold_start("start held before the core reset");
+    fork
+      reg_transfer(1'b0, STATUS_ADDRESS, 32'h0, data, acknowledged);
+      begin
+        @(negedge port_clk);
+        #(real'($urandom_range(0, 100000)) / 1000.0);
+        monitor_mode = IGNORE;
+        pulse_core_reset(0.0);
+        monitor_mode = QUIET;
+      end
+    join
+    if (!acknowledged)
+      fail("status read cut by the core reset with a start held was not completed");
+    else if (data !== (ack_seen_ns > core_reset_rise_ns ? 32'h0 : BUSY | START_HELD))
+      fail($sformatf("STATUS read 0x%08h across the core reset with a start held, acknowledged %0s", data,
+                     ack_seen_ns > core_reset_rise_ns ? "after it" : "before it"));
+    reg_expect(STATUS_ADDRESS, 32'h0, "first access after the core reset with a start held");
+    reg_expect(CTRL_ADDRESS, 32'h0, "first access after the core reset with a start held");
+    idle_cycles(int'(LATENCY_BUDGET));
+    check_idle_status("no dwell from the start held across the core reset");
+
     // request held across the core reset, the second time with done set
     held_enable_write(1'b0);
     held_enable_write(1'b1);
+    held_enable_write(1'b0, 1'b1);
+    held_enable_write(1'b1, 1'b1);
 
     // the block works again, with done set by a dwell with no sample before its start
     timing_checked = 1'b1;
@@ -1526,6 +1731,29 @@
     reg_write(STATUS_ADDRESS, ACCESS_ERROR);
     reg_expect(STATUS_ADDRESS, DONE, "done after the port reset");
 
+    // port reset in a second start while one is held, which the core keeps
+    expect_results(SHAPE, CELLS);
+    hold_start("start held before the port reset");
+    fork
+      reg_transfer(1'b1, CTRL_ADDRESS, 32'h1, data, acknowledged);
+      begin
+        @(negedge port_clk);
+        pulse_port_reset(real'($urandom_range(0, 150000)) / 1000.0);
+      end
+    join
+    timing_checked = 1'b0;
+    reg_read(STATUS_ADDRESS, data);
+    timing_checked = 1'b1;
+    if (data !== (BUSY | DONE | START_HELD | START_REFUSED) && (acknowledged || data !== (BUSY | DONE | START_HELD)))
+      fail($sformatf("STATUS 0x%08h after the port reset in a second start, acknowledged %b", data, acknowledged));
+    reg_expect(CTRL_ADDRESS, 32'h0, "start held through the port reset");
+    wait_start_taken("start held through the port reset");
+    check_result_count();
+    reg_write(CTRL_ADDRESS, 32'h0);
+    wait_idle(DRAIN_TIMEOUT_NS);
+    reg_write(STATUS_ADDRESS, START_REFUSED);
+    reg_expect(STATUS_ADDRESS, DONE, "done after the start held through the port reset");
+
     // done kept through a port reset while idle
     pulse_port_reset(0.0);
     timing_checked = 1'b0;
@@ -1654,7 +1882,7 @@
       $display("stop sweep: samples taken up to %0d cycles into the stop write", last_taken);
     check_idle_status("after the stop sweep");
 
-    // STATUS.done cleared in the cycle that sets it
+    // accesses at the end of a drain, with and without a start held
     collision_sweep();
     check_idle_status("after the collision sweep");
 
