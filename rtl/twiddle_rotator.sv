// Pipelined complex product of a point stream with the forward or inverse twiddle factors.
module twiddle_rotator #(
  parameter int DATA_WIDTH = 14,
  parameter int IN_COUNT_WIDTH = 8,
  parameter int OUT_COUNT_WIDTH = 8,
  parameter bit INVERSE = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [IN_COUNT_WIDTH-1:0]    in_count, // index entering the input register
  input  logic signed [DATA_WIDTH-1:0] in_re,
  input  logic signed [DATA_WIDTH-1:0] in_im,
  input  logic signed [DATA_WIDTH-1:0] cosine,
  input  logic signed [DATA_WIDTH-1:0] sine,
  output logic [OUT_COUNT_WIDTH-1:0]   out_count, // index entering out_re, out_im
  output logic signed [DATA_WIDTH-1:0] out_re,
  output logic signed [DATA_WIDTH-1:0] out_im
);

  localparam int W = DATA_WIDTH;
  localparam int P = 2 * W;
  localparam logic signed [W-1:0] LARGEST = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0] SMALLEST = {1'b1, {(W-1){1'b0}}};

  function automatic logic signed [W-1:0] round_saturate(input logic signed [P:0] value);
    logic signed [P:0] rounded;
    rounded = (value + (P+1)'(1 << (W - 2))) >>> (W - 1);
    if (rounded > (P+1)'(LARGEST)) begin
      return LARGEST;
    end
    if (rounded < (P+1)'(SMALLEST)) begin
      return SMALLEST;
    end
    return rounded[W-1:0];
  endfunction

  // CONTROL
  // Point 0 sits in the operand registers while in_count shows 2, and enters out_re next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
    end else if (in_count == IN_COUNT_WIDTH'(2)) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 1'b1;
    end
  end

  // OPERANDS
  // Each multiplier has its own copy of both operands, so no register bit drives two arrays.
  logic signed [W-1:0] re_for_cosine;
  logic signed [W-1:0] cosine_for_re;
  logic signed [W-1:0] im_for_sine;
  logic signed [W-1:0] sine_for_im;
  logic signed [W-1:0] im_for_cosine;
  logic signed [W-1:0] cosine_for_im;
  logic signed [W-1:0] re_for_sine;
  logic signed [W-1:0] sine_for_re;

  always_ff @(posedge clk) begin
    re_for_cosine <= in_re;
    cosine_for_re <= cosine;
    im_for_sine <= in_im;
    sine_for_im <= sine;
    im_for_cosine <= in_im;
    cosine_for_im <= cosine;
    re_for_sine <= in_re;
    sine_for_re <= sine;
  end

  // PRODUCTS
  logic signed [P-1:0] re_cosine;
  logic signed [P-1:0] im_sine;
  logic signed [P-1:0] im_cosine;
  logic signed [P-1:0] re_sine;

  always_ff @(posedge clk) begin
    re_cosine <= re_for_cosine * cosine_for_re;
    im_sine <= im_for_sine * sine_for_im;
    im_cosine <= im_for_cosine * cosine_for_im;
    re_sine <= re_for_sine * sine_for_re;
  end

  // SUMS
  always_ff @(posedge clk) begin
    if (INVERSE) begin
      out_re <= round_saturate((P+1)'(re_cosine) - (P+1)'(im_sine));
      out_im <= round_saturate((P+1)'(re_sine) + (P+1)'(im_cosine));
    end else begin
      out_re <= round_saturate((P+1)'(re_cosine) + (P+1)'(im_sine));
      out_im <= round_saturate((P+1)'(im_cosine) - (P+1)'(re_sine));
    end
  end

endmodule
