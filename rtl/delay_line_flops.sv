// Delay line of flip-flops, LENGTH cycles from data_in to data_out.
module delay_line_flops #(
  parameter int LENGTH = 1,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] taps [LENGTH];

  always_ff @(posedge clk) begin
    taps[0] <= data_in;
    for (int i = 1; i < LENGTH; i++) begin
      taps[i] <= taps[i-1];
    end
  end

  assign data_out = taps[LENGTH-1];

endmodule
