// Scan shift through every chain of the routed kilkee_pc at 25 MHz, from scan_in to scan_out.
`timescale 1ns/1ps
module kilkee_pc_scan_tb;

  localparam int CHAINS = 10;
  localparam int LONGEST = 4096;   // more than any chain holds
  localparam int PATTERN = 512;
  localparam int CYCLES = 2 * LONGEST + PATTERN;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic        res_valid;
  logic [23:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  kilkee_pc dut (.*);

  always #20 clk = ~clk;

  // STIMULUS AND RESPONSE
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int unsigned seed = 1;
  int failures = 0;

  initial begin
    // +no_shift holds scan_en low, which must fail every chain
    if ($test$plusargs("no_shift")) begin
      scan_en = 1'b0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      sent[cycle] = (cycle >= LONGEST && cycle < LONGEST + PATTERN) ? CHAINS'(seed >> 7) : '0;
      seed = seed * 1103515245 + 12345;
    end

    // Zeros first flush the unknown state out of every chain, then the pattern follows, then zeros carry it out.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = sent[cycle];
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
    end

    // Each chain must return the pattern unchanged after a fixed number of cycles.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = -1;
      for (int lag = 0; lag < LONGEST && length < 0; lag++) begin
        bit match;
        match = 1'b1;
        for (int cycle = LONGEST; cycle < LONGEST + PATTERN && match; cycle++) begin
          if (seen[cycle + lag][chain] !== sent[cycle][chain]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length = lag + 1;
        end
      end
      if (length < 0) begin
        $error("chain %0d does not return its pattern", chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
