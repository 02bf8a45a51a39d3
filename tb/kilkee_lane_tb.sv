// Self-checking testbench of one Kilkee-PC lane, driven at its own ports.
`timescale 1ns / 1ps

module kilkee_lane_tb;

  // LIMITS

  localparam int POINTS = 256;
  localparam int CELLS = 128;
  localparam int LANES = 4;
  localparam int BINS = 256;
  localparam int MAX_FRAMES = 48;
  localparam int DWELL_FIRST = 16;         // the workload's dwell follows the single frames
  localparam int DWELL_FRAMES = 32;
  localparam int FILTER_SETS = 2;
  localparam int MAX_CYCLES = 32768;
  localparam int DRAIN_CYCLES = 600;

  // Point 0 on the bus to the lane's own result for cell 0: input register, filter read and its register,
  // two product stages, the inverse transform's 273, cells 0 to 127 and the 22 magnitude stages.
  localparam int RESULT_LATENCY = 2 + 1 + 2 + 273 + 128 + 22;
  localparam int READBACK_LATENCY = 4;     // bus register, RAM, read register, chain register
  localparam int FORWARD_LATENCY = 2;      // chain input and output registers
  localparam int QUEUE_DEPTH = 6;          // waits of 0 to 5 cycles

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_SPECTRUM = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  // DUT

  logic        clk;
  logic        rst_n;
  logic [1:0]  lane_id;
  logic [31:0] bc_data;
  logic [1:0]  bc_kind;
  logic [2:0]  bc_tag;
  logic        chain_in_valid;
  logic [23:0] chain_in_data;
  logic        chain_out_valid;
  logic [23:0] chain_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  kilkee_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(lane_id),
    .bc_data(bc_data),
    .bc_kind(bc_kind),
    .bc_tag(bc_tag),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VECTORS

  logic [23:0] filters [0:FILTER_SETS*8*BINS-1];
  logic [7:0]  frames [0:MAX_FRAMES-1];
  logic [31:0] spectra [0:MAX_FRAMES*POINTS-1];
  logic [23:0] neighbours [0:MAX_FRAMES*LANES*CELLS-1];
  logic [23:0] expected [0:MAX_FRAMES*LANES*CELLS-1];
  logic [31:0] info [0:0];
  logic [31:0] dwell_info [0:0];
  int frame_count;

  // PLAN

  // inputs and outputs by cycle
  logic [1:0]  plan_kind [0:MAX_CYCLES-1];
  logic [2:0]  plan_tag [0:MAX_CYCLES-1];
  logic [31:0] plan_data [0:MAX_CYCLES-1];
  logic        plan_in_valid [0:MAX_CYCLES-1];
  logic [23:0] plan_in_data [0:MAX_CYCLES-1];
  logic        plan_rst_n [0:MAX_CYCLES-1];
  logic        want_valid [0:MAX_CYCLES-1];
  logic        want_checked [0:MAX_CYCLES-1];
  logic [23:0] want_data [0:MAX_CYCLES-1];

  int cursor;
  int plan_end;
  int loaded_set;
  logic [23:0] filter_model [0:1][0:BINS-1];
  bit          filter_known [0:1][0:BINS-1];

  // BENCH STATE

  real period_ns;
  int unsigned seed;
  string test_name;
  int failures;
  int words_due;
  int words_seen;
  int zero_wait_cells;
  int late_cells;
  int release_cycles;
  int dwell_start_cycle;
  int dwell_end_cycle;
  real dwell_start_ns;
  real dwell_end_ns;

  // REPORTING

  task automatic fail(input string message);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL %0t [%s] %s", $realtime, test_name, message);
  endtask

  task automatic finish_run();
    if (failures == 0 && words_seen == words_due) begin
      $display("%s: %0d chain words checked, %0d cells met at queue position 0, %0d at the last", test_name,
               words_seen, zero_wait_cells, late_cells);
      if (dwell_end_cycle > 0) begin
        $display("FIGURE cycles %0d", dwell_end_cycle - dwell_start_cycle);
        $display("FIGURE dwell_start_ns %0d", longint'(dwell_start_ns));
        $display("FIGURE dwell_end_ns %0d", longint'(dwell_end_ns));
      end
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d checks failed in %s, %0d of %0d words seen", failures, test_name, words_seen,
               words_due);
      $fatal(1, "kilkee_lane_tb: %0d checks failed", failures);
    end
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // PLAN BUILDING

  task automatic plan_clear();
    for (int n = 0; n < MAX_CYCLES; n++) begin
      plan_kind[n] = KIND_IDLE;
      plan_tag[n] = 3'd0;
      plan_data[n] = 32'h0;
      plan_in_valid[n] = 1'b0;
      plan_in_data[n] = 24'h0;
      plan_rst_n[n] = 1'b1;
      want_valid[n] = 1'b0;
      want_checked[n] = 1'b0;
      want_data[n] = 24'h0;
    end
    for (int half = 0; half < 2; half++)
      for (int bin = 0; bin < BINS; bin++)
        filter_known[half][bin] = 1'b0;
    cursor = 0;
    plan_end = 0;
    loaded_set = -1;
  endtask

  function automatic bit own_hypothesis(input logic [2:0] hypothesis);
    return hypothesis[1:0] == lane_id;
  endfunction

  task automatic use_cycle(input int n);
    if (n >= MAX_CYCLES - DRAIN_CYCLES)
      fatal($sformatf("plan runs past %0d cycles", MAX_CYCLES));
    if (n + 1 > plan_end)
      plan_end = n + 1;
  endtask

  task automatic expect_word(input int n, input logic [23:0] data, input bit checked);
    use_cycle(n);
    if (want_valid[n])
      fatal($sformatf("plan puts two chain words in cycle %0d", n));
    want_valid[n] = 1'b1;
    want_checked[n] = checked;
    want_data[n] = data;
    words_due++;
  endtask

  task automatic drive_neighbour(input int n, input logic [23:0] data);
    use_cycle(n);
    if (plan_in_valid[n])
      fatal($sformatf("plan puts two neighbour words in cycle %0d", n));
    plan_in_valid[n] = 1'b1;
    plan_in_data[n] = data;
  endtask

  task automatic drive_bus(input logic [1:0] kind, input logic [2:0] tag, input logic [31:0] data);
    use_cycle(cursor);
    plan_kind[cursor] = kind;
    plan_tag[cursor] = tag;
    plan_data[cursor] = data;
    cursor++;
  endtask

  task automatic plan_idle(input int cycles);
    cursor += cycles;
    use_cycle(cursor);
  endtask

  // own writes, one half
  task automatic plan_write(input logic [2:0] hypothesis, input logic [7:0] bin, input logic [23:0] word);
    if (own_hypothesis(hypothesis)) begin
      filter_model[hypothesis[2]][bin] = word;
      filter_known[hypothesis[2]][bin] = 1'b1;
    end
    drive_bus(KIND_WRITE, hypothesis, {bin, word});
  endtask

  task automatic plan_read(input logic [2:0] hypothesis, input logic [7:0] bin);
    if (own_hypothesis(hypothesis))
      expect_word(cursor + READBACK_LATENCY, filter_model[hypothesis[2]][bin],
                  filter_known[hypothesis[2]][bin]);
    drive_bus(KIND_READ, hypothesis, {bin, 24'h0});
  endtask

  // neighbour word forwarded unchanged
  task automatic plan_forward(input logic [23:0] word);
    drive_neighbour(cursor, word);
    if (lane_id != 2'd0)
      expect_word(cursor + FORWARD_LATENCY, word, 1'b1);
    cursor++;
  endtask

  // own hypotheses, every bin
  task automatic plan_load(input int set, input bit others);
    for (int half = 0; half < 2; half++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        logic [2:0] hypothesis;
        hypothesis = {half[0], lane_id};
        if (others && bin % 16 == 5)
          plan_write(hypothesis ^ 3'(1 + bin / 16 % 3), bin[7:0], 24'($urandom));
        plan_write(hypothesis, bin[7:0], filters[(set * 8 + int'(hypothesis)) * BINS + bin]);
      end
    end
    loaded_set = set;
  endtask

  // every hypothesis, as the top loads them
  task automatic plan_load_all(input int set);
    for (int hypothesis = 0; hypothesis < 8; hypothesis++)
      for (int bin = 0; bin < BINS; bin++)
        plan_write(3'(hypothesis), bin[7:0], filters[(set * 8 + hypothesis) * BINS + bin]);
    loaded_set = set;
  endtask

  // One spectrum frame on the bus, the neighbour's words for its cells and the chain words they give. The
  // neighbour's word for cell i arrives wait_i cycles after the lane's own result, nondecreasing from
  // first_wait to last_wait.
  task automatic plan_frame(input int frame, input int first_wait, input int last_wait);
    int start;
    int wait_cycles;
    int pass_;
    int set;

    pass_ = int'(frames[frame][0]);
    set = int'(frames[frame][7:4]);
    if (set != loaded_set)
      fatal($sformatf("frame %0d needs filter set %0d, %0d loaded", frame, set, loaded_set));
    start = cursor;
    for (int p = 0; p < POINTS; p++)
      drive_bus(KIND_SPECTRUM, {1'b0, pass_[0], p == 0}, spectra[frame * POINTS + p]);
    wait_cycles = first_wait;
    for (int k = 0; k < CELLS; k++) begin
      int result_cycle;
      int index;

      result_cycle = start + RESULT_LATENCY + k;
      index = (frame * LANES + int'(lane_id)) * CELLS + k;
      if (k > 0 && wait_cycles < last_wait && $urandom_range(0, 15) == 0)
        wait_cycles++;
      if (k == CELLS - 1)
        wait_cycles = last_wait;
      if (lane_id == 2'd0) begin
        expect_word(result_cycle + 1, expected[index], 1'b1);
      end else begin
        drive_neighbour(result_cycle + wait_cycles, neighbours[index]);
        expect_word(result_cycle + wait_cycles + FORWARD_LATENCY, expected[index], 1'b1);
        if (wait_cycles == 0)
          zero_wait_cells++;
        if (wait_cycles == QUEUE_DEPTH - 1)
          late_cells++;
      end
    end
  endtask

  // frames, each with a gap after
  task automatic plan_frames(input int first, input int last, input int gap, input int first_wait,
                             input int last_wait);
    for (int frame = first; frame <= last; frame++) begin
      plan_frame(frame, first_wait, last_wait);
      plan_idle(gap);
    end
  endtask

  task automatic plan_drain();
    plan_idle(RESULT_LATENCY + QUEUE_DEPTH + 8);
  endtask

  // Reset for some cycles: what was under way is lost, filter contents become undefined. An own read in the
  // last cycle before the lane takes the bus again must be ignored, and the plan goes on in the first cycle
  // that the lane takes.
  task automatic plan_reset(input int cycles);
    int first_taken;

    for (int n = cursor; n < MAX_CYCLES; n++) begin
      plan_kind[n] = KIND_IDLE;
      plan_tag[n] = 3'd0;
      plan_data[n] = 32'h0;
      plan_in_valid[n] = 1'b0;
    end
    // word already in its register
    for (int n = cursor + 1; n < MAX_CYCLES; n++) begin
      if (want_valid[n])
        words_due--;
      want_valid[n] = 1'b0;
    end
    for (int n = cursor; n < cursor + cycles; n++)
      plan_rst_n[n] = 1'b0;
    for (int half = 0; half < 2; half++)
      for (int bin = 0; bin < BINS; bin++)
        filter_known[half][bin] = 1'b0;
    loaded_set = -1;
    first_taken = cursor + cycles + release_cycles;
    use_cycle(first_taken);
    plan_kind[first_taken - 1] = KIND_READ;
    plan_tag[first_taken - 1] = {1'($urandom), lane_id};
    plan_data[first_taken - 1] = {8'($urandom), 24'h0};
    cursor = first_taken;
  endtask

  // lane 0 ignores chain input
  task automatic plan_garbage();
    for (int n = 0; n < plan_end; n++) begin
      if (!plan_in_valid[n]) begin
        plan_in_valid[n] = 1'($urandom);
        plan_in_data[n] = 24'($urandom);
      end
    end
  endtask

  // TESTS

  task automatic test_lane0();
    plan_load(0, 1'b1);
    plan_idle(3);
    for (int i = 0; i < 4; i++)
      plan_read(3'($urandom_range(0, 7)), 8'($urandom));
    plan_idle(10);
    plan_frames(0, 1, 0, 0, 0);
    plan_frames(2, 3, 37, 0, 0);
    plan_frames(4, 7, 301, 0, 0);
    plan_drain();
    for (int i = 0; i < 8; i++)
      plan_read({i[2], lane_id}, 8'($urandom));
    plan_idle(10);
    plan_load(1, 1'b0);
    plan_idle(5);
    plan_frames(8, 9, 0, 0, 0);
    plan_drain();
    plan_garbage();
  endtask

  // The neighbour's word comes 0 to 5 cycles after the lane's own result, and drifts within a frame.
  task automatic test_chain();
    plan_load(0, 1'b0);
    plan_idle(7);
    plan_frame(0, 0, 0);
    plan_frame(1, 5, 5);
    plan_idle(19);
    plan_frame(2, 2, 2);
    plan_frame(3, 4, 4);
    plan_idle(260);
    plan_frame(4, 0, 5);
    plan_idle(3);
    plan_frame(5, 1, 3);
    plan_frame(6, 3, 5);
    plan_idle(111);
    plan_frame(7, 0, 2);
    plan_drain();
    plan_load(1, 1'b0);
    plan_idle(9);
    plan_frame(8, 0, 4);
    plan_frame(9, 0, 0);
    plan_drain();
  endtask

  // Commands of every hypothesis: the lane takes its own, inserts its readback words and forwards the
  // neighbour's.
  task automatic test_readback();
    plan_load(0, 1'b1);
    plan_idle(2);
    for (int h = 0; h < 8; h++) begin
      for (int i = 0; i < 6; i++) begin
        plan_read(3'(h), 8'($urandom));
        if (i % 2 == 1)
          plan_idle(int'($urandom_range(0, 3)));
      end
    end
    plan_idle(6);
    // neighbour readback words
    for (int i = 0; i < 20; i++) begin
      plan_forward(24'($urandom));
      if (i % 5 == 4) begin
        plan_idle(1);
        plan_read({1'($urandom), lane_id}, 8'($urandom));
        plan_idle(5);
      end
    end
    plan_idle(6);
    // one half rewritten
    for (int bin = 0; bin < BINS; bin += 17)
      plan_write({1'b1, lane_id}, bin[7:0], 24'($urandom));
    for (int bin = 0; bin < BINS; bin += 17) begin
      plan_read({1'b0, lane_id}, bin[7:0]);
      plan_read({1'b1, lane_id}, bin[7:0]);
    end
    plan_idle(6);
    plan_load(0, 1'b1);
    plan_idle(4);
    plan_frames(0, 1, 50, 1, 3);
    plan_drain();
    for (int i = 0; i < 12; i++) begin
      plan_read(3'($urandom_range(0, 7)), 8'($urandom));
      plan_forward(24'($urandom));
    end
    plan_idle(8);
  endtask

  // back to back, odd gaps
  task automatic test_gaps();
    int gaps [10] = '{0, 1, 0, 3, 255, 257, 0, 129, 511, 2};

    plan_load(0, 1'b0);
    plan_idle(1);
    for (int frame = 0; frame < 8; frame++) begin
      plan_frame(frame, frame % 3 == 0 ? 0 : 1, frame % 2 == 0 ? 5 : 2);
      plan_idle(gaps[frame]);
    end
    plan_frame(0, 3, 5);
    plan_idle(gaps[8]);
    plan_frame(1, 0, 1);
    plan_drain();
    plan_load(1, 1'b0);
    plan_frame(8, 0, 5);
    plan_frame(9, 2, 4);
    plan_idle(gaps[9]);
    plan_frame(8, 5, 5);
    plan_drain();
  endtask

  // Resets in mid-frame on the bus, while results leave, during a filter load and while a readback word is
  // on its way, one of them a single cycle long, each followed by traffic from the first cycle taken.
  task automatic test_reset();
    plan_load(0, 1'b0);
    plan_idle(5);
    plan_frame(0, 0, 3);
    plan_frame(1, 2, 5);
    cursor -= 100;
    plan_reset(30);
    plan_load(0, 1'b0);
    plan_idle(2);
    plan_frames(2, 3, 13, 0, 4);
    cursor -= 256 + 13 - RESULT_LATENCY - 40;
    plan_reset(3);
    for (int bin = 0; bin < 100; bin++)
      plan_write({bin[0], lane_id}, bin[7:0], 24'($urandom));
    plan_reset(1);
    plan_load(0, 1'b0);
    plan_read({1'b0, lane_id}, 8'd0);
    plan_read({1'b1, lane_id}, 8'd255);
    plan_idle(1);
    plan_read({1'b1, lane_id}, 8'd17);
    plan_idle(2);
    plan_reset(2);
    plan_load(0, 1'b1);
    plan_frames(4, 5, 0, 1, 5);
    plan_drain();
    plan_read({1'b0, lane_id}, 8'd3);
    plan_idle(1);
    plan_reset(5);
    plan_load(1, 1'b0);
    plan_frame(8, 5, 5);
    plan_drain();
  endtask

  // The whole dwell of the workload case as lane 3 sees it at the top: every hypothesis loaded, then a
  // window every 512 cycles, pass 0 and pass 1 back to back, and the neighbour's word 5 cycles after the
  // lane's own result. Power is taken from this run between the dwell's figures.
  task automatic test_workload();
    int waits;

    waits = lane_id == 2'd0 ? 0 : 2 * int'(lane_id) - 1;
    plan_load_all(0);
    plan_idle(20);
    dwell_start_cycle = cursor;
    plan_frames(DWELL_FIRST, DWELL_FIRST + DWELL_FRAMES - 1, 0, waits, waits);
    dwell_end_cycle = plan_end;
    plan_drain();
    for (int bin = 0; bin < BINS; bin += 37) begin
      plan_read({1'b0, lane_id}, bin[7:0]);
      plan_read({1'b1, lane_id}, bin[7:0]);
      plan_idle(3);
    end
    if (lane_id == 2'd0)
      plan_garbage();
  endtask

  // Clipped windows under the design's filters, then the saturate case's window under its own.
  task automatic test_clipped();
    plan_load(0, 1'b1);
    plan_idle(4);
    plan_frames(10, 13, 0, 0, 5);
    plan_drain();
    plan_load(1, 1'b0);
    plan_frame(8, 2, 5);
    plan_frame(9, 0, 3);
    plan_drain();
    for (int i = 0; i < 6; i++)
      plan_read({1'($urandom), lane_id}, 8'($urandom));
    plan_idle(6);
  endtask

  // Scan capture: test_mode high and scan_en low, so the reset acts at once and the lane takes the bus in
  // the first cycle after it.
  task automatic test_test_mode();
    plan_load(0, 1'b1);
    plan_idle(3);
    plan_frames(0, 1, 7, 0, 5);
    cursor -= 200;
    plan_reset(4);
    plan_load(0, 1'b0);
    plan_frames(6, 7, 0, 1, 4);
    plan_drain();
    for (int i = 0; i < 8; i++) begin
      plan_read({i[0], lane_id}, 8'($urandom));
      plan_forward(24'($urandom));
    end
    plan_idle(1);
    plan_reset(1);
    plan_load(1, 1'b0);
    plan_frame(9, 3, 3);
    plan_drain();
  endtask

  // RUN

  task automatic run_plan();
    for (int n = 0; n < plan_end + DRAIN_CYCLES; n++) begin
      @(negedge clk);
      if (n == dwell_start_cycle)
        dwell_start_ns = $realtime;
      if (n == dwell_end_cycle)
        dwell_end_ns = $realtime;
      if (chain_out_valid !== want_valid[n]) begin
        fail($sformatf("cycle %0d: chain_out_valid %b, expected %b", n, chain_out_valid, want_valid[n]));
      end else if (want_valid[n]) begin
        words_seen++;
        if (want_checked[n] && chain_out_data !== want_data[n])
          fail($sformatf("cycle %0d: chain_out_data %06h, expected %06h", n, chain_out_data, want_data[n]));
      end
      rst_n = plan_rst_n[n];
      bc_kind = plan_kind[n];
      bc_tag = plan_tag[n];
      bc_data = plan_data[n];
      chain_in_valid = plan_in_valid[n];
      chain_in_data = plan_in_data[n];
    end
  endtask

  // MAIN

  initial begin : main
    real watchdog_ns;
    int lane;

    failures = 0;
    words_due = 0;
    words_seen = 0;
    zero_wait_cells = 0;
    late_cells = 0;
    dwell_start_cycle = 0;
    dwell_end_cycle = 0;
    $timeformat(-9, 1, " ns", 0);

    // options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "lane0";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    void'($urandom(seed));

    case (test_name)
      "lane0": lane = 0;
      "lane1", "readback", "clipped": lane = 1;
      "lane2", "reset", "test_mode": lane = 2;
      "lane3", "gaps", "workload": lane = 3;
      default: begin
        lane = 0;
        fatal({"unknown test ", test_name});
      end
    endcase
    if ($value$plusargs("lane=%d", lane) && (lane < 0 || lane >= LANES))
      fatal($sformatf("no lane %0d", lane));

    // ports at rest
    clk = 1'b0;
    rst_n = 1'b0;
    lane_id = 2'(lane);
    bc_data = 32'h0;
    bc_kind = KIND_IDLE;
    bc_tag = 3'd0;
    chain_in_valid = 1'b0;
    chain_in_data = 24'h0;
    test_mode = test_name == "test_mode";
    scan_en = 1'b0;
    scan_in = 2'b00;
    release_cycles = test_mode ? 0 : 2;    // the lane's reset synchronizer

    $readmemh("tests/cases/lane/filters.hex", filters);
    $readmemh("tests/cases/lane/frames.hex", frames);
    $readmemh("tests/cases/lane/spectra.hex", spectra);
    $readmemh("tests/cases/lane/neighbour.hex", neighbours);
    $readmemh("tests/cases/lane/expected.hex", expected);
    $readmemh("tests/cases/lane/info.hex", info);
    frame_count = int'(info[0]);
    if (frame_count != 14)
      fatal($sformatf("lane vectors hold %0d frames", frame_count));
    $readmemh("tests/cases/lane_dwell/frames.hex", frames, DWELL_FIRST);
    $readmemh("tests/cases/lane_dwell/spectra.hex", spectra, DWELL_FIRST * POINTS);
    $readmemh("tests/cases/lane_dwell/neighbour.hex", neighbours, DWELL_FIRST * LANES * CELLS);
    $readmemh("tests/cases/lane_dwell/expected.hex", expected, DWELL_FIRST * LANES * CELLS);
    $readmemh("tests/cases/lane_dwell/info.hex", dwell_info);
    if (int'(dwell_info[0]) != DWELL_FRAMES)
      fatal($sformatf("dwell vectors hold %0d frames", dwell_info[0]));

    // plan
    plan_clear();
    case (test_name)
      "lane0": test_lane0();
      "lane1", "lane2", "lane3": test_chain();
      "readback": test_readback();
      "gaps": test_gaps();
      "reset": test_reset();
      "workload": test_workload();
      "clipped": test_clipped();
      "test_mode": test_test_mode();
      default: ;
    endcase

    // watchdog
    watchdog_ns = real'(plan_end + DRAIN_CYCLES + 2000) * period_ns;
    fork
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none

    // clock and reset
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    repeat (6) @(negedge clk);
    if (chain_out_valid !== 1'b0)
      fail("chain_out_valid not 0 in reset");
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_plan();
    finish_run();
  end

endmodule
