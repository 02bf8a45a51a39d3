// Four-state check that no control output of kilkee_pc is unknown once both resets have acted.
`timescale 1ns/1ps
module kilkee_pc_xcheck_tb;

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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        checking = 1'b0;
  int          errors = 0;

  kilkee_pc dut (.*);

  always #3.571 clk = ~clk;
  always #12.5 clk_reg = ~clk_reg;

  // CONTROL OUTPUTS

  // scan_out is left out: once the chains are stitched it shows the last register of each chain, a data
  // register without reset, and it carries data only while shifting.
  always @(negedge clk) begin
    if (checking && $isunknown(res_valid)) begin
      $error("unknown res_valid at %0t", $time);
      errors++;
    end
  end

  always @(negedge clk_reg) begin
    if (checking && $isunknown(reg_ack)) begin
      $error("unknown reg_ack at %0t", $time);
      errors++;
    end
  end

  // REGISTER READ
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(posedge clk_reg);
    reg_addr <= address;
    reg_we <= 1'b0;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    data = reg_rdata;
    @(posedge clk_reg);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    logic [31:0] value;

    // A falling edge before the first clock edge, so that no register is clocked before reset acts
    // +no_reset leaves both resets high, which must fail the check
    #1;
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b0;
      rst_reg_n = 1'b0;
    end
    #400;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    #100;
    checking = 1'b1;

    fork
      read_register(16'h0002, value);
      #2000;
    join_any
    disable fork;
    if ($isunknown(value)) begin
      $error("unknown ID read %h", value);
      errors++;
    end
    fork
      read_register(16'h0001, value);
      #2000;
    join_any
    disable fork;
    if ($isunknown(value)) begin
      $error("unknown STATUS read %h", value);
      errors++;
    end

    repeat (2000) @(posedge clk);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule
