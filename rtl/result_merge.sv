// Final maximum over both passes and the result port, with filter readback capture.
module result_merge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dwell_active,
  input  logic        chain_valid,
  input  logic [23:0] chain_data,

  output logic        res_valid,
  output logic [23:0] res_data,
  output logic        window_done,

  output logic        readback_valid,
  output logic [23:0] readback_data
);

  logic        word_valid;
  logic [23:0] word;
  logic        result_word;
  logic        pass;
  logic [6:0]  position;
  logic [6:0]  next_position;
  logic        last_position;
  logic        write_parity;
  logic        read_parity;
  logic        store;
  logic        fetch;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] stored_data;     // bits 31:23 are written 0
  /* verilator lint_on UNUSEDSIGNAL */

  logic        fetch_valid;
  logic        fetch_last;
  logic [23:0] fetch_word;
  logic        compare_valid;
  logic        compare_last;
  logic [23:0] compare_word;
  logic [22:0] stored_word;     // pass-0 {hypothesis, magnitude}
  logic        pass1_wins;

  // CHAIN INPUT REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= chain_data;
  end

  // Between dwells the chain carries only filter readback words.
  assign readback_valid = word_valid & ~dwell_active;
  assign readback_data = word;

  // CELL AND PASS

  assign result_word = word_valid & dwell_active;
  assign pass = word[22];
  assign position = word[23] ? 7'd0 : next_position;
  assign last_position = position == 7'd127;
  assign store = result_word & ~pass;
  assign fetch = result_word & pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= 7'd0;
      write_parity <= 1'b0;
      read_parity <= 1'b0;
    end else begin
      if (result_word) begin
        next_position <= position + 7'd1;
      end
      if (store && last_position) begin
        write_parity <= ~write_parity;
      end
      if (fetch && last_position) begin
        read_parity <= ~read_parity;
      end
    end
  end

  // PASS-0 MAXIMA

  sram_2p_256x32 u_max_ram (
    .clk(clk),
    .write_enable(store),
    .write_address({write_parity, position}),
    .write_data(32'(word[22:0])),
    .read_enable(fetch),
    .read_address({read_parity, position}),
    .read_data(stored_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      compare_valid <= 1'b0;
      compare_last <= 1'b0;
    end else begin
      fetch_valid <= fetch;
      fetch_last <= fetch & last_position;
      compare_valid <= fetch_valid;
      compare_last <= fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= word;
    compare_word <= fetch_word;
    stored_word <= stored_data[22:0];
  end

  // COMPARE AND RESULT

  // Pass 1 carries the higher hypotheses, so it wins only with a strictly larger magnitude.
  assign pass1_wins = compare_word[19:0] > stored_word[19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 24'h000000;
      window_done <= 1'b0;
    end else begin
      res_valid <= compare_valid;
      res_data <= {compare_word[23], pass1_wins ? compare_word[22:0] : stored_word};
      window_done <= compare_last;
    end
  end

endmodule
