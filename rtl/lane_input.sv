// Lane input register of the broadcast bus and decode of the filter commands.
module lane_input #(
  parameter int DATA_WIDTH = 14
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   lane_id,

  input  logic [31:0]                  bc_data,
  input  logic [1:0]                   bc_kind,
  input  logic [2:0]                   bc_tag,

  output logic                         spectrum_valid,
  output logic                         spectrum_first,
  output logic                         spectrum_pass,
  output logic signed [DATA_WIDTH-1:0] spectrum_re,
  output logic signed [DATA_WIDTH-1:0] spectrum_im,

  output logic                         write_valid,
  output logic                         read_valid,
  output logic                         command_half,   // hypothesis[2], upper half of the filter word
  output logic [7:0]                   command_bin,
  output logic [23:0]                  command_coefficient
);

  localparam logic [1:0] KIND_SPECTRUM = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  logic [1:0]  kind_q;
  logic [2:0]  tag_q;
  logic [31:0] data_q;
  logic        own_command;

  // INPUT REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_q <= 2'd0;
      tag_q <= 3'd0;
    end else begin
      kind_q <= bc_kind;
      tag_q <= bc_tag;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= bc_data;
  end

  // DECODE

  assign spectrum_valid = kind_q == KIND_SPECTRUM;
  assign spectrum_first = tag_q[0];
  assign spectrum_pass = tag_q[1];
  assign spectrum_re = data_q[16 +: DATA_WIDTH];
  assign spectrum_im = data_q[0 +: DATA_WIDTH];

  assign own_command = tag_q[1:0] == lane_id;
  assign write_valid = (kind_q == KIND_WRITE) && own_command;
  assign read_valid = (kind_q == KIND_READ) && own_command;
  assign command_half = tag_q[2];
  assign command_bin = data_q[31:24];
  assign command_coefficient = data_q[23:0];

  // LATENCY CHECK

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // The lane input register holds the side register one cycle later, the second of the two broadcast cycles
  property input_register_follows;
    @(posedge clk) disable iff (!rst_n)
      1'b1 |=> (kind_q === $past(bc_kind)) && (tag_q === $past(bc_tag)) && (data_q === $past(bc_data));
  endproperty

  assert property (input_register_follows)
    else $error("lane input register does not hold the broadcast bus one cycle later");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
