// Filter RAM of the lane's two hypotheses, read by bin for the product and for readback.
module filter_store #(
  parameter int DATA_WIDTH = 14
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         spectrum_valid,
  input  logic                         spectrum_first,
  input  logic                         spectrum_pass,
  input  logic signed [DATA_WIDTH-1:0] spectrum_re,
  input  logic signed [DATA_WIDTH-1:0] spectrum_im,

  input  logic                         write_valid,
  input  logic                         read_valid,
  input  logic                         command_half,
  input  logic [7:0]                   command_bin,
  input  logic [23:0]                  command_coefficient,

  output logic                         point_valid,
  output logic                         point_first,
  output logic                         point_pass,
  output logic signed [DATA_WIDTH-1:0] point_re,
  output logic signed [DATA_WIDTH-1:0] point_im,
  output logic [23:0]                  coefficient,     // with the point, also the readback word
  output logic                         readback_valid
);

  logic [7:0]  point_index;
  logic [7:0]  point_next_q;
  logic [7:0]  bin;
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [47:0] ram_write_mask;
  logic [47:0] ram_read_data;
  logic [47:0] word_q;

  logic        valid_q [2];
  logic        first_q [2];
  logic        readback_q [2];
  logic        half_q [2];
  logic signed [DATA_WIDTH-1:0] re_q [2];
  logic signed [DATA_WIDTH-1:0] im_q [2];

  // POINT INDEX

  assign point_index = spectrum_first ? 8'd0 : point_next_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_next_q <= 8'd0;
    end else if (spectrum_valid) begin
      point_next_q <= point_index + 8'd1;
    end
  end

  // The forward transform emits array index p, which holds bin br8(p)
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bin[i] = point_index[7 - i];
    end
  end

  // RAM ACCESS

  assign ram_enable = spectrum_valid | write_valid | read_valid;
  assign ram_address = spectrum_valid ? bin : command_bin;
  assign ram_write_mask = {{24{command_half}}, {24{!command_half}}};

  sram_1p_256x48 u_filter_ram (
    .clk(clk),
    .enable(ram_enable),
    .write_enable(write_valid),
    .address(ram_address),
    .write_data({command_coefficient, command_coefficient}),
    .write_mask(ram_write_mask),
    .read_data(ram_read_data)
  );

  always_ff @(posedge clk) begin
    word_q <= ram_read_data;
  end

  // ALIGN WITH THE READ

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q[0] <= 1'b0;
      first_q[0] <= 1'b0;
      readback_q[0] <= 1'b0;
      valid_q[1] <= 1'b0;
      first_q[1] <= 1'b0;
      readback_q[1] <= 1'b0;
    end else begin
      valid_q[0] <= spectrum_valid;
      first_q[0] <= spectrum_valid & spectrum_first;
      readback_q[0] <= read_valid;
      valid_q[1] <= valid_q[0];
      first_q[1] <= first_q[0];
      readback_q[1] <= readback_q[0];
    end
  end

  // The pass of a spectrum point picks hypothesis 4 * pass + lane_id
  always_ff @(posedge clk) begin
    half_q[0] <= spectrum_valid ? spectrum_pass : command_half;
    re_q[0] <= spectrum_re;
    im_q[0] <= spectrum_im;
    half_q[1] <= half_q[0];
    re_q[1] <= re_q[0];
    im_q[1] <= im_q[0];
  end

  assign point_valid = valid_q[1];
  assign point_first = first_q[1];
  assign point_pass = half_q[1];
  assign point_re = re_q[1];
  assign point_im = im_q[1];
  assign coefficient = half_q[1] ? word_q[47:24] : word_q[23:0];
  assign readback_valid = readback_q[1];

endmodule
