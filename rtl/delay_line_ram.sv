// Registers and read address that turn a two-port RAM into a delay line of LENGTH cycles.
module delay_line_ram #(
  parameter int LENGTH = 128,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out,
  input  logic [7:0]       write_address, // shared pointer, advances every cycle
  output logic [31:0]      write_data,
  output logic [7:0]       read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      read_data    // bits above WIDTH are not read
  /* verilator lint_on UNUSEDSIGNAL */
);

  // A word written at pointer value P is read when the pointer reaches P + LENGTH - 3: one cycle
  // in the write register, one in the RAM and one in the read register make up the rest. The read
  // address is a fixed offset from the write address, so the two differ in every state, reset or not.
  localparam logic [7:0] READ_LEAD = 8'((259 - LENGTH) % 256);

  logic [WIDTH-1:0] write_word;

  always_ff @(posedge clk) begin
    write_word <= data_in;
    data_out <= read_data[WIDTH-1:0];
  end

  assign read_address = write_address + READ_LEAD;
  assign write_data = 32'(write_word);

endmodule
