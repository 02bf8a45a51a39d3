// Unit bench of the filter product, the magnitude and a chain of four chain stages, driven from stimulus files.
module lane_units_tb #(
  parameter int DATA_WIDTH = 16
);

  localparam int W = DATA_WIDTH;
  localparam int LANES = 4;

  logic clk;
  /* verilator lint_off SYNCASYNCNET */
  logic rst_n;   // also gates the log
  /* verilator lint_on SYNCASYNCNET */
  int   cycle;
  int   log_file;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // FILTER PRODUCT

  logic                multiply_valid = 1'b0;
  logic                multiply_first = 1'b0;
  logic                multiply_pass = 1'b0;
  logic signed [W-1:0] multiply_re = '0;
  logic signed [W-1:0] multiply_im = '0;
  logic [23:0]         multiply_coefficient = '0;
  logic                product_valid;
  logic                product_first;
  logic                product_pass;
  logic signed [W-1:0] product_re;
  logic signed [W-1:0] product_im;
  bit                  multiply_done = 1'b0;

  filter_multiply #(
    .DATA_WIDTH(W)
  ) u_filter_multiply (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(multiply_valid),
    .in_first(multiply_first),
    .in_pass(multiply_pass),
    .in_re(multiply_re),
    .in_im(multiply_im),
    .coefficient(multiply_coefficient),
    .out_valid(product_valid),
    .out_first(product_first),
    .out_pass(product_pass),
    .out_re(product_re),
    .out_im(product_im)
  );

  // MAGNITUDE

  logic                magnitude_valid = 1'b0;
  logic                magnitude_first = 1'b0;
  logic                magnitude_pass = 1'b0;
  logic signed [W-1:0] magnitude_re = '0;
  logic signed [W-1:0] magnitude_im = '0;
  logic                result_valid;
  logic                result_first;
  logic                result_pass;
  logic [19:0]         result_magnitude;
  bit                  magnitude_done = 1'b0;
  int                  gated_edges;

  magnitude #(
    .DATA_WIDTH(W)
  ) u_magnitude (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(magnitude_valid),
    .in_first(magnitude_first),
    .in_pass(magnitude_pass),
    .in_re(magnitude_re),
    .in_im(magnitude_im),
    .result_valid(result_valid),
    .result_first(result_first),
    .result_pass(result_pass),
    .result_magnitude(result_magnitude)
  );

  always @(posedge u_magnitude.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gated_edges <= 0;
    end else begin
      gated_edges <= gated_edges + 1;
    end
  end

  // CHAIN

  logic              own_valid = 1'b0;
  logic              own_first = 1'b0;
  logic              own_pass = 1'b0;
  logic [19:0]       own_magnitude [LANES];
  logic [LANES-1:0]  readback_valid = '0;
  logic [23:0]       readback_word = '0;
  logic [LANES:0]    link_valid;
  logic [23:0]       link_data [LANES+1];
  bit                chain_done = 1'b0;

  assign link_valid[0] = 1'b0;
  assign link_data[0] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : chain
    chain_stage u_chain_stage (
      .clk(clk),
      .rst_n(rst_n),
      .lane_id(2'(lane)),
      .result_valid(own_valid),
      .result_first(own_first),
      .result_pass(own_pass),
      .result_magnitude(own_magnitude[lane]),
      .readback_valid(readback_valid[lane]),
      .readback_word(readback_word),
      .chain_in_valid(link_valid[lane]),
      .chain_in_data(link_data[lane]),
      .chain_out_valid(link_valid[lane+1]),
      .chain_out_data(link_data[lane+1])
    );
  end

  // STIMULUS

  function automatic int open_stimulus(string plusarg);
    string name;
    int    handle;
    if (!$value$plusargs({plusarg, "=%s"}, name)) begin
      $fatal(1, "missing +%s=FILE", plusarg);
    end
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    return handle;
  endfunction

  initial begin
    int          stimulus;
    logic [31:0] field [6];
    stimulus = open_stimulus("multiply");
    wait (rst_n);
    while ($fscanf(stimulus, "%h %h %h %h %h %h\n", field[0], field[1], field[2], field[3], field[4], field[5]) == 6) begin
      @(negedge clk);
      multiply_valid = field[0][0];
      multiply_first = field[1][0];
      multiply_pass = field[2][0];
      multiply_re = field[3][W-1:0];
      multiply_im = field[4][W-1:0];
      multiply_coefficient = field[5][23:0];
    end
    @(negedge clk);
    multiply_valid = 1'b0;
    multiply_first = 1'b0;
    repeat (8) @(negedge clk);
    multiply_done = 1'b1;
  end

  initial begin
    int          stimulus;
    logic [31:0] field [5];
    stimulus = open_stimulus("magnitude");
    wait (rst_n);
    while ($fscanf(stimulus, "%h %h %h %h %h\n", field[0], field[1], field[2], field[3], field[4]) == 5) begin
      @(negedge clk);
      magnitude_valid = field[0][0];
      magnitude_first = field[1][0];
      magnitude_pass = field[2][0];
      magnitude_re = field[3][W-1:0];
      magnitude_im = field[4][W-1:0];
    end
    @(negedge clk);
    magnitude_valid = 1'b0;
    magnitude_first = 1'b0;
    repeat (40) @(negedge clk);
    magnitude_done = 1'b1;
  end

  initial begin
    int          stimulus;
    logic [31:0] field [9];
    stimulus = open_stimulus("chain");
    wait (rst_n);
    while ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h\n", field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8]) == 9) begin
      @(negedge clk);
      own_valid = field[0][0];
      own_first = field[1][0];
      own_pass = field[2][0];
      for (int lane = 0; lane < LANES; lane++) begin
        own_magnitude[lane] = field[3 + lane][19:0];
      end
      readback_valid = field[7][LANES-1:0];
      readback_word = field[8][23:0];
    end
    @(negedge clk);
    own_valid = 1'b0;
    readback_valid = '0;
    repeat (20) @(negedge clk);
    chain_done = 1'b1;
  end

  // LOG

  always @(posedge clk) begin
    if (rst_n) begin
      if (product_valid || product_first) begin
        $fdisplay(log_file, "P %0d %0d %0d %0d %0d %0d", cycle, product_valid, product_first, product_pass, product_re, product_im);
      end
      if (own_valid && own_first) begin
        $fdisplay(log_file, "S %0d", cycle);
      end
      if (result_valid || result_first) begin
        $fdisplay(log_file, "M %0d %0d %0d %0d %0d", cycle, result_valid, result_first, result_pass, result_magnitude);
      end
      if (link_valid[LANES]) begin
        $fdisplay(log_file, "C %0d %06h", cycle, link_data[LANES]);
      end
    end
  end

  // Control outputs must be known once the reset is released
  always @(posedge clk) begin
    if (rst_n && $isunknown({product_valid, product_first, result_valid, result_first, link_valid})) begin
      $error("control output unknown at cycle %0d", cycle);
    end
  end

  initial begin
    string log_name;
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "missing +log=FILE");
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot open %s", log_name);
    end
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (multiply_done && magnitude_done && chain_done);
    $fdisplay(log_file, "G %0d", gated_edges);
    $fdisplay(log_file, "END");
    $fclose(log_file);
    $finish;
  end

endmodule
