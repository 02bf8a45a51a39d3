// Hardened lane that filters, inverse-transforms and ranks the spectrum for two hypotheses.
module kilkee_lane #(
  parameter int DATA_WIDTH = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,

  input  logic [31:0] bc_data,
  input  logic [1:0]  bc_kind,
  input  logic [2:0]  bc_tag,

  input  logic        chain_in_valid,
  input  logic [23:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [23:0] chain_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,    // stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int W = DATA_WIDTH;

  logic lane_rst_n;

  logic                spectrum_valid;
  logic                spectrum_first;
  logic                spectrum_pass;
  logic signed [W-1:0] spectrum_re;
  logic signed [W-1:0] spectrum_im;
  logic                write_valid;
  logic                read_valid;
  logic                command_half;
  logic [7:0]          command_bin;
  logic [23:0]         command_coefficient;

  logic                point_valid;
  logic                point_first;
  logic                point_pass;
  logic signed [W-1:0] point_re;
  logic signed [W-1:0] point_im;
  logic [23:0]         coefficient;
  logic                readback_valid;

  logic                product_valid;
  logic                product_first;
  logic                product_pass;
  logic signed [W-1:0] product_re;
  logic signed [W-1:0] product_im;

  logic                inverse_valid;
  logic                inverse_first;
  logic                inverse_pass;
  logic signed [W-1:0] inverse_re;
  logic signed [W-1:0] inverse_im;

  logic                result_valid;
  logic                result_first;
  logic                result_pass;
  logic [19:0]         result_magnitude;

  // RESET

  reset_synchronizer u_reset_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n)
  );

  // BROADCAST INPUT

  lane_input #(
    .DATA_WIDTH(W)
  ) u_lane_input (
    .clk(clk),
    .rst_n(lane_rst_n),
    .lane_id(lane_id),
    .bc_data(bc_data),
    .bc_kind(bc_kind),
    .bc_tag(bc_tag),
    .spectrum_valid(spectrum_valid),
    .spectrum_first(spectrum_first),
    .spectrum_pass(spectrum_pass),
    .spectrum_re(spectrum_re),
    .spectrum_im(spectrum_im),
    .write_valid(write_valid),
    .read_valid(read_valid),
    .command_half(command_half),
    .command_bin(command_bin),
    .command_coefficient(command_coefficient)
  );

  // FILTER

  filter_store #(
    .DATA_WIDTH(W)
  ) u_filter_store (
    .clk(clk),
    .rst_n(lane_rst_n),
    .spectrum_valid(spectrum_valid),
    .spectrum_first(spectrum_first),
    .spectrum_pass(spectrum_pass),
    .spectrum_re(spectrum_re),
    .spectrum_im(spectrum_im),
    .write_valid(write_valid),
    .read_valid(read_valid),
    .command_half(command_half),
    .command_bin(command_bin),
    .command_coefficient(command_coefficient),
    .point_valid(point_valid),
    .point_first(point_first),
    .point_pass(point_pass),
    .point_re(point_re),
    .point_im(point_im),
    .coefficient(coefficient),
    .readback_valid(readback_valid)
  );

  filter_multiply #(
    .DATA_WIDTH(W)
  ) u_filter_multiply (
    .clk(clk),
    .rst_n(lane_rst_n),
    .in_valid(point_valid),
    .in_first(point_first),
    .in_pass(point_pass),
    .in_re(point_re),
    .in_im(point_im),
    .coefficient(coefficient),
    .out_valid(product_valid),
    .out_first(product_first),
    .out_pass(product_pass),
    .out_re(product_re),
    .out_im(product_im)
  );

  // INVERSE TRANSFORM

  fft_inverse #(
    .DATA_WIDTH(W),
    .TAG_WIDTH(1)
  ) u_fft_inverse (
    .clk(clk),
    .rst_n(lane_rst_n),
    .in_valid(product_valid),
    .in_first(product_first),
    .in_tag(product_pass),
    .in_re(product_re),
    .in_im(product_im),
    .out_valid(inverse_valid),
    .out_first(inverse_first),
    .out_tag(inverse_pass),
    .out_re(inverse_re),
    .out_im(inverse_im)
  );

  // MAGNITUDE

  magnitude #(
    .DATA_WIDTH(W)
  ) u_magnitude (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .in_valid(inverse_valid),
    .in_first(inverse_first),
    .in_pass(inverse_pass),
    .in_re(inverse_re),
    .in_im(inverse_im),
    .result_valid(result_valid),
    .result_first(result_first),
    .result_pass(result_pass),
    .result_magnitude(result_magnitude)
  );

  // CHAIN

  chain_stage u_chain_stage (
    .clk(clk),
    .rst_n(lane_rst_n),
    .lane_id(lane_id),
    .result_valid(result_valid),
    .result_first(result_first),
    .result_pass(result_pass),
    .result_magnitude(result_magnitude),
    .readback_valid(readback_valid),
    .readback_word(coefficient),
    .chain_in_valid(chain_in_valid),
    .chain_in_data(chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_data(chain_out_data)
  );

  // SCAN

  assign scan_out = 2'b00;

endmodule
