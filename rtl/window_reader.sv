// Window queue and reader that streams each window twice into the forward transform.
module window_reader #(
  parameter int DATA_WIDTH = 14
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         block_done,
  input  logic [1:0]                   block_slot,
  input  logic [7:0]                   block_fill,
  input  logic                         block_first,
  output logic [1:0]                   read_slot,
  output logic [2:0]                   pending,
  output logic [3:0]                   first_flags,

  output logic                         read_enable0,
  output logic                         read_enable1,
  output logic [7:0]                   read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  read_data0,     // bits above 2W are written 0
  input  logic [31:0]                  read_data1,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                         fft_valid,
  output logic                         fft_first,
  output logic                         fft_pass,
  output logic signed [DATA_WIDTH-1:0] fft_re,
  output logic signed [DATA_WIDTH-1:0] fft_im
);

  localparam int W = DATA_WIDTH;

  logic [7:0]     fill [4];       // samples held by each slot's block, 128 when full
  logic [8:0]     count;          // pass and point of the running window
  logic           active;
  logic           window_end;
  logic [7:0]     point;
  logic [1:0]     slot;
  logic           zero;

  logic           address_valid;
  logic           address_first;
  logic           address_pass;
  logic           address_zero;
  logic           address_select;
  logic           access_valid;
  logic           access_first;
  logic           access_pass;
  logic           access_zero;
  logic           access_select;
  logic           data_valid;
  logic           data_first;
  logic           data_pass;
  logic           data_zero;
  logic           data_select;
  logic [2*W-1:0] data0;
  logic [2*W-1:0] data1;
  logic [2*W-1:0] selected;

  // QUEUE

  // The reader runs whenever a window is pending, so the oldest pending window is always the one being read.
  assign active = pending != 3'd0;
  assign window_end = active & (count == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 2'd0;
      pending <= 3'd0;
      count <= 9'd0;
      first_flags <= 4'b0000;
    end else begin
      pending <= pending + 3'(block_done) - 3'(window_end);
      if (window_end) begin
        read_slot <= read_slot + 2'd1;
      end
      if (active) begin
        count <= count + 9'd1;
      end
      if (block_done) begin
        first_flags[block_slot] <= block_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      fill[block_slot] <= block_fill;
    end
  end

  // ADDRESS

  // Points 0 to 127 come from the previous block, 128 to 255 from the new one.
  assign point = count[7:0];
  assign slot = point[7] ? read_slot : read_slot - 2'd1;
  assign zero = point[7] ? ({1'b0, point[6:0]} >= fill[read_slot]) : first_flags[read_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable0 <= 1'b0;
      read_enable1 <= 1'b0;
      address_valid <= 1'b0;
      address_first <= 1'b0;
    end else begin
      read_enable0 <= active & ~zero & ~slot[1];
      read_enable1 <= active & ~zero & slot[1];
      address_valid <= active;
      address_first <= active & (point == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {slot[0], point[6:0]};
    address_pass <= count[8];
    address_zero <= zero;
    address_select <= slot[1];
  end

  // RAM ACCESS AND DATA

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
    end else begin
      access_valid <= address_valid;
      access_first <= address_first;
      data_valid <= access_valid;
      data_first <= access_first;
      fft_valid <= data_valid;
      fft_first <= data_first;
    end
  end

  always_ff @(posedge clk) begin
    access_pass <= address_pass;
    access_zero <= address_zero;
    access_select <= address_select;
    data_pass <= access_pass;
    data_zero <= access_zero;
    data_select <= access_select;
    data0 <= read_data0[2*W-1:0];
    data1 <= read_data1[2*W-1:0];
  end

  // TRANSFORM INPUT

  assign selected = data_zero ? '0 : (data_select ? data1 : data0);

  always_ff @(posedge clk) begin
    fft_pass <= data_pass;
    fft_re <= selected[2*W-1:W];
    fft_im <= selected[W-1:0];
  end

endmodule
