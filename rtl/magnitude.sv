// Magnitude of the range cells of each inverse transform frame, with an exact square root.
module magnitude #(
  parameter int DATA_WIDTH = 14
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic                         in_pass,
  input  logic signed [DATA_WIDTH-1:0] in_re,
  input  logic signed [DATA_WIDTH-1:0] in_im,

  output logic                         result_valid,
  output logic                         result_first,
  output logic                         result_pass,
  output logic [19:0]                  result_magnitude
);

  localparam int W = DATA_WIDTH;
  localparam int ROOT_BITS = 20;
  localparam int STAGES = ROOT_BITS + 2;   // squares, sum, one stage per root bit

  logic [7:0]   point_index;
  logic [7:0]   point_next_q;
  logic         cell_valid;
  logic [4:0]   drain_q;
  logic         gate_enable;
  logic         gated_clk;
  logic         frame_pass_q;

  logic [STAGES-1:0] valid_q;
  logic              last_valid_q;

  logic [2*W-2:0] square_re_q;
  logic [2*W-2:0] square_im_q;
  logic [2*W-1:0] sum_q;

  // CELL SELECTION

  assign point_index = in_first ? 8'd0 : point_next_q;
  assign cell_valid = in_valid & point_index[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_next_q <= 8'd0;
    end else if (in_valid) begin
      point_next_q <= point_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_first) begin
      frame_pass_q <= in_pass;
    end
  end

  // CLOCK GATE

  // The gate opens with the first cell and stays open until the last cell has
  // reached the result register and one clock more has cleared its valid bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= 5'd0;
    end else if (cell_valid) begin
      drain_q <= 5'(STAGES);
    end else if (drain_q != 5'd0) begin
      drain_q <= drain_q - 5'd1;
    end
  end

  assign gate_enable = cell_valid | (drain_q != 5'd0);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // VALID AND PASS

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_valid_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], cell_valid};
      last_valid_q <= valid_q[STAGES-1];
    end
  end

  // Taken as cell 0 enters, because the next frame's first point can arrive
  // while this frame's last cells are still in the root stages.
  always_ff @(posedge gated_clk) begin
    if (cell_valid & !valid_q[0]) begin
      result_pass <= frame_pass_q;
    end
  end

  // SQUARES AND SUM

  always_ff @(posedge gated_clk) begin
    square_re_q <= in_re * in_re;
    square_im_q <= in_im * in_im;
    sum_q <= square_re_q + square_im_q;
  end

  // SQUARE ROOT

  // Non-restoring, one root bit per stage. The radicand is the sum scaled by
  // 4^(20-W), so digits below the sum are zero. Stage k keeps a remainder of
  // k+3 bits, the root so far and the sum bits not yet used.
  for (genvar k = 0; k < ROOT_BITS; k++) begin : step
    localparam int PENDING = 2*W - 2*k - 2;   // sum bits left after this stage

    logic [1:0]   digit;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [k+2:0] trial;   // the last stage reads only the sign
    /* verilator lint_on UNUSEDSIGNAL */
    logic [k:0]   root_q;

    if (k == 0) begin : start
      assign digit = sum_q[2*W-1 -: 2];
      assign trial = {1'b0, digit} + 3'b111;
    end else begin : next
      logic       negative;
      logic [k+2:0] operand;

      if (2*W - 2*k > 0) begin : used
        assign digit = step[k-1].rest.pending_q[2*W-2*k-1 -: 2];
      end else begin : zero
        assign digit = 2'b00;
      end

      // Subtract 4Q+1 after a non-negative remainder, else add 4Q+3, in one adder
      assign negative = step[k-1].keep.remainder_q[k+1];
      assign operand = {!negative, step[k-1].root_q ^ {k{!negative}}, 2'b11};
      assign trial = {step[k-1].keep.remainder_q[k:0], digit} + operand;
    end

    if (k < ROOT_BITS - 1) begin : keep
      logic [k+2:0] remainder_q;

      always_ff @(posedge gated_clk) begin
        remainder_q <= trial;
      end
    end

    if (PENDING > 0) begin : rest
      logic [PENDING-1:0] pending_q;

      if (k == 0) begin : from_sum
        always_ff @(posedge gated_clk) begin
          pending_q <= sum_q[PENDING-1:0];
        end
      end else begin : from_step
        always_ff @(posedge gated_clk) begin
          pending_q <= step[k-1].rest.pending_q[PENDING-1:0];
        end
      end
    end

    if (k == 0) begin : first_bit
      always_ff @(posedge gated_clk) begin
        root_q <= !trial[k+2];
      end
    end else begin : later_bit
      always_ff @(posedge gated_clk) begin
        root_q <= {step[k-1].root_q, !trial[k+2]};
      end
    end
  end

  // RESULT

  assign result_valid = valid_q[STAGES-1];
  assign result_first = valid_q[STAGES-1] & !last_valid_q;
  assign result_magnitude = step[ROOT_BITS-1].root_q;

endmodule
