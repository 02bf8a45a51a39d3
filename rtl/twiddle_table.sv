// Twiddle factors of one stage pair, in step with a point stream of groups of 4 * QUARTER points.
module twiddle_table #(
  parameter int DATA_WIDTH = 14,
  parameter int QUARTER = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         restart, // point 0 of a group reaches the rotator 4 cycles later
  output logic signed [DATA_WIDTH-1:0] cosine,
  output logic signed [DATA_WIDTH-1:0] sine
);

  localparam int W = DATA_WIDTH;

  `include "twiddle_rom_values.svh"

  localparam int POSITION_WIDTH = $clog2(4 * QUARTER);
  localparam int OFFSET_WIDTH = $clog2(QUARTER);
  localparam int SCALE = $clog2(64 / QUARTER);

  // POSITION IN GROUP
  logic [POSITION_WIDTH-1:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (restart) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // INDEX
  logic [1:0] quarter;
  logic [1:0] step;
  logic [7:0] product;
  logic [7:0] index;

  assign quarter = position[POSITION_WIDTH-1 -: 2];
  assign step = {quarter[0], quarter[1]};
  assign product = 8'(position[OFFSET_WIDTH-1:0]) * 8'(step);

  always_ff @(posedge clk) begin
    index <= product << SCALE;
  end

  // FIRST OCTANT
  logic       reflect;
  logic [5:0] octant_index;
  logic [2*W-1:0] octant_value;
  logic [W-1:0] base_cosine;
  logic [W-1:0] base_sine;
  logic swap;
  logic negate_cosine;
  logic negate_sine;

  assign reflect = index[5:0] > 6'd32;
  assign octant_index = reflect ? 6'd0 - index[5:0] : index[5:0];
  assign octant_value = twiddle_octant(octant_index);

  always_ff @(posedge clk) begin
    base_cosine <= octant_value[W +: W];
    base_sine <= octant_value[0 +: W];
    swap <= reflect ^ index[6];
    negate_cosine <= index[6] ^ index[7];
    negate_sine <= index[7];
  end

  // QUADRANT
  logic signed [W-1:0] pick_cosine;
  logic signed [W-1:0] pick_sine;

  assign pick_cosine = swap ? base_sine : base_cosine;
  assign pick_sine = swap ? base_cosine : base_sine;

  always_ff @(posedge clk) begin
    cosine <= negate_cosine ? -pick_cosine : pick_cosine;
    sine <= negate_sine ? -pick_sine : pick_sine;
  end

endmodule
