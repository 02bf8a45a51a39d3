// Unit bench of the banked delay lines against plain shift registers, with their bank schedule.
module delay_line_tb;

  localparam int WIDTH = 28;
  localparam int BANKS = 8;
  localparam int CYCLES = 6000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic [WIDTH-1:0] data_in = '0;
  int               since_reset = 0;
  int               since_fill = 0;       // clocks since the last reset or scan shift
  int               errors = 0;
  logic [WIDTH-1:0] data_in_last;
  logic             scan_en_last = 1'b0;

  always #5 clk = ~clk;

  // LINES UNDER TEST

  for (genvar index = 0; index < 3; index++) begin : g_line
    localparam int LENGTH = 8 << index;

    logic [WIDTH-1:0] banked_out;
    logic [WIDTH-1:0] reference [LENGTH];

    delay_line_flops #(.LENGTH(LENGTH), .WIDTH(WIDTH), .BANKS(BANKS)) u_line (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .data_in (data_in),
      .data_out(banked_out)
    );

    always_ff @(posedge clk) begin
      reference[0] <= data_in;
      for (int i = 1; i < LENGTH; i++) begin
        reference[i] <= reference[i-1];
      end
    end

    // Output against the shift register once it has filled since the reset, and the phase against the
    // clocks counted since the reset: bank t mod 8 takes sample t.
    always @(negedge clk) begin
      if (rst_n && since_fill >= LENGTH && banked_out !== reference[LENGTH-1]) begin
        $display("ERROR line %0d: output %h, shift register %h, %0d clocks after reset", LENGTH, banked_out,
                 reference[LENGTH-1], since_reset);
        errors++;
      end
      if (rst_n && u_line.g_banked.phase !== 3'(since_reset % BANKS)) begin
        $display("ERROR line %0d: phase %0d, %0d clocks after reset", LENGTH, u_line.g_banked.phase, since_reset);
        errors++;
      end
    end

    // In scan shift every bank takes the input on every clock.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_scan
      always @(negedge clk) begin
        if (scan_en_last && u_line.g_banked.g_bank[bank].taps[0] !== data_in_last) begin
          $display("ERROR line %0d: bank %0d missed a clock in scan shift", LENGTH, bank);
          errors++;
        end
      end
    end
  end

  // STIMULUS

  always @(posedge clk) begin
    data_in_last <= data_in;
    scan_en_last <= scan_en;
    since_reset <= rst_n ? since_reset + 1 : 0;
    since_fill <= rst_n && !scan_en ? since_fill + 1 : 0;
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      data_in = WIDTH'($urandom);
      if (cycle % 1500 == 1100) begin
        rst_n = 1'b0;
        repeat ($urandom_range(1, 5)) @(negedge clk);
        rst_n = 1'b1;
      end
      scan_en = cycle >= 5000 && cycle < 5100;
    end
    if (errors == 0) begin
      $display("DELAY LINE PASS: spans 8, 16 and 32 in %0d banks, %0d clocks", BANKS, CYCLES);
    end else begin
      $display("DELAY LINE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
