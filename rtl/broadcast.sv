// Broadcast bus source with one side register bank for the west and east lanes.
module broadcast #(
  parameter int DATA_WIDTH = 14
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         spectrum_valid,
  input  logic                         spectrum_first,
  input  logic                         spectrum_pass,
  input  logic signed [DATA_WIDTH-1:0] spectrum_re,
  input  logic signed [DATA_WIDTH-1:0] spectrum_im,

  input  logic                         command_valid,
  input  logic [1:0]                   command_kind,
  input  logic [2:0]                   command_tag,
  input  logic [31:0]                  command_data,

  output logic [1:0]                   west_kind,
  output logic [2:0]                   west_tag,
  output logic [31:0]                  west_data,
  output logic [1:0]                   east_kind,
  output logic [2:0]                   east_tag,
  output logic [31:0]                  east_data
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_SPECTRUM = 2'd1;

  logic [31:0] spectrum_word;
  logic [1:0]  kind;
  logic [2:0]  tag;
  logic [31:0] data;

  // SELECT

  assign spectrum_word = {16'(spectrum_re), 16'(spectrum_im)};

  // Commands are issued only while the block is idle, so they never meet a spectrum point.
  always_comb begin
    kind = KIND_IDLE;
    tag = 3'd0;
    data = 32'h00000000;
    if (spectrum_valid) begin
      kind = KIND_SPECTRUM;
      tag = {1'b0, spectrum_pass, spectrum_first};
      data = spectrum_word;
    end else if (command_valid) begin
      kind = command_kind;
      tag = command_tag;
      data = command_data;
    end
  end

  // SIDE REGISTERS

  // The two banks hold equal values on purpose, one for each side of the strip; keep both through synthesis.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_kind <= KIND_IDLE;
      west_tag <= 3'd0;
      east_kind <= KIND_IDLE;
      east_tag <= 3'd0;
    end else begin
      west_kind <= kind;
      west_tag <= tag;
      east_kind <= kind;
      east_tag <= tag;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= data;
    east_data <= data;
  end

  // LATENCY CHECK

`ifndef SYNTHESIS
  // first of the two broadcast cycles: a spectrum point sits in both side registers one cycle later
  /* verilator lint_off SYNCASYNCNET */
  property side_register_follows;
    @(posedge clk) disable iff (!rst_n)
      spectrum_valid |=> (west_kind == KIND_SPECTRUM) && (east_kind == KIND_SPECTRUM)
        && (west_tag == {1'b0, $past(spectrum_pass), $past(spectrum_first)}) && (east_tag == west_tag)
        && (west_data == $past(spectrum_word)) && (east_data == west_data);
  endproperty
  /* verilator lint_on SYNCASYNCNET */

  assert property (side_register_follows)
    else $error("broadcast side register does not hold the transform output one cycle later");
`endif

endmodule
