// Streaming 256-point inverse transform, radix-2^2 delay feedback, bit-reversed order in, natural order out.
module fft_inverse #(
  parameter int DATA_WIDTH = 14,
  parameter int TAG_WIDTH = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic [TAG_WIDTH-1:0]         in_tag,
  input  logic signed [DATA_WIDTH-1:0] in_re,
  input  logic signed [DATA_WIDTH-1:0] in_im,
  output logic                         out_valid,
  output logic                         out_first,
  output logic [TAG_WIDTH-1:0]         out_tag,
  output logic signed [DATA_WIDTH-1:0] out_re,
  output logic signed [DATA_WIDTH-1:0] out_im
);

  localparam int W = DATA_WIDTH;

  // Input register, then each stage takes its span plus one cycle and each rotator three.
  localparam int LATENCY = 1 + (255 + 8) + 3 * 3;

  // INPUT
  // Every count here is 8 bits wide, because the groups grow along this pipeline and a count must
  // wrap at a divisor of the count it restarts from.
  logic                start;
  logic [7:0]          input_count;
  logic [7:0]          load_count;
  logic signed [W-1:0] input_re;
  logic signed [W-1:0] input_im;

  assign start = in_valid && in_first;
  assign load_count = start ? 8'd0 : input_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
    end else begin
      input_count <= load_count;
    end
  end

  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  frame_tracker #(.LATENCY(LATENCY), .TAG_WIDTH(TAG_WIDTH)) u_frame_tracker (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .start_tag (in_tag),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_tag   (out_tag)
  );

  // DELAY RAM POINTER
  logic [7:0] delay_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_pointer <= '0;
    end else begin
      delay_pointer <= delay_pointer + 8'd1;
    end
  end

  // STAGE 1, SPAN 1
  logic [7:0]          count1;
  logic signed [W-1:0] stage1_re;
  logic signed [W-1:0] stage1_im;
  logic signed [W-1:0] feedback1_re;
  logic signed [W-1:0] feedback1_im;
  logic signed [W-1:0] delay1_re;
  logic signed [W-1:0] delay1_im;

  fft_stage #(.DATA_WIDTH(W), .SPAN(1), .IN_COUNT_WIDTH(8), .OUT_COUNT_WIDTH(8),
              .HALVE(1'b1), .ROTATE(+1), .QUARTER(1)) u_stage1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_count    (load_count),
    .in_re       (input_re),
    .in_im       (input_im),
    .delay_re    (delay1_re),
    .delay_im    (delay1_im),
    .feedback_re (feedback1_re),
    .feedback_im (feedback1_im),
    .out_count   (count1),
    .out_re      (stage1_re),
    .out_im      (stage1_im)
  );

  delay_line_flops #(.LENGTH(1), .WIDTH(2 * W)) u_delay1 (
    .clk      (clk),
    .data_in  ({feedback1_re, feedback1_im}),
    .data_out ({delay1_re, delay1_im})
  );

  // STAGE 2, SPAN 2
  logic [7:0]          count2;
  logic signed [W-1:0] stage2_re;
  logic signed [W-1:0] stage2_im;
  logic signed [W-1:0] feedback2_re;
  logic signed [W-1:0] feedback2_im;
  logic signed [W-1:0] delay2_re;
  logic signed [W-1:0] delay2_im;

  fft_stage #(.DATA_WIDTH(W), .SPAN(2), .IN_COUNT_WIDTH(8), .OUT_COUNT_WIDTH(8),
              .HALVE(1'b0), .ROTATE(0)) u_stage2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_count    (count1),
    .in_re       (stage1_re),
    .in_im       (stage1_im),
    .delay_re    (delay2_re),
    .delay_im    (delay2_im),
    .feedback_re (feedback2_re),
    .feedback_im (feedback2_im),
    .out_count   (count2),
    .out_re      (stage2_re),
    .out_im      (stage2_im)
  );

  delay_line_flops #(.LENGTH(2), .WIDTH(2 * W)) u_delay2 (
    .clk      (clk),
    .data_in  ({feedback2_re, feedback2_im}),
    .data_out ({delay2_re, delay2_im})
  );

  // TWIDDLE, GROUPS OF 16
  // A table restarts when the count before the last stage reaches that stage's span less 2,
  // four cycles before point 0 of a group reaches the rotator.
  logic signed [W-1:0] cosine4;
  logic signed [W-1:0] sine4;
  logic [7:0]          count_r4;
  logic signed [W-1:0] rotated4_re;
  logic signed [W-1:0] rotated4_im;

  twiddle_table #(.DATA_WIDTH(W), .QUARTER(4)) u_twiddle4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (count1 == 8'd0),
    .cosine  (cosine4),
    .sine    (sine4)
  );

  twiddle_rotator #(.DATA_WIDTH(W), .IN_COUNT_WIDTH(8), .OUT_COUNT_WIDTH(8), .INVERSE(1'b1)) u_rotator4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_count  (count2),
    .in_re     (stage2_re),
    .in_im     (stage2_im),
    .cosine    (cosine4),
    .sine      (sine4),
    .out_count (count_r4),
    .out_re    (rotated4_re),
    .out_im    (rotated4_im)
  );

  // STAGE 3, SPAN 4
  logic [7:0]          count3;
  logic signed [W-1:0] stage3_re;
  logic signed [W-1:0] stage3_im;
  logic signed [W-1:0] feedback3_re;
  logic signed [W-1:0] feedback3_im;
  logic signed [W-1:0] delay3_re;
  logic signed [W-1:0] delay3_im;

  fft_stage #(.DATA_WIDTH(W), .SPAN(4), .IN_COUNT_WIDTH(8), .OUT_COUNT_WIDTH(8),
              .HALVE(1'b1), .ROTATE(+1), .QUARTER(4)) u_stage3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_count    (count_r4),
    .in_re       (rotated4_re),
    .in_im       (rotated4_im),
    .delay_re    (delay3_re),
    .delay_im    (delay3_im),
    .feedback_re (feedback3_re),
    .feedback_im (feedback3_im),
    .out_count   (count3),
    .out_re      (stage3_re),
    .out_im      (stage3_im)
  );

  delay_line_flops #(.LENGTH(4), .WIDTH(2 * W)) u_delay3 (
    .clk      (clk),
    .data_in  ({feedback3_re, feedback3_im}),
    .data_out ({delay3_re, delay3_im})
  );

  // STAGE 4, SPAN 8
  logic [7:0]          count4;
  logic signed [W-1:0] stage4_re;
  logic signed [W-1:0] stage4_im;
  logic signed [W-1:0] feedback4_re;
  logic signed [W-1:0] feedback4_im;
  logic signed [W-1:0] delay4_re;
  logic signed [W-1:0] delay4_im;

  fft_stage #(.DATA_WIDTH(W), .SPAN(8), .IN_COUNT_WIDTH(8), .OUT_COUNT_WIDTH(8),
              .HALVE(1'b0), .ROTATE(0)) u_stage4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_count    (count3),
    .in_re       (stage3_re),
    .in_im       (stage3_im),
    .delay_re    (delay4_re),
    .delay_im    (delay4_im),
    .feedback_re (feedback4_re),
    .feedback_im (feedback4_im),
    .out_count   (count4),
    .out_re      (stage4_re),
    .out_im      (stage4_im)
  );

  delay_line_flops #(.LENGTH(8), .WIDTH(2 * W)) u_delay4 (
    .clk      (clk),
    .data_in  ({feedback4_re, feedback4_im}),
    .data_out ({delay4_re, delay4_im})
  );

  // TWIDDLE, GROUPS OF 64
  logic signed [W-1:0] cosine16;
  logic signed [W-1:0] sine16;
  logic [7:0]          count_r16;
  logic signed [W-1:0] rotated16_re;
  logic signed [W-1:0] rotated16_im;

  twiddle_table #(.DATA_WIDTH(W), .QUARTER(16)) u_twiddle16 (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (count3 == 8'd6),
    .cosine  (cosine16),
    .sine    (sine16)
  );

  twiddle_rotator #(.DATA_WIDTH(W), .IN_COUNT_WIDTH(8), .OUT_COUNT_WIDTH(8), .INVERSE(1'b1)) u_rotator16 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_count  (count4),
    .in_re     (stage4_re),
    .in_im     (stage4_im),
    .cosine    (cosine16),
    .sine      (sine16),
    .out_count (count_r16),
    .out_re    (rotated16_re),
    .out_im    (rotated16_im)
  );

  // STAGE 5, SPAN 16
  logic [7:0]          count5;
  logic signed [W-1:0] stage5_re;
  logic signed [W-1:0] stage5_im;
  logic signed [W-1:0] feedback5_re;
  logic signed [W-1:0] feedback5_im;
  logic signed [W-1:0] delay5_re;
  logic signed [W-1:0] delay5_im;

  fft_stage #(.DATA_WIDTH(W), .SPAN(16), .IN_COUNT_WIDTH(8), .OUT_COUNT_WIDTH(8),
              .HALVE(1'b1), .ROTATE(+1), .QUARTER(16)) u_stage5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_count    (count_r16),
    .in_re       (rotated16_re),
    .in_im       (rotated16_im),
    .delay_re    (delay5_re),
    .delay_im    (delay5_im),
    .feedback_re (feedback5_re),
    .feedback_im (feedback5_im),
    .out_count   (count5),
    .out_re      (stage5_re),
    .out_im      (stage5_im)
  );

  delay_line_flops #(.LENGTH(16), .WIDTH(2 * W)) u_delay5 (
    .clk      (clk),
    .data_in  ({feedback5_re, feedback5_im}),
    .data_out ({delay5_re, delay5_im})
  );

  // STAGE 6, SPAN 32
  logic [7:0]          count6;
  logic signed [W-1:0] stage6_re;
  logic signed [W-1:0] stage6_im;
  logic signed [W-1:0] feedback6_re;
  logic signed [W-1:0] feedback6_im;
  logic signed [W-1:0] delay6_re;
  logic signed [W-1:0] delay6_im;

  fft_stage #(.DATA_WIDTH(W), .SPAN(32), .IN_COUNT_WIDTH(8), .OUT_COUNT_WIDTH(8),
              .HALVE(1'b0), .ROTATE(0)) u_stage6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_count    (count5),
    .in_re       (stage5_re),
    .in_im       (stage5_im),
    .delay_re    (delay6_re),
    .delay_im    (delay6_im),
    .feedback_re (feedback6_re),
    .feedback_im (feedback6_im),
    .out_count   (count6),
    .out_re      (stage6_re),
    .out_im      (stage6_im)
  );

  delay_line_flops #(.LENGTH(32), .WIDTH(2 * W)) u_delay6 (
    .clk      (clk),
    .data_in  ({feedback6_re, feedback6_im}),
    .data_out ({delay6_re, delay6_im})
  );

  // TWIDDLE, GROUPS OF 256
  logic signed [W-1:0] cosine64;
  logic signed [W-1:0] sine64;
  logic [7:0]          count_r64;
  logic signed [W-1:0] rotated64_re;
  logic signed [W-1:0] rotated64_im;

  twiddle_table #(.DATA_WIDTH(W), .QUARTER(64)) u_twiddle64 (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (count5 == 8'd30),
    .cosine  (cosine64),
    .sine    (sine64)
  );

  twiddle_rotator #(.DATA_WIDTH(W), .IN_COUNT_WIDTH(8), .OUT_COUNT_WIDTH(8), .INVERSE(1'b1)) u_rotator64 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_count  (count6),
    .in_re     (stage6_re),
    .in_im     (stage6_im),
    .cosine    (cosine64),
    .sine      (sine64),
    .out_count (count_r64),
    .out_re    (rotated64_re),
    .out_im    (rotated64_im)
  );

  // STAGE 7, SPAN 64
  logic [7:0]          count7;
  logic signed [W-1:0] stage7_re;
  logic signed [W-1:0] stage7_im;
  logic signed [W-1:0] feedback7_re;
  logic signed [W-1:0] feedback7_im;
  logic signed [W-1:0] delay7_re;
  logic signed [W-1:0] delay7_im;
  logic [31:0]         ram7_write_data;
  logic [7:0]          ram7_read_address;
  logic [31:0]         ram7_read_data;

  fft_stage #(.DATA_WIDTH(W), .SPAN(64), .IN_COUNT_WIDTH(8), .OUT_COUNT_WIDTH(8),
              .HALVE(1'b1), .ROTATE(+1), .QUARTER(64)) u_stage7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_count    (count_r64),
    .in_re       (rotated64_re),
    .in_im       (rotated64_im),
    .delay_re    (delay7_re),
    .delay_im    (delay7_im),
    .feedback_re (feedback7_re),
    .feedback_im (feedback7_im),
    .out_count   (count7),
    .out_re      (stage7_re),
    .out_im      (stage7_im)
  );

  delay_line_ram #(.LENGTH(64), .WIDTH(2 * W)) u_delay7 (
    .clk           (clk),
    .data_in       ({feedback7_re, feedback7_im}),
    .data_out      ({delay7_re, delay7_im}),
    .write_address (delay_pointer),
    .write_data    (ram7_write_data),
    .read_address  (ram7_read_address),
    .read_data     (ram7_read_data)
  );

  sram_2p_256x32 u_ifft_delay64 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (delay_pointer),
    .write_data    (ram7_write_data),
    .read_enable   (1'b1),
    .read_address  (ram7_read_address),
    .read_data     (ram7_read_data)
  );

  // STAGE 8, SPAN 128
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]          count8; // not read
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [W-1:0] feedback8_re;
  logic signed [W-1:0] feedback8_im;
  logic signed [W-1:0] delay8_re;
  logic signed [W-1:0] delay8_im;
  logic [31:0]         ram8_write_data;
  logic [7:0]          ram8_read_address;
  logic [31:0]         ram8_read_data;

  fft_stage #(.DATA_WIDTH(W), .SPAN(128), .IN_COUNT_WIDTH(8), .OUT_COUNT_WIDTH(8),
              .HALVE(1'b0), .ROTATE(0)) u_stage8 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_count    (count7),
    .in_re       (stage7_re),
    .in_im       (stage7_im),
    .delay_re    (delay8_re),
    .delay_im    (delay8_im),
    .feedback_re (feedback8_re),
    .feedback_im (feedback8_im),
    .out_count   (count8),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  delay_line_ram #(.LENGTH(128), .WIDTH(2 * W)) u_delay8 (
    .clk           (clk),
    .data_in       ({feedback8_re, feedback8_im}),
    .data_out      ({delay8_re, delay8_im}),
    .write_address (delay_pointer),
    .write_data    (ram8_write_data),
    .read_address  (ram8_read_address),
    .read_data     (ram8_read_data)
  );

  sram_2p_256x32 u_ifft_delay128 (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (delay_pointer),
    .write_data    (ram8_write_data),
    .read_enable   (1'b1),
    .read_address  (ram8_read_address),
    .read_data     (ram8_read_data)
  );

endmodule
