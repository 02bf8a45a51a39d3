// Core reset with asynchronous assertion and release two clock edges after the pin.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages_q <= 2'b00;
    end else begin
      stages_q <= {stages_q[0], 1'b1};
    end
  end

  // Scan needs the pin itself on every reset input while test_mode is 1
  assign rst_n_out = test_mode ? rst_n : stages_q[1];

endmodule
