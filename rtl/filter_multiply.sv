// Complex product of a spectrum point and its filter coefficient, rounded and saturated to W bits.
module filter_multiply #(
  parameter int DATA_WIDTH = 14
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic                         in_pass,
  input  logic signed [DATA_WIDTH-1:0] in_re,
  input  logic signed [DATA_WIDTH-1:0] in_im,
  input  logic [23:0]                  coefficient,   // {I[11:0], Q[11:0]}, Q1.11

  output logic                         out_valid,
  output logic                         out_first,
  output logic                         out_pass,
  output logic signed [DATA_WIDTH-1:0] out_re,
  output logic signed [DATA_WIDTH-1:0] out_im
);

  localparam int W = DATA_WIDTH;
  localparam int PRODUCT_WIDTH = W + 12;
  localparam int SUM_WIDTH = W + 13;
  localparam int SHIFTED_WIDTH = W + 2;
  localparam logic signed [W-1:0] MAXIMUM = {1'b0, {(W - 1){1'b1}}};
  localparam logic signed [W-1:0] MINIMUM = {1'b1, {(W - 1){1'b0}}};
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1024);

  logic signed [11:0] coefficient_re;
  logic signed [11:0] coefficient_im;

  logic signed [PRODUCT_WIDTH-1:0] product_rr_q;
  logic signed [PRODUCT_WIDTH-1:0] product_ii_q;
  logic signed [PRODUCT_WIDTH-1:0] product_ri_q;
  logic signed [PRODUCT_WIDTH-1:0] product_ir_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_WIDTH-1:0]     sum_re;   // bits 10:0 fall to the rounding
  logic signed [SUM_WIDTH-1:0]     sum_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [SHIFTED_WIDTH-1:0] shifted_re;
  logic signed [SHIFTED_WIDTH-1:0] shifted_im;

  logic [1:0] valid_q;
  logic [1:0] first_q;
  logic [1:0] pass_q;

  // MULTIPLY

  assign coefficient_re = coefficient[23:12];
  assign coefficient_im = coefficient[11:0];

  always_ff @(posedge clk) begin
    product_rr_q <= in_re * coefficient_re;
    product_ii_q <= in_im * coefficient_im;
    product_ri_q <= in_re * coefficient_im;
    product_ir_q <= in_im * coefficient_re;
  end

  // ADD, ROUND AND SATURATE

  assign sum_re = SUM_WIDTH'(product_rr_q) - SUM_WIDTH'(product_ii_q) + HALF;
  assign sum_im = SUM_WIDTH'(product_ri_q) + SUM_WIDTH'(product_ir_q) + HALF;
  assign shifted_re = sum_re[SUM_WIDTH-1:11];
  assign shifted_im = sum_im[SUM_WIDTH-1:11];

  always_ff @(posedge clk) begin
    if (shifted_re > SHIFTED_WIDTH'(MAXIMUM)) begin
      out_re <= MAXIMUM;
    end else if (shifted_re < SHIFTED_WIDTH'(MINIMUM)) begin
      out_re <= MINIMUM;
    end else begin
      out_re <= shifted_re[W-1:0];
    end

    if (shifted_im > SHIFTED_WIDTH'(MAXIMUM)) begin
      out_im <= MAXIMUM;
    end else if (shifted_im < SHIFTED_WIDTH'(MINIMUM)) begin
      out_im <= MINIMUM;
    end else begin
      out_im <= shifted_im[W-1:0];
    end
  end

  // CONTROL

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 2'b00;
      first_q <= 2'b00;
    end else begin
      valid_q <= {valid_q[0], in_valid};
      first_q <= {first_q[0], in_first};
    end
  end

  always_ff @(posedge clk) begin
    pass_q <= {pass_q[0], in_pass};
  end

  assign out_valid = valid_q[1];
  assign out_first = first_q[1];
  assign out_pass = pass_q[1];

endmodule
