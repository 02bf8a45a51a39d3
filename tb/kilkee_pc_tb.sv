// Self-checking testbench of the Kilkee-PC top level.
`timescale 1ns / 1ps

module kilkee_pc_tb;

  // REGISTER MAP

  localparam logic [15:0] CTRL_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;
  localparam logic [15:0] ID_ADDRESS = 16'h0002;
  localparam logic [15:0] FILTER_ADDRESS = 16'h1000;
  localparam int DATA_WIDTH = 14;                // default of kilkee_pc, and the width of the vectors
  localparam logic [31:0] ID_VALUE = {16'h4B50, 8'h01, 8'(DATA_WIDTH)};

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] OVERRUN = 32'h2;
  localparam logic [31:0] ACCESS_ERROR = 32'h4;
  localparam logic [31:0] START_REFUSED = 32'h8;

  // LIMITS

  localparam int CELLS = 128;
  localparam int RING_SLOTS = 4;
  localparam longint HISTORY_DROP_DELAY = 640;   // cycles after block 0: window 1 in its first pass
  localparam int MAX_SAMPLES = 2048;
  localparam int MAX_RESULTS = 2048;
  localparam int FILTER_WORDS = 2048;
  localparam longint LATENCY_BUDGET = 1300;
  localparam longint WINDOW_PERIOD = 512;
  localparam real CLK_REG_PERIOD = 25.0;
  localparam real CORE_RESET_NS = 200.0;
  localparam real PORT_RESET_NS = 400.0;
  localparam real DRAIN_TIMEOUT_NS = 100000.0;
  localparam int ACK_TIMEOUT = 100;              // port clock cycles
  localparam int TRANSFER_LIMIT = 16;            // clk_reg cycles covered by the minimum rst_reg_n
  localparam int CORE_SWEEP_STEPS = 56;
  localparam int PORT_SWEEP_STEPS = 56;
  localparam int READ_SWEEP_STEPS = 40;
  localparam int STOP_SWEEP_STEPS = 12;
  localparam int CUT_SWEEP_STEPS = 24;           // quarter cycles of clk after the request
  localparam int HELD_READ_STEPS = 44;           // fifths of a clk_reg cycle after the request
  localparam int CHANGED_BUS_STEPS = 20;         // fifths of a clk_reg cycle after the acknowledge
  localparam int ACK_EDGES_IN_RESET = 2;         // edges of a core reset that may still raise reg_ack

  typedef enum {QUIET, CHECK, SHAPE, IGNORE} monitor_mode_t;

  // DUT

  logic clk;
  logic rst_n;
  logic clk_reg;
  logic rst_reg_n;
  logic smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic res_valid;
  logic [23:0] res_data;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;
  logic port_clk;

  kilkee_pc dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .res_valid(res_valid),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The register port runs on clk while test_mode is 1.
  assign port_clk = test_mode ? clk : clk_reg;

  // BENCH STATE

  real period_ns;
  int unsigned seed;
  string test_name;
  int failures;
  longint cycle;

  logic [23:0] filters [0:FILTER_WORDS-1];        // as loaded into the block
  logic [23:0] case_filters [0:FILTER_WORDS-1];
  logic [31:0] samples [0:MAX_SAMPLES-1];
  logic [23:0] expected [0:MAX_RESULTS-1];
  logic [31:0] info [0:1];
  string case_name;
  int sample_count;
  int window_count;

  longint sample_cycle [0:MAX_SAMPLES-1];
  longint result_cycle [0:MAX_RESULTS-1];
  int samples_sent;
  real last_result_ns;

  monitor_mode_t monitor_mode;
  bit monitor_armed;
  int result_index;
  int result_total;

  real core_reset_fall_ns;
  real core_reset_rise_ns;
  real port_reset_fall_ns;
  logic previous_ack;
  logic edge_req;                                // reg_req at the last port clock edge
  int core_reset_edges;                          // port clock edges since rst_n fell

  bit timing_checked;
  int transfer_cycles;
  real ack_seen_ns;
  real transfer_end_ns;
  int register_cycles_max;
  int readback_cycles_max;
  logic [31:0] last_read_data;
  bit read_data_held;
  bit decoy_armed;                               // bus after a cut transfer: a write of decoy_data
  logic [15:0] decoy_address;
  logic [31:0] decoy_data;

  // REPORTING

  task automatic fail(input string message);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL %0t [%s] %s", $realtime, test_name, message);
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
      $fatal(1, "kilkee_pc_tb: %0d checks failed", failures);
    end
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // CLOCKS

  always @(posedge clk) cycle <= cycle + 1;

  task automatic start_clocks();
    real phase;

    phase = real'($urandom_range(0, 24999)) / 1000.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      if (!test_mode) begin
        #(phase);
        forever #(CLK_REG_PERIOD / 2.0) clk_reg = ~clk_reg;
      end
    join_none
  endtask

  // RESETS

  task automatic pulse_core_reset(input real delay_ns);
    #(delay_ns);
    rst_n = 1'b0;
    core_reset_fall_ns = $realtime;
    read_data_held = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    core_reset_rise_ns = $realtime;
  endtask

  task automatic pulse_port_reset(input real delay_ns);
    #(delay_ns);
    rst_reg_n = 1'b0;
    port_reset_fall_ns = $realtime;
    read_data_held = 1'b0;
    #(PORT_RESET_NS);
    rst_reg_n = 1'b1;
  endtask

  // Both fall together, and each rises after its own minimum length.
  task automatic pulse_both_resets(input real delay_ns);
    #(delay_ns);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_fall_ns = $realtime;
    port_reset_fall_ns = $realtime;
    read_data_held = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    core_reset_rise_ns = $realtime;
    #(PORT_RESET_NS - CORE_RESET_NS);
    rst_reg_n = 1'b1;
  endtask

  // Both fall together and rise together after the longer minimum length.
  task automatic pulse_joint_resets(input real delay_ns);
    #(delay_ns);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_fall_ns = $realtime;
    port_reset_fall_ns = $realtime;
    read_data_held = 1'b0;
    #(PORT_RESET_NS);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    core_reset_rise_ns = $realtime;
  endtask

  // The resets fall before the first clock edge, so that no edge acts on the simulator's start state.
  task automatic power_up();
    #(1.0);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_fall_ns = $realtime;
    port_reset_fall_ns = $realtime;
    monitor_armed = 1'b1;
    #(500.0 + real'($urandom_range(0, 30000)) / 1000.0);
    rst_n = 1'b1;
    core_reset_rise_ns = $realtime;
    #(real'($urandom_range(0, 30000)) / 1000.0);
    rst_reg_n = 1'b1;
    repeat (4) @(negedge port_clk);
  endtask

  // The block starts from whatever state the simulator gave it. Both resets fall before the first clock edge, so
  // that no edge acts on that state, and are held at their minimum lengths only.
  task automatic power_up_random();
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    #(1.0);
    monitor_armed = 1'b1;
    pulse_both_resets(0.0);
  endtask

  // RESULT MONITOR

  always @(negedge clk) begin
    if (monitor_armed) begin
      if (!rst_n) begin
        if ($realtime - core_reset_fall_ns > 3.0 * period_ns && res_valid !== 1'b0)
          fail("res_valid is not 0 during the core reset");
      end else begin
        if ($isunknown(res_valid))
          fail("res_valid is unknown");
        case (monitor_mode)
          QUIET: begin
            if (res_valid === 1'b1)
              fail($sformatf("unexpected result 0x%06h outside a dwell", res_data));
          end
          CHECK, SHAPE: take_result();
          default: ;
        endcase
      end
    end
  end

  task automatic take_result();
    int position;

    position = result_index % CELLS;
    if (res_valid !== 1'b1) begin
      if (position != 0 && result_index < result_total)
        fail($sformatf("%s: burst of window %0d broken after cell %0d", case_name, result_index / CELLS, position - 1));
      return;
    end
    if (result_index >= result_total) begin
      fail($sformatf("%s: result 0x%06h beyond the %0d expected", case_name, res_data, result_total));
      return;
    end
    if (res_data[23] !== (position == 0))
      fail($sformatf("%s: window %0d cell %0d has window_start %b", case_name, result_index / CELLS, position, res_data[23]));
    if (monitor_mode == CHECK && res_data !== expected[result_index])
      fail($sformatf("%s: window %0d cell %0d is 0x%06h, expected 0x%06h", case_name, result_index / CELLS, position,
                     res_data, expected[result_index]));
    result_cycle[result_index] = cycle;
    last_result_ns = $realtime;
    result_index++;
  endtask

  task automatic expect_results(input monitor_mode_t mode, input int total);
    result_index = 0;
    result_total = total;
    monitor_mode = mode;
  endtask

  task automatic check_result_count();
    if (result_index != result_total)
      fail($sformatf("%s: %0d results, expected %0d", case_name, result_index, result_total));
    else if (monitor_mode == CHECK)
      $display("%s: %0d results checked", case_name, result_index);
    monitor_mode = QUIET;
  endtask

  // REGISTER PORT WATCH

  // reg_req is taken at the rising edge of the port clock, as the block takes it, and reg_ack at the falling edge,
  // so that the master's changes on the falling edge never race the watch.
  always @(posedge port_clk) begin
    edge_req = reg_req;
    if (rst_n)
      core_reset_edges = 0;
    else
      core_reset_edges++;
  end

  // The port side sees the core reset through a two-flop synchronizer, so an access that the core finished just
  // before rst_n fell may still be acknowledged at the first two edges of the reset, and none after them.
  always @(negedge port_clk) begin
    if (monitor_armed) begin
      if (!rst_reg_n && $realtime - port_reset_fall_ns > CLK_REG_PERIOD && reg_ack !== 1'b0)
        fail("reg_ack is not 0 during the register-port reset");
      if (rst_reg_n && $realtime - port_reset_fall_ns > PORT_RESET_NS) begin
        if ($isunknown(reg_ack))
          fail("reg_ack is unknown");
        if (reg_ack === 1'b1 && previous_ack === 1'b0) begin
          if (edge_req !== 1'b1)
            fail("reg_ack rose while reg_req was 0");
          if (!rst_n && core_reset_edges > ACK_EDGES_IN_RESET)
            fail($sformatf("reg_ack rose at clk_reg edge %0d of the core reset", core_reset_edges));
        end
        if (previous_ack === 1'b1 && edge_req === 1'b0 && reg_ack !== 1'b0)
          fail("reg_ack still 1 after a clk_reg edge that saw reg_req 0");
        if (previous_ack === 1'b1 && edge_req === 1'b1 && reg_ack !== 1'b1)
          fail($sformatf("reg_ack fell while reg_req was 1%s", rst_n ? "" : ", in the core reset"));
      end
    end
    previous_ack = reg_ack;
  end

  // REGISTER MASTER

  task automatic scramble_bus();
    if (decoy_armed) begin
      reg_we = 1'b1;
      reg_addr = decoy_address;
      reg_wdata = decoy_data;
    end else begin
      reg_we = 1'($urandom);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
    end
  endtask

  // Four-phase transfer driven and sampled on the falling edge of the port clock. A transfer that follows another
  // at once raises its request on the edge that saw reg_ack fall, otherwise on the next falling edge. A register-port
  // reset ends it at once, as it would end the master, and acknowledged tells whether the block had answered by then.
  task automatic reg_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acknowledged);
    int waited;

    acknowledged = 1'b0;
    read_data = 32'h0;
    if ($realtime != transfer_end_ns)
      @(negedge port_clk);
    if (rst_reg_n !== 1'b1)
      fatal("transfer started during the register-port reset");
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b before the request to 0x%04h", reg_ack, address));

    // request
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge port_clk);
      waited++;
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        scramble_bus();
        return;
      end
      if (waited > ACK_TIMEOUT)
        fatal($sformatf("no acknowledge for %s 0x%04h", write ? "write" : "read", address));
    end while (reg_ack !== 1'b1);

    // acknowledge
    acknowledged = 1'b1;
    ack_seen_ns = $realtime;
    transfer_cycles = waited;
    if (write) begin
      if (read_data_held && reg_rdata !== last_read_data)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h in a write", last_read_data, reg_rdata));
    end else begin
      read_data = reg_rdata;
      last_read_data = reg_rdata;
      read_data_held = 1'b1;
    end
    reg_req = 1'b0;
    scramble_bus();

    // release
    waited = 0;
    do begin
      @(negedge port_clk);
      waited++;
      if (!rst_reg_n)
        return;
      if (waited > ACK_TIMEOUT)
        fatal($sformatf("reg_ack stayed high after the transfer to 0x%04h", address));
    end while (reg_ack !== 1'b0);
    transfer_end_ns = $realtime;
  endtask

  task automatic check_transfer_time(input logic write, input logic [15:0] address);
    if (!timing_checked)
      return;
    if (transfer_cycles > TRANSFER_LIMIT)
      fail($sformatf("transfer to 0x%04h took %0d clk_reg cycles", address, transfer_cycles));
    if (!write && address[15:11] == FILTER_ADDRESS[15:11]) begin
      if (transfer_cycles > readback_cycles_max)
        readback_cycles_max = transfer_cycles;
    end else if (transfer_cycles > register_cycles_max) begin
      register_cycles_max = transfer_cycles;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;

    reg_transfer(1'b1, address, data, unused, acknowledged);
    if (!acknowledged)
      fail($sformatf("write to 0x%04h cut short", address));
    check_transfer_time(1'b1, address);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit acknowledged;

    reg_transfer(1'b0, address, 32'h0, data, acknowledged);
    if (!acknowledged)
      fail($sformatf("read of 0x%04h cut short", address));
    check_transfer_time(1'b0, address);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;

    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic wait_idle(input real timeout_ns);
    logic [31:0] status;
    real start_ns;

    start_ns = $realtime;
    do begin
      reg_read(STATUS_ADDRESS, status);
      if ($realtime - start_ns > timeout_ns)
        fatal($sformatf("STATUS.busy still set %0.0f ns after the stop", timeout_ns));
    end while (status[0] !== 1'b0);
  endtask

  task automatic register_pause();
    repeat ($urandom_range(0, 3)) @(negedge port_clk);
  endtask

  task automatic wait_ack(input logic level, input string what);
    int waited;

    waited = 0;
    do begin
      @(negedge port_clk);
      waited++;
      if (waited > ACK_TIMEOUT)
        fatal($sformatf("reg_ack did not become %b: %s", level, what));
    end while (reg_ack !== level);
  endtask

  // TRANSFERS ACROSS RESETS

  // CTRL.enable written 1 with reg_req held high across a core reset, which falls before the acknowledge or after
  // it. A write cut by the reset is carried out after it, so a dwell runs afterwards. A write acknowledged before
  // the reset keeps its acknowledge through it and is not repeated, and the reset has stopped the dwell that it
  // started, so CTRL and STATUS read 0 afterwards.
  task automatic held_enable_write(input bit after_ack);
    string what;

    what = after_ack ? "enable write acknowledged before the core reset" : "enable write cut by the core reset";
    if ($realtime != transfer_end_ns)
      @(negedge port_clk);
    reg_we = 1'b1;
    reg_addr = CTRL_ADDRESS;
    reg_wdata = 32'h1;
    reg_req = 1'b1;

    // request held through the reset
    if (after_ack) begin
      wait_ack(1'b1, what);
      repeat ($urandom_range(0, 3)) @(negedge port_clk);
    end
    pulse_core_reset(after_ack ? 0.0 : real'($urandom_range(0, 50000)) / 1000.0);
    if (reg_ack !== after_ack)
      fail($sformatf("reg_ack is %b as the core leaves reset: %s", reg_ack, what));
    if (after_ack) begin
      repeat ($urandom_range(4, 7)) @(negedge port_clk);
    end else begin
      wait_ack(1'b1, what);
    end
    reg_req = 1'b0;
    scramble_bus();
    wait_ack(1'b0, what);
    transfer_end_ns = $realtime;

    // dwell stopped by the reset, or started after it
    if (after_ack) begin
      check_idle_status({what, ", not repeated"});
    end else begin
      reg_expect(CTRL_ADDRESS, 32'h1, what);
      reg_expect(STATUS_ADDRESS, BUSY, what);
      reg_write(CTRL_ADDRESS, 32'h0);
      wait_idle(DRAIN_TIMEOUT_NS);
      check_idle_status({what, ", dwell stopped"});
    end
  endtask

  // A STATUS read whose master keeps reg_req high past the acknowledge while rst_n falls, then lets it go and
  // raises an ID read and a CTRL.enable write at once. The request falls from four cycles before the end of the
  // reset to seven after it, or at the acknowledge if that comes later. The span after the reset covers the time
  // that a port taking the held bus again would need for that access.
  task automatic held_read_sweep();
    logic [31:0] data;
    real request_ns;
    real reset_delay_ns;
    real release_ns;
    int before_count;
    int during_count;
    int after_count;
    int released_in_reset;
    string what;

    before_count = 0;
    during_count = 0;
    after_count = 0;
    released_in_reset = 0;
    for (int step = 0; step < HELD_READ_STEPS; step++) begin
      what = $sformatf("STATUS read held across the core reset, step %0d", step);
      @(negedge port_clk);
      request_ns = $realtime;
      reset_delay_ns = (real'(step) + 0.4) * CLK_REG_PERIOD / 5.0;
      release_ns = request_ns + reset_delay_ns + CORE_RESET_NS + real'(step % 12 - 4) * CLK_REG_PERIOD;
      fork
        pulse_core_reset(reset_delay_ns);
        begin
          reg_we = 1'b0;
          reg_addr = STATUS_ADDRESS;
          reg_wdata = $urandom;
          reg_req = 1'b1;
          wait_ack(1'b1, what);
          data = reg_rdata;
          if (rst_n === 1'b0 && core_reset_edges > 0)
            during_count++;
          else if (rst_n === 1'b1 && core_reset_fall_ns > request_ns)
            after_count++;
          else
            before_count++;
          while ($realtime < release_ns)
            @(negedge port_clk);
          released_in_reset += int'(rst_n === 1'b0);
          reg_req = 1'b0;
          scramble_bus();
          wait_ack(1'b0, what);
          transfer_end_ns = $realtime;
        end
      join
      if (data !== 32'h0)
        fail($sformatf("%s: STATUS read 0x%08h", what, data));

      // next requests at once
      reg_expect(ID_ADDRESS, ID_VALUE, {what, ", ID read next"});
      reg_write(CTRL_ADDRESS, 32'h1);
      reg_expect(CTRL_ADDRESS, 32'h1, {what, ", enable written next"});
      reg_expect(STATUS_ADDRESS, BUSY, {what, ", enable written next"});
      reg_write(CTRL_ADDRESS, 32'h0);
      wait_idle(DRAIN_TIMEOUT_NS);
      check_idle_status({what, ", dwell stopped"});
    end
    $display("held read sweep: %0d reads acknowledged before the core reset, %0d at its first edges, %0d after it",
             before_count, during_count, after_count);
    $display("held read sweep: %0d requests let go during the core reset", released_in_reset);
    if (before_count == 0 || during_count == 0 || after_count == 0 || released_in_reset == 0)
      fail("held read sweep missed an acknowledge before, in or after the core reset, or a request let go in it");
  endtask

  // An ID read whose master keeps reg_req high after the acknowledge and puts a CTRL.enable write on the bus, as
  // it may once reg_ack has risen. rst_n falls in the four clk_reg cycles after the acknowledge, and the master
  // lets go of reg_req 3 to 6 cycles after the reset, around the edge at which a port taking that bus would start.
  task automatic changed_bus_sweep();
    logic [31:0] control;
    string what;

    for (int step = 0; step < CHANGED_BUS_STEPS; step++) begin
      what = $sformatf("bus changed after the acknowledge, core reset at step %0d", step);
      @(negedge port_clk);
      reg_we = 1'b0;
      reg_addr = ID_ADDRESS;
      reg_wdata = $urandom;
      reg_req = 1'b1;
      wait_ack(1'b1, what);
      if (reg_rdata !== ID_VALUE)
        fail($sformatf("%s: ID read 0x%08h", what, reg_rdata));
      reg_we = 1'b1;
      reg_addr = CTRL_ADDRESS;
      reg_wdata = 32'h1;
      pulse_core_reset((real'(step) + 0.4) * CLK_REG_PERIOD / 5.0);
      if (reg_ack !== 1'b1)
        fail($sformatf("%s: reg_ack is %b as the core leaves reset", what, reg_ack));
      repeat (3 + step % 4) @(negedge port_clk);
      reg_req = 1'b0;
      wait_ack(1'b0, what);
      transfer_end_ns = $realtime;

      // no access from the bus
      reg_read(CTRL_ADDRESS, control);
      reg_expect(STATUS_ADDRESS, 32'h0, what);
      if (control !== 32'h0) begin
        fail($sformatf("%s: CTRL reads 0x%08h", what, control));
        reg_write(CTRL_ADDRESS, 32'h0);
        wait_idle(DRAIN_TIMEOUT_NS);
      end
    end
  endtask

  // A filter write cut by a port reset, swept in quarter cycles of clk. The master drives a write of a decoy word
  // to the other half of the same RAM word as soon as it sees the reset, and no request ever carries it, so the
  // decoy half keeps its word whether or not the core took the cut write. It runs in test mode because only with
  // the port side on clk can a bus change reach the core's copy of the holding registers.
  task automatic cut_write_sweep();
    logic [31:0] data;
    logic [23:0] old_value;
    logic [23:0] old_decoy;
    logic [23:0] cut_value;
    logic [15:0] address;
    bit acknowledged;
    int taken_count;

    taken_count = 0;
    for (int step = 0; step < CUT_SWEEP_STEPS; step++) begin
      address = FILTER_ADDRESS + 16'($urandom_range(0, FILTER_WORDS / 2 - 1));
      old_value = 24'($urandom);
      old_decoy = 24'($urandom);
      cut_value = ~old_value;
      decoy_address = address + 16'h0400;
      decoy_data = {8'h00, ~old_decoy};
      reg_write(address, {8'h00, old_value});
      reg_write(decoy_address, {8'h00, old_decoy});
      @(negedge port_clk);
      decoy_armed = 1'b1;
      fork
        reg_transfer(1'b1, address, {8'h00, cut_value}, data, acknowledged);
        begin
          @(negedge port_clk);
          pulse_port_reset((real'(step) + 0.5) * period_ns / 4.0);
        end
      join
      decoy_armed = 1'b0;

      reg_read(address, data);
      if (data === {8'h00, cut_value})
        taken_count++;
      else if (acknowledged || data !== {8'h00, old_value})
        fail($sformatf("write cut by the port reset at step %0d left 0x%08h (old 0x%06h, new 0x%06h)", step, data,
                       old_value, cut_value));
      reg_expect(decoy_address, {8'h00, old_decoy}, $sformatf("decoy half after the write cut at step %0d", step));
    end
    $display("cut write sweep: %0d of %0d cut writes taken by the core", taken_count, CUT_SWEEP_STEPS);
  endtask

  // VECTORS

  task automatic load_case(input string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    info[0] = 32'h0;
    info[1] = 32'h0;
    $readmemh({folder, "info.hex"}, info);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "expected.hex"}, expected);
    sample_count = int'(info[0]);
    window_count = int'(info[1]);
    if (sample_count < 1 || sample_count > MAX_SAMPLES || window_count != (sample_count + CELLS - 1) / CELLS)
      fatal($sformatf("case %s: %0d samples and %0d windows do not fit", name, sample_count, window_count));
  endtask

  task automatic load_filters();
    int index;

    for (index = 0; index < FILTER_WORDS; index++)
      reg_write(FILTER_ADDRESS + 16'(index), {8'($urandom), filters[index]});

    // readback of four bins of every hypothesis
    for (int k = 0; k < 32; k++) begin
      index = k * 64 + $urandom_range(0, 63);
      reg_expect(FILTER_ADDRESS + 16'(index), {8'h00, filters[index]}, "filter readback after loading");
    end
  endtask

  // Words of a case's own filter file that differ from those loaded.
  task automatic load_case_filters(input string name);
    int changed;

    $readmemh({"tests/cases/", name, "/filters.hex"}, case_filters);
    changed = 0;
    for (int index = 0; index < FILTER_WORDS; index++)
      if (case_filters[index] !== filters[index]) begin
        reg_write(FILTER_ADDRESS + 16'(index), {8'($urandom), case_filters[index]});
        filters[index] = case_filters[index];
        changed++;
      end
    if (changed == 0)
      fatal($sformatf("case %s: filters equal to those loaded", name));
    $display("%s: %0d filter words reloaded", name, changed);
  endtask

  // SAMPLE DRIVER

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      smp_valid = 1'b0;
      smp_i = 16'($urandom);
      smp_q = 16'($urandom);
    end
  endtask

  // Samples offered while capture is off, one every four cycles, which the block must drop.
  task automatic stray_samples(input int count);
    repeat (count) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_i = 16'($urandom);
      smp_q = 16'($urandom);
      idle_cycles(3);
    end
    idle_cycles(1);
  endtask

  task automatic stream_samples(input int count, input int burst_length, input int gap_cycles);
    samples_sent = 0;
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_i = samples[n][31:16];
      smp_q = samples[n][15:0];
      sample_cycle[n] = cycle;
      samples_sent = n + 1;
      if ((n + 1) % burst_length == 0)
        idle_cycles(gap_cycles);
    end
    idle_cycles(1);
  endtask

  // Each block at a random pace: spacing of 1 to 3 cycles, or of 1 to 7 with random pauses. Sample n waits
  // until 512 cycles after sample n - 128, the port rule, so a fast block completes as the window before
  // it ends, and the others at irregular times.
  task automatic stream_irregular(input int count);
    int wait_cycles;
    int longest;

    samples_sent = 0;
    longest = 6;
    for (int n = 0; n < count; n++) begin
      if (n % CELLS == 0)
        longest = $urandom_range(0, 1) == 0 ? 2 : 6;
      if (n >= CELLS) begin
        wait_cycles = int'(sample_cycle[n - CELLS] + WINDOW_PERIOD - cycle - 1);
        if (wait_cycles > 0)
          idle_cycles(wait_cycles);
      end
      @(negedge clk);
      smp_valid = 1'b1;
      smp_i = samples[n][31:16];
      smp_q = samples[n][15:0];
      sample_cycle[n] = cycle;
      samples_sent = n + 1;
      if (longest > 2 && $urandom_range(0, 39) == 0)
        idle_cycles($urandom_range(8, 700));
      else
        idle_cycles($urandom_range(0, longest));
    end
    idle_cycles(1);
  endtask

  // DWELLS

  task automatic check_idle_status(input string what);
    reg_expect(STATUS_ADDRESS, 32'h0, what);
    reg_expect(CTRL_ADDRESS, 32'h0, what);
  endtask

  task automatic stop_and_drain();
    reg_write(CTRL_ADDRESS, 32'h0);
    wait_idle(DRAIN_TIMEOUT_NS);
    check_result_count();
  endtask

  task automatic run_dwell(input string name, input int burst_length, input int gap_cycles);
    load_case(name);
    expect_results(CHECK, window_count * CELLS);
    reg_write(CTRL_ADDRESS, 32'h1);
    fork
      stream_samples(sample_count, burst_length, gap_cycles);
      begin
        reg_expect(CTRL_ADDRESS, 32'h1, {name, " dwell running"});
        reg_expect(STATUS_ADDRESS, BUSY, {name, " dwell running"});
      end
    join
    stop_and_drain();
    check_idle_status({name, " dwell over"});
  endtask

  task automatic run_irregular_dwell(input string name);
    load_case(name);
    expect_results(CHECK, window_count * CELLS);
    reg_write(CTRL_ADDRESS, 32'h1);
    stream_irregular(sample_count);
    stop_and_drain();
    check_idle_status({name, " irregular dwell over"});
  endtask

  // Latency runs from the cycle of a window's last new sample on the port to the cycle of its last result.
  task automatic measure_windows(output longint latency_max, output longint spacing_max);
    longint latency;
    longint spacing;
    int last;

    latency_max = 0;
    spacing_max = 0;
    for (int w = 0; w < window_count; w++) begin
      last = w * CELLS + CELLS - 1;
      if (last < sample_count) begin
        latency = result_cycle[last] - sample_cycle[last];
        if (latency > latency_max)
          latency_max = latency;
      end
      if (w > 0) begin
        spacing = result_cycle[w * CELLS] - result_cycle[(w - 1) * CELLS];
        if (spacing > spacing_max)
          spacing_max = spacing;
      end
    end
  endtask

  // TESTS

  task automatic test_workload();
    longint latency_max;
    longint spacing_max;
    real start_ns;

    load_filters();
    start_ns = $realtime;
    run_dwell("workload", 1, 3);
    measure_windows(latency_max, spacing_max);
    $display("FIGURE window_cycles %0d", spacing_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", result_cycle[MAX_RESULTS - 1] - sample_cycle[0]);
    $display("FIGURE dwell_start_ns %0d", longint'(start_ns));
    $display("FIGURE dwell_end_ns %0d", longint'(last_result_ns));
    if (latency_max > LATENCY_BUDGET)
      fail($sformatf("latency %0d cycles over the budget of %0d", latency_max, LATENCY_BUDGET));
    if (spacing_max > WINDOW_PERIOD)
      fail($sformatf("windows %0d cycles apart at the nominal rate", spacing_max));
  endtask

  task automatic test_clipped();
    load_filters();
    stray_samples(40);
    run_dwell("clipped", 1, 3);

    // inverse transform clamped in both directions
    load_case_filters("saturate");
    run_dwell("saturate", 1, 3);
  endtask

  task automatic test_bursts();
    longint latency_max;
    longint spacing_max;
    longint spacing;
    int back_to_back;
    int odd_gaps;

    load_filters();
    run_dwell("workload", CELLS, 3 * CELLS);
    measure_windows(latency_max, spacing_max);
    $display("FIGURE burst_latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_BUDGET)
      fail($sformatf("latency %0d cycles with bursts, over the budget of %0d", latency_max, LATENCY_BUDGET));

    // irregular timing
    run_irregular_dwell("workload");
    measure_windows(latency_max, spacing_max);
    back_to_back = 0;
    odd_gaps = 0;
    for (int w = 1; w < window_count; w++) begin
      spacing = result_cycle[w * CELLS] - result_cycle[(w - 1) * CELLS];
      back_to_back += int'(spacing == WINDOW_PERIOD);
      odd_gaps += int'(spacing % 256 != 0);
    end
    $display("irregular: %0d windows back to back, %0d after odd gaps, latency up to %0d cycles", back_to_back,
             odd_gaps, latency_max);
    if (back_to_back == 0 || odd_gaps == 0)
      fail("irregular timing gave no back-to-back windows or no odd gaps");
    if (latency_max > LATENCY_BUDGET)
      fail($sformatf("latency %0d cycles with irregular timing, over the budget of %0d", latency_max, LATENCY_BUDGET));
  endtask

  task automatic test_overrun();
    logic [31:0] status;
    longint drop_cycle;

    load_filters();

    // Four blocks on consecutive cycles fill the ring without an overrun: the first window of a dwell reads no
    // previous block, so its two queued successors and the fourth block need only the three other slots.
    load_case("workload");
    expect_results(CHECK, RING_SLOTS * CELLS);
    reg_write(CTRL_ADDRESS, 32'h1);
    stream_samples(RING_SLOTS * CELLS, RING_SLOTS * CELLS, 0);
    reg_expect(STATUS_ADDRESS, BUSY, "four blocks on consecutive cycles");
    stop_and_drain();
    check_idle_status("four queued windows over");

    // ring at its limit
    expect_results(IGNORE, 0);
    reg_write(CTRL_ADDRESS, 32'h1);
    stream_samples(RING_SLOTS * CELLS, RING_SLOTS * CELLS, 0);
    reg_expect(STATUS_ADDRESS, BUSY, "ring full");

    // Window 0 is over and window 1 is in its first pass, so it still reads the slot of block 0 as its previous
    // block and blocks 1 to 3 are queued: the next sample has no slot.
    drop_cycle = sample_cycle[CELLS - 1] + HISTORY_DROP_DELAY;
    if (cycle >= drop_cycle)
      fatal("ring check too late for the first pass of window 1");
    while (cycle < drop_cycle)
      idle_cycles(1);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_i = samples[RING_SLOTS * CELLS][31:16];
    smp_q = samples[RING_SLOTS * CELLS][15:0];
    idle_cycles(1);
    reg_read(STATUS_ADDRESS, status);
    if (status !== (BUSY | OVERRUN))
      fail($sformatf("STATUS 0x%08h after a fifth block's first sample, expected overrun", status));

    // overrun is sticky
    reg_write(STATUS_ADDRESS, ~OVERRUN);
    reg_read(STATUS_ADDRESS, status);
    if (status[1] !== 1'b1)
      fail("overrun cleared by a write of 0 to its bit");
    reg_write(CTRL_ADDRESS, 32'h0);
    wait_idle(DRAIN_TIMEOUT_NS);
    monitor_mode = QUIET;
    reg_expect(STATUS_ADDRESS, OVERRUN, "overrun after the dwell");
    idle_cycles(1000);
    reg_expect(STATUS_ADDRESS, OVERRUN, "overrun while idle");
    reg_write(STATUS_ADDRESS, OVERRUN);
    reg_expect(STATUS_ADDRESS, 32'h0, "STATUS after clearing overrun");

    // clean dwell with no reset between
    run_dwell("partial_c", 1, 3);
  endtask

  task automatic test_dwell_stop();
    logic [15:0] refused_address;
    int refused_index;

    load_filters();

    // stop in the last block, with a second enable write on the way
    load_case("partial_a");
    expect_results(CHECK, window_count * CELLS);
    reg_write(CTRL_ADDRESS, 32'h1);
    fork
      stream_samples(sample_count, 1, 3);
      begin
        wait (samples_sent >= 300);
        reg_write(CTRL_ADDRESS, 32'h1);
        reg_expect(CTRL_ADDRESS, 32'h1, "enable written twice");
        reg_expect(STATUS_ADDRESS, BUSY, "enable written twice");
      end
    join
    stop_and_drain();
    check_idle_status("partial_a dwell over");

    // second dwell
    run_dwell("partial_c", 1, 3);

    // stop in the first block, then refused accesses while the block drains
    refused_index = 'h34D;
    refused_address = FILTER_ADDRESS + 16'(refused_index);
    load_case("partial_b");
    expect_results(CHECK, window_count * CELLS);
    reg_write(CTRL_ADDRESS, 32'h1);
    stream_samples(sample_count, 1, 3);
    reg_write(CTRL_ADDRESS, 32'h0);
    fork
      stray_samples(200);
      begin
        reg_write(refused_address, {8'h00, ~filters[refused_index]});
        reg_expect(refused_address, 32'h0, "filter read while busy");
        reg_write(CTRL_ADDRESS, 32'h1);
        reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERROR | START_REFUSED, "accesses while the stopped dwell drains");
        reg_expect(CTRL_ADDRESS, 32'h0, "enable written while busy");
      end
    join
    wait_idle(DRAIN_TIMEOUT_NS);
    check_result_count();
    reg_expect(STATUS_ADDRESS, ACCESS_ERROR | START_REFUSED, "sticky bits after the drain");
    reg_expect(refused_address, {8'h00, filters[refused_index]}, "filter word written while busy");

    // write 1 to clear, one bit at a time
    reg_write(STATUS_ADDRESS, START_REFUSED);
    reg_expect(STATUS_ADDRESS, ACCESS_ERROR, "after clearing start_refused");
    reg_write(STATUS_ADDRESS, ACCESS_ERROR | BUSY);
    check_idle_status("after clearing access_error");

    // the refused start left no dwell behind
    run_dwell("partial_c", 1, 3);
  endtask

  task automatic test_registers();
    logic [23:0] words [0:7][0:11];
    logic [23:0] value;
    logic [15:0] address;
    int bin_list [0:11];
    logic [15:0] unlisted [0:15];

    bin_list = '{0, 1, 2, 63, 64, 127, 128, 129, 200, 254, 255, 0};
    bin_list[11] = $urandom_range(3, 62);
    unlisted = '{16'h0003, 16'h0004, 16'h0007, 16'h0008, 16'h0010, 16'h0100, 16'h0800, 16'h0FFF,
                 16'h1800, 16'h1FFF, 16'h2000, 16'h3000, 16'h8000, 16'h9001, 16'hF002, 16'hFFFF};

    // reset values
    check_idle_status("after reset");
    reg_expect(ID_ADDRESS, ID_VALUE, "ID");
    reg_write(ID_ADDRESS, 32'h0);
    reg_expect(ID_ADDRESS, ID_VALUE, "ID after a write");

    // filter words of every hypothesis
    for (int h = 0; h < 8; h++)
      for (int i = 0; i < 12; i++) begin
        words[h][i] = 24'($urandom);
        reg_write(FILTER_ADDRESS + 16'(h * 256 + bin_list[i]), {8'($urandom), words[h][i]});
        register_pause();
      end
    for (int h = 0; h < 8; h++)
      for (int i = 0; i < 12; i++) begin
        reg_expect(FILTER_ADDRESS + 16'(h * 256 + bin_list[i]), {8'h00, words[h][i]}, "filter word");
        register_pause();
      end

    // each half of a shared word alone
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < 12; i += 3) begin
        words[l][i] = 24'($urandom);
        reg_write(FILTER_ADDRESS + 16'(l * 256 + bin_list[i]), {8'h00, words[l][i]});
        reg_expect(FILTER_ADDRESS + 16'(l * 256 + bin_list[i]), {8'h00, words[l][i]}, "lower half rewritten");
        reg_expect(FILTER_ADDRESS + 16'((l + 4) * 256 + bin_list[i]), {8'h00, words[l + 4][i]}, "upper half kept");
        words[l + 4][i] = 24'($urandom);
        reg_write(FILTER_ADDRESS + 16'((l + 4) * 256 + bin_list[i]), {8'hFF, words[l + 4][i]});
        reg_expect(FILTER_ADDRESS + 16'((l + 4) * 256 + bin_list[i]), {8'h00, words[l + 4][i]}, "upper half rewritten");
        reg_expect(FILTER_ADDRESS + 16'(l * 256 + bin_list[i]), {8'h00, words[l][i]}, "lower half kept");
      end

    // unlisted addresses
    for (int i = 0; i < 16; i++) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, "unlisted address");
    end
    check_idle_status("after writes to unlisted addresses");
    reg_expect(ID_ADDRESS, ID_VALUE, "ID after writes to unlisted addresses");
    for (int h = 0; h < 8; h++)
      for (int i = 0; i < 12; i++)
        reg_expect(FILTER_ADDRESS + 16'(h * 256 + bin_list[i]), {8'h00, words[h][i]}, "filter word after unlisted writes");

    // CTRL
    reg_write(CTRL_ADDRESS, 32'hFFFF_FFFE);
    check_idle_status("CTRL written with bit 0 clear");
    reg_write(CTRL_ADDRESS, 32'hFFFF_FFFF);
    reg_expect(CTRL_ADDRESS, 32'h1, "CTRL written with all ones");
    reg_expect(STATUS_ADDRESS, BUSY, "dwell started");
    reg_write(CTRL_ADDRESS, 32'h1);
    reg_expect(CTRL_ADDRESS, 32'h1, "enable written while enabled");
    reg_expect(STATUS_ADDRESS, BUSY, "enable written while enabled");

    // filter access while enabled
    address = FILTER_ADDRESS + 16'(5 * 256 + bin_list[5]);
    reg_write(address, {8'h00, ~words[5][5]});
    reg_expect(address, 32'h0, "filter read while enabled");
    reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERROR, "filter access while enabled");

    // a dwell with no sample ends with no window
    reg_write(CTRL_ADDRESS, 32'h0);
    wait_idle(DRAIN_TIMEOUT_NS);
    reg_expect(address, {8'h00, words[5][5]}, "filter word written while enabled");
    reg_expect(STATUS_ADDRESS, ACCESS_ERROR, "access_error after the dwell");
    reg_write(STATUS_ADDRESS, ~ACCESS_ERROR);
    reg_expect(STATUS_ADDRESS, ACCESS_ERROR, "access_error after clearing the other bits");
    reg_write(STATUS_ADDRESS, ACCESS_ERROR);
    check_idle_status("access_error cleared");

    // refused start while a short dwell drains
    load_case("partial_b");
    expect_results(SHAPE, window_count * CELLS);
    reg_write(CTRL_ADDRESS, 32'h1);
    stream_samples(sample_count, 1, 3);
    reg_write(CTRL_ADDRESS, 32'h0);
    reg_write(CTRL_ADDRESS, 32'h1);
    reg_expect(STATUS_ADDRESS, BUSY | START_REFUSED, "enable written while the dwell drains");
    reg_expect(CTRL_ADDRESS, 32'h0, "enable written while the dwell drains");
    wait_idle(DRAIN_TIMEOUT_NS);
    check_result_count();
    reg_expect(STATUS_ADDRESS, START_REFUSED, "start_refused after the drain");
    reg_write(STATUS_ADDRESS, START_REFUSED | BUSY);
    check_idle_status("start_refused cleared");

    value = 24'($urandom);
    reg_write(FILTER_ADDRESS + 16'h07FF, {8'h00, value});
    reg_expect(FILTER_ADDRESS + 16'h07FF, {8'h00, value}, "last filter word");

    $display("FIGURE register_ack_cycles %0d", register_cycles_max);
    $display("FIGURE readback_ack_cycles %0d", readback_cycles_max);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [23:0] value;
    logic [15:0] address;
    bit acknowledged;
    int carried;

    // reset during a dwell with a transfer in flight
    load_filters();
    load_case("workload");
    expect_results(CHECK, window_count * CELLS);
    reg_write(CTRL_ADDRESS, 32'h1);
    fork
      stream_samples(900, 1, 3);
      begin
        wait (samples_sent >= 700);
        fork
          reg_transfer(1'b0, STATUS_ADDRESS, 32'h0, data, acknowledged);
          begin
            @(negedge port_clk);
            #(real'($urandom_range(0, 150000)) / 1000.0);
            monitor_mode = IGNORE;
            pulse_core_reset(0.0);
            monitor_mode = QUIET;
          end
        join
        if (!acknowledged)
          fail("status read cut by the core reset was not completed");
        if (result_index < 2 * CELLS)
          fail($sformatf("only %0d results before the core reset", result_index));
        check_idle_status("after the core reset in a dwell");
      end
    join
    idle_cycles(600);
    check_idle_status("after samples offered with the dwell reset");

    // reset at each clk cycle of a filter write and of a read
    timing_checked = 1'b0;
    carried = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int step = 0; step < CORE_SWEEP_STEPS; step++) begin
        address = kind == 0 ? FILTER_ADDRESS + 16'((step * 41) % FILTER_WORDS) : ID_ADDRESS;
        value = 24'($urandom);
        @(negedge port_clk);
        fork
          reg_transfer(kind == 0, address, {8'($urandom), value}, data, acknowledged);
          begin
            @(negedge port_clk);
            pulse_core_reset(real'(step) * period_ns);
          end
        join
        if (!acknowledged)
          fail($sformatf("transfer to 0x%04h lost in the core reset at step %0d", address, step));
        if (kind == 1 && data !== ID_VALUE)
          fail($sformatf("ID read 0x%08h in the core reset at step %0d", data, step));
        if (kind == 0 && ack_seen_ns > core_reset_rise_ns) begin
          reg_expect(address, {8'h00, value}, $sformatf("filter write carried out after the core reset, step %0d", step));
          carried++;
        end
        register_pause();
      end
    $display("core reset sweep: %0d of %0d filter writes acknowledged after the reset", carried, CORE_SWEEP_STEPS);

    // first access after the core reset
    pulse_core_reset(0.0);
    reg_expect(ID_ADDRESS, ID_VALUE, "first access after the core reset");
    check_idle_status("after the core reset");
    value = 24'($urandom);
    pulse_core_reset(0.0);
    reg_write(FILTER_ADDRESS + 16'h0123, {8'h00, value});
    reg_expect(FILTER_ADDRESS + 16'h0123, {8'h00, value}, "first write after the core reset");

    // request held past its acknowledge across the core reset
    held_read_sweep();
    changed_bus_sweep();

    // request held across the core reset
    held_enable_write(1'b0);
    held_enable_write(1'b1);

    // the block works again
    timing_checked = 1'b1;
    load_filters();
    run_dwell("partial_c", 1, 3);
  endtask

  task automatic test_reset_port();
    logic [31:0] data;
    logic [23:0] old_a;
    logic [23:0] old_b;
    logic [23:0] cut_value;
    logic [23:0] new_value;
    logic [15:0] address_a;
    logic [15:0] address_b;
    bit acknowledged;
    int cut_count;
    int taken_count;

    // Word b is the other half of the filter RAM word that holds word a.
    cut_count = 0;
    taken_count = 0;
    for (int step = 0; step < PORT_SWEEP_STEPS; step++)
      for (int variation = 0; variation < 3; variation++) begin
        address_a = FILTER_ADDRESS + 16'(((step * 3 + variation) * 13) % 1024);
        address_b = address_a + 16'h0400;
        old_a = 24'($urandom);
        old_b = 24'($urandom);
        cut_value = 24'($urandom);
        new_value = 24'($urandom);
        timing_checked = 1'b1;
        reg_write(address_a, {8'h00, old_a});
        reg_write(address_b, {8'h00, old_b});
        timing_checked = 1'b0;
        @(negedge port_clk);
        fork
          reg_transfer(variation != 1, address_a, {8'($urandom), cut_value}, data, acknowledged);
          begin
            @(negedge port_clk);
            pulse_port_reset(real'(step) * period_ns);
          end
        join
        if (!acknowledged)
          cut_count++;
        case (variation)
          0: begin
            reg_read(address_a, data);
            if (!acknowledged && data === {8'h00, cut_value})
              taken_count++;
            if (data !== {8'h00, old_a} && data !== {8'h00, cut_value})
              fail($sformatf("write cut by the port reset at step %0d left 0x%08h (old 0x%06h, new 0x%06h)",
                             step, data, old_a, cut_value));
            if (acknowledged && data !== {8'h00, cut_value})
              fail($sformatf("acknowledged write lost in the port reset at step %0d", step));
            reg_write(address_a, {8'h00, new_value});
          end
          1: begin
            if (acknowledged && data !== {8'h00, old_a})
              fail($sformatf("readback 0x%08h before the port reset at step %0d, expected 0x%06h", data, step, old_a));
            reg_write(address_b, {8'h00, new_value});
          end
          default: reg_write(address_a, {8'h00, new_value});
        endcase
        timing_checked = 1'b1;
        if (variation == 1) begin
          reg_expect(address_b, {8'h00, new_value}, $sformatf("first write after the port reset, step %0d", step));
          reg_expect(address_a, {8'h00, old_a}, $sformatf("word read in the port reset, step %0d", step));
        end else begin
          reg_expect(address_a, {8'h00, new_value}, $sformatf("first write after the port reset, step %0d", step));
          reg_expect(address_b, {8'h00, old_b}, $sformatf("other half in the port reset, step %0d", step));
        end
      end
    $display("port reset sweep: %0d of %0d transfers cut, %0d cut writes taken by the core", cut_count,
             3 * PORT_SWEEP_STEPS, taken_count);

    // dwell carried on through a port reset
    load_filters();
    load_case("partial_a");
    expect_results(CHECK, window_count * CELLS);
    reg_write(CTRL_ADDRESS, 32'h1);
    fork
      stream_samples(sample_count, 1, 3);
      begin
        wait (samples_sent >= 200);
        fork
          reg_transfer(1'b0, STATUS_ADDRESS, 32'h0, data, acknowledged);
          begin
            @(negedge port_clk);
            pulse_port_reset(real'($urandom_range(0, 150000)) / 1000.0);
          end
        join
        timing_checked = 1'b0;
        reg_expect(CTRL_ADDRESS, 32'h1, "first access after the port reset in a dwell");
        timing_checked = 1'b1;
        reg_expect(STATUS_ADDRESS, BUSY, "STATUS after the port reset in a dwell");
      end
    join
    stop_and_drain();
    check_idle_status("partial_a dwell over");

    // core state kept through the port reset
    reg_write(CTRL_ADDRESS, 32'h1);
    reg_expect(FILTER_ADDRESS, 32'h0, "filter read while enabled");
    pulse_port_reset(0.0);
    timing_checked = 1'b0;
    reg_expect(CTRL_ADDRESS, 32'h1, "first access after the port reset");
    timing_checked = 1'b1;
    reg_expect(STATUS_ADDRESS, BUSY | ACCESS_ERROR, "STATUS kept through the port reset");
    reg_write(CTRL_ADDRESS, 32'h0);
    wait_idle(DRAIN_TIMEOUT_NS);
    reg_write(STATUS_ADDRESS, ACCESS_ERROR);
    check_idle_status("after the port reset");
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    bit acknowledged;

    // first access after the power-up reset
    timing_checked = 1'b0;
    reg_expect(ID_ADDRESS, ID_VALUE, "first access after both resets");
    timing_checked = 1'b1;
    check_idle_status("after both resets");

    // both resets in a filter read
    timing_checked = 1'b0;
    for (int step = 0; step < READ_SWEEP_STEPS; step++) begin
      @(negedge port_clk);
      fork
        reg_transfer(1'b0, FILTER_ADDRESS + 16'($urandom_range(0, FILTER_WORDS - 1)), 32'h0, data, acknowledged);
        begin
          @(negedge port_clk);
          pulse_joint_resets(real'(step) * period_ns);
        end
      join
      reg_expect(ID_ADDRESS, ID_VALUE, $sformatf("first access after both resets in a filter read, step %0d", step));
      check_idle_status($sformatf("after both resets in a filter read, step %0d", step));
    end
    timing_checked = 1'b1;

    load_filters();
    run_dwell("partial_c", 1, 3);

    // both resets during a dwell with a transfer in flight
    load_case("workload");
    expect_results(CHECK, window_count * CELLS);
    reg_write(CTRL_ADDRESS, 32'h1);
    fork
      stream_samples(900, 1, 3);
      begin
        wait (samples_sent >= 600);
        fork
          reg_transfer(1'b0, STATUS_ADDRESS, 32'h0, data, acknowledged);
          begin
            @(negedge port_clk);
            #(real'($urandom_range(0, 150000)) / 1000.0);
            monitor_mode = IGNORE;
            pulse_both_resets(0.0);
            monitor_mode = QUIET;
          end
        join
        if (result_index < CELLS)
          fail($sformatf("only %0d results before both resets", result_index));
        timing_checked = 1'b0;
        reg_expect(ID_ADDRESS, ID_VALUE, "first access after both resets in a dwell");
        timing_checked = 1'b1;
        check_idle_status("after both resets in a dwell");
      end
    join

    // the block works again
    load_filters();
    run_dwell("partial_a", 1, 3);
  endtask

  task automatic test_test_mode();
    int taken;
    int last_taken;
    int first_dropped;

    // Every flip-flop runs on clk and the reset synchronizers pass their pins straight through.
    timing_checked = 1'b0;
    check_idle_status("test mode after reset");
    reg_expect(ID_ADDRESS, ID_VALUE, "ID in test mode");
    load_filters();
    run_dwell("partial_c", 1, 3);

    // A lone sample offered at each clk cycle of the stop write: taken before the write takes effect, then
    // dropped. A taken sample is a partial block whose window keeps busy set until its last result.
    case_name = "stop sweep";
    last_taken = -1;
    first_dropped = -1;
    for (int offset = 0; offset < STOP_SWEEP_STEPS; offset++) begin
      reg_write(CTRL_ADDRESS, 32'h1);
      idle_cycles(8);
      expect_results(SHAPE, CELLS);
      fork
        reg_write(CTRL_ADDRESS, 32'h0);
        begin
          @(posedge reg_req);
          repeat (offset) @(negedge clk);
          smp_valid = 1'b1;
          smp_i = 16'($urandom);
          smp_q = 16'($urandom);
          idle_cycles(1);
        end
      join
      wait_idle(DRAIN_TIMEOUT_NS);
      taken = result_index;
      monitor_mode = QUIET;
      idle_cycles(int'(LATENCY_BUDGET) + 200);
      if (taken == CELLS) begin
        last_taken = offset;
        if (first_dropped >= 0)
          fail($sformatf("sample %0d cycles into the stop write taken after one at %0d was dropped", offset,
                         first_dropped));
      end else if (taken == 0) begin
        if (first_dropped < 0)
          first_dropped = offset;
      end else begin
        fail($sformatf("%0d results of a lone sample %0d cycles into the stop write", taken, offset));
      end
    end
    if (last_taken < 0 || first_dropped < 0)
      fail($sformatf("stop sweep: last sample taken at %0d, first dropped at %0d", last_taken, first_dropped));
    else
      $display("stop sweep: samples taken up to %0d cycles into the stop write", last_taken);
    check_idle_status("after the stop sweep");

    // port reset in a filter write
    cut_write_sweep();
    check_idle_status("after the cut write sweep");

    // resets
    pulse_core_reset(0.0);
    reg_expect(ID_ADDRESS, ID_VALUE, "first access after the core reset in test mode");
    check_idle_status("after the core reset in test mode");
    pulse_port_reset(0.0);
    reg_expect(ID_ADDRESS, ID_VALUE, "first access after the port reset in test mode");
  endtask

  // MAIN

  initial begin : main
    real watchdog_ns;

    failures = 0;
    monitor_armed = 1'b0;
    monitor_mode = QUIET;
    result_index = 0;
    result_total = 0;
    samples_sent = 0;
    last_result_ns = 0.0;
    cycle = 0;
    previous_ack = 1'b0;
    edge_req = 1'b0;
    core_reset_edges = 0;
    timing_checked = 1'b1;
    transfer_cycles = 0;
    ack_seen_ns = 0.0;
    transfer_end_ns = -1.0;
    register_cycles_max = 0;
    readback_cycles_max = 0;
    last_read_data = 32'h0;
    read_data_held = 1'b0;
    decoy_armed = 1'b0;
    decoy_address = 16'h0;
    decoy_data = 32'h0;
    core_reset_fall_ns = 0.0;
    core_reset_rise_ns = 0.0;
    port_reset_fall_ns = 0.0;
    $timeformat(-9, 1, " ns", 0);

    // options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    void'($urandom(seed));

    // ports at rest
    clk = 1'b0;
    clk_reg = 1'b0;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    smp_valid = 1'b0;
    smp_i = 16'h0;
    smp_q = 16'h0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    test_mode = test_name == "test_mode";
    scan_en = 1'b0;
    scan_in = 10'h0;

    $readmemh("tests/cases/filters.hex", filters);

    // watchdog
    case (test_name)
      "registers", "reset_port": watchdog_ns = 1.0e6;
      "reset_core", "reset_both": watchdog_ns = 3.0e6;
      default: watchdog_ns = 2.0e6;
    endcase
    fork
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none

    start_clocks();
    if (test_name == "reset_both")
      power_up_random();
    else
      power_up();

    case (test_name)
      "workload": test_workload();
      "clipped": test_clipped();
      "bursts": test_bursts();
      "overrun": test_overrun();
      "dwell_stop": test_dwell_stop();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_port": test_reset_port();
      "reset_both": test_reset_both();
      "test_mode": test_test_mode();
      default: fatal({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
