// Smoke test of the top level: register port in both clocks, filter load and two short dwells.
`timescale 1ns / 1ps

module top_smoke_tb;

  parameter int DATA_WIDTH = 16;

  localparam real CLK_PERIOD = 7.142;
  localparam real REG_PERIOD = 25.0;
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] ID = 16'h0002;
  localparam logic [15:0] FILTER = 16'h1000;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_ACCESS_ERROR = 32'h4;
  localparam logic [31:0] STATUS_START_REFUSED = 32'h8;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = 16'h0000;
  logic [15:0] smp_q = 16'h0000;
  logic        res_valid;
  logic [23:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = 16'h0000;
  logic [31:0] reg_wdata = 32'h00000000;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [9:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  kilkee_pc #(
    .DATA_WIDTH(DATA_WIDTH)
  ) dut (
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'h000),
    .scan_out(scan_out)
  );

  // STIMULUS AND RECORDS

  int          failures = 0;
  longint      cycle = 0;
  logic [31:0] samples [$];
  logic [31:0] samples_array [4096];
  logic [23:0] coefficients [2048];
  logic [23:0] results [$];
  longint      sample_cycles [$];    // port cycle of every sample taken, over both dwells
  longint      burst_end_cycles [$];
  int          dwell_lengths [2];
  int          burst_length = 0;
  int          longest_transfer = 0;
  int          spacing = 4;            // clk cycles from one sample to the next

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  // REGISTER PORT

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    @(posedge clk_reg);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no acknowledge for address %04h", address));
        break;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    if (cycles > longest_transfer) begin
      longest_transfer = cycles;
    end
    reg_req <= 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, address, wdata, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] rdata);
    access(1'b0, address, 32'h00000000, rdata);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("address %04h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
    end
  endtask

  // SAMPLE PORT

  task automatic run_dwell(input int first, input int count);
    write_register(CTRL, 32'h1);
    for (int n = first; n < first + count; n++) begin
      @(posedge clk);
      smp_valid <= 1'b1;
      {smp_i, smp_q} <= samples[n];
      sample_cycles.push_back(cycle);
      if (spacing > 1) begin
        @(posedge clk);
        smp_valid <= 1'b0;
        repeat (spacing - 2) @(posedge clk);
      end
    end
    @(posedge clk);
    smp_valid <= 1'b0;
    write_register(CTRL, 32'h0);
  endtask

  // RESULT PORT

  always @(posedge clk) begin
    if (res_valid) begin
      results.push_back(res_data);
      if (res_data[23] != (burst_length == 0)) begin
        fail($sformatf("window_start is %0d on cell %0d of a burst", res_data[23], burst_length));
      end
      burst_length <= burst_length + 1;
      if (burst_length == 127) begin
        burst_end_cycles.push_back(cycle);
      end
    end else if (burst_length != 0 && burst_length != 128) begin
      fail($sformatf("burst broken after %0d results", burst_length));
      burst_length <= 0;
    end else begin
      burst_length <= 0;
    end
  end

  // SEQUENCE

  initial begin
    string       path;
    logic [31:0] value;
    int          file;
    int          windows;
    longint      latency;
    longint      worst_latency;

    dwell_lengths[0] = 448;
    dwell_lengths[1] = 128;
    void'($value$plusargs("dwell0=%d", dwell_lengths[0]));
    void'($value$plusargs("dwell1=%d", dwell_lengths[1]));
    void'($value$plusargs("spacing=%d", spacing));
    if ($value$plusargs("samples=%s", path)) begin
      $readmemh(path, samples_array);
      for (int n = 0; n < dwell_lengths[0] + dwell_lengths[1]; n++) begin
        samples.push_back(samples_array[n]);
      end
    end else begin
      for (int n = 0; n < dwell_lengths[0] + dwell_lengths[1]; n++) begin
        samples.push_back($urandom);
      end
    end
    if ($value$plusargs("coefficients=%s", path)) begin
      $readmemh(path, coefficients);
    end else begin
      for (int n = 0; n < 2048; n++) begin
        coefficients[n] = 24'($urandom);
      end
    end

    // resets of both clocks
    #400;
    rst_n = 1'b1;
    #30;
    rst_reg_n = 1'b1;

    expect_register(ID, {16'h4B50, 8'h01, 8'(DATA_WIDTH)}, 32'hFFFFFFFF);
    expect_register(STATUS, 32'h0, 32'hF);
    expect_register(16'h0003, 32'h0, 32'hFFFFFFFF);

    // filter load and readback
    for (int n = 0; n < 2048; n++) begin
      write_register(FILTER + 16'(n), {8'hA5, coefficients[n]});
    end
    for (int n = 0; n < 2048; n += 257) begin
      expect_register(FILTER + 16'(n), {8'h00, coefficients[n]}, 32'hFFFFFFFF);
    end

    // first dwell ends on a partial block, then a refused start and a refused filter access
    run_dwell(0, dwell_lengths[0]);
    expect_register(FILTER + 16'h0105, 32'h0, 32'hFFFFFFFF);
    write_register(FILTER + 16'h0105, 32'h123);
    write_register(CTRL, 32'h1);
    expect_register(CTRL, 32'h0, 32'hFFFFFFFF);
    expect_register(STATUS, STATUS_BUSY | STATUS_ACCESS_ERROR | STATUS_START_REFUSED, 32'hF);
    write_register(STATUS, 32'hE);
    do begin
      read_register(STATUS, value);
    end while (value[0]);
    expect_register(STATUS, 32'h0, 32'hF);
    expect_register(FILTER + 16'h0105, {8'h00, coefficients[11'h105]}, 32'hFFFFFFFF);

    // second dwell starts from a zero history
    run_dwell(dwell_lengths[0], dwell_lengths[1]);
    do begin
      read_register(STATUS, value);
    end while (value[0]);
    expect_register(STATUS, 32'h0, 32'hF);

    // bursts and latency of every full window
    windows = (dwell_lengths[0] + 127) / 128 + (dwell_lengths[1] + 127) / 128;
    if (burst_end_cycles.size() != windows) begin
      fail($sformatf("%0d bursts, expected %0d", burst_end_cycles.size(), windows));
    end
    worst_latency = 0;
    for (int w = 0; w < burst_end_cycles.size(); w++) begin
      int dwell;
      int block;
      dwell = (w < (dwell_lengths[0] + 127) / 128) ? 0 : 1;
      block = (dwell == 0) ? w : w - (dwell_lengths[0] + 127) / 128;
      if (128 * (block + 1) <= dwell_lengths[dwell]) begin
        latency = burst_end_cycles[w] - sample_cycles[(dwell == 0 ? 0 : dwell_lengths[0]) + 128 * block + 127];
        worst_latency = (latency > worst_latency) ? latency : worst_latency;
      end
    end
    $display("windows %0d, results %0d, longest transfer %0d clk_reg cycles", burst_end_cycles.size(),
             results.size(), longest_transfer);
    $display("latency from last new sample to last result: %0d cycles", worst_latency);

    if ($value$plusargs("results=%s", path)) begin
      file = $fopen(path, "w");
      foreach (results[n]) begin
        $fdisplay(file, "%06h", results[n]);
      end
      $fclose(file);
    end

    if (failures != 0) begin
      $fatal(1, "top smoke test: %0d failures", failures);
    end
    $display("top smoke test passed");
    $finish;
  end


  initial begin
    #20ms;
    $fatal(1, "top smoke test: time-out");
  end

endmodule
