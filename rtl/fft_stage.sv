// One delay-feedback butterfly stage of a streaming transform, with an optional trivial rotation.
module fft_stage #(
  parameter int DATA_WIDTH = 14,
  parameter int SPAN = 1,
  parameter int IN_COUNT_WIDTH = 8,
  parameter int OUT_COUNT_WIDTH = 8,
  parameter bit HALVE = 1'b1,
  parameter int ROTATE = 0,        // 0 none, -1 by -j, +1 by +j, on the fourth quarter of each group
  parameter int QUARTER = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [IN_COUNT_WIDTH-1:0]    in_count, // index entering the input register
  input  logic signed [DATA_WIDTH-1:0] in_re,
  input  logic signed [DATA_WIDTH-1:0] in_im,
  input  logic signed [DATA_WIDTH-1:0] delay_re,
  input  logic signed [DATA_WIDTH-1:0] delay_im,
  output logic signed [DATA_WIDTH-1:0] feedback_re,
  output logic signed [DATA_WIDTH-1:0] feedback_im,
  output logic [OUT_COUNT_WIDTH-1:0]   out_count, // index entering out_re, out_im
  output logic signed [DATA_WIDTH-1:0] out_re,
  output logic signed [DATA_WIDTH-1:0] out_im
);

  localparam int W = DATA_WIDTH;
  localparam int PHASE_BIT = $clog2(SPAN);
  localparam int QUARTER_BIT = $clog2(QUARTER);
  localparam logic signed [W-1:0] LARGEST = {1'b0, {(W-1){1'b1}}};
  localparam logic signed [W-1:0] SMALLEST = {1'b1, {(W-1){1'b0}}};

  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value > (W+2)'(LARGEST)) begin
      return LARGEST;
    end
    if (value < (W+2)'(SMALLEST)) begin
      return SMALLEST;
    end
    return value[W-1:0];
  endfunction

  function automatic logic signed [W-1:0] negate(input logic signed [W-1:0] value);
    return saturate(-(W+2)'(value));
  endfunction

  // a + b or a - b, halved with round half up where HALVE is set
  function automatic logic signed [W-1:0] combine(input logic signed [W-1:0] a,
                                                  input logic signed [W-1:0] b,
                                                  input logic subtract);
    logic signed [W+1:0] total;
    total = subtract ? (W+2)'(a) - (W+2)'(b) : (W+2)'(a) + (W+2)'(b);
    if (HALVE) begin
      total = (total + (W+2)'(1)) >>> 1;
    end
    return saturate(total);
  endfunction

  // CONTROL
  // The output count restarts when the input count shows point SPAN, which is when point 0 of the
  // same frame enters the output register. A later frame therefore never disturbs the tail of the
  // one before, whatever the gap. Each count wraps at a power of two that divides the count it
  // restarts from, so a restart while no frame passes falls on a wrap and changes nothing.
  logic write_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_difference <= 1'b0;
      out_count <= '0;
    end else begin
      write_difference <= in_count[PHASE_BIT];
      if (in_count == IN_COUNT_WIDTH'(SPAN)) begin
        out_count <= '0;
      end else begin
        out_count <= out_count + 1'b1;
      end
    end
  end

  // BUTTERFLY
  assign feedback_re = write_difference ? combine(delay_re, in_re, 1'b1) : in_re;
  assign feedback_im = write_difference ? combine(delay_im, in_im, 1'b1) : in_im;

  // OUTPUT
  logic rotate_now;

  if (ROTATE != 0) begin : g_rotate
    assign rotate_now = out_count[QUARTER_BIT +: 2] == 2'b11;
  end else begin : g_straight
    assign rotate_now = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!out_count[PHASE_BIT]) begin
      out_re <= combine(delay_re, in_re, 1'b0);
      out_im <= combine(delay_im, in_im, 1'b0);
    end else if (rotate_now && ROTATE < 0) begin
      out_re <= delay_im;
      out_im <= negate(delay_re);
    end else if (rotate_now) begin
      out_re <= negate(delay_im);
      out_im <= delay_re;
    end else begin
      out_re <= delay_re;
      out_im <= delay_im;
    end
  end

endmodule
