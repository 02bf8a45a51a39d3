// Maxima chain stage, which holds the lane's own results until the neighbour's word for the same cell arrives.
module chain_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,

  input  logic        result_valid,
  input  logic        result_first,
  input  logic        result_pass,
  input  logic [19:0] result_magnitude,

  input  logic        readback_valid,
  input  logic [23:0] readback_word,

  input  logic        chain_in_valid,
  input  logic [23:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [23:0] chain_out_data
);

  // Lane 3 holds a result for six cycles (two for each hop from lane 0), so
  // six entries suffice. An entry that would fall off the end is an error.
  localparam int DEPTH = 6;

  typedef struct packed {
    logic        first;
    logic        pass;
    logic [19:0] magnitude;
  } entry_t;

  logic              first_lane;
  logic              neighbour_valid_q;
  logic [23:0]       neighbour_q;

  entry_t            entry_q [DEPTH];
  logic [DEPTH-1:0]  waiting_q;
  logic [DEPTH-1:0]  head;
  logic              pop;
  entry_t            head_entry;
  logic              own_wins;

  logic              next_valid;
  logic [23:0]       next_data;

  assign first_lane = lane_id == 2'd0;

  // NEIGHBOUR REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_valid_q <= 1'b0;
    end else begin
      neighbour_valid_q <= chain_in_valid & !first_lane;
    end
  end

  always_ff @(posedge clk) begin
    neighbour_q <= chain_in_data;
  end

  // OWN RESULT QUEUE

  // Entries shift every cycle, and the oldest entry still waiting is the head.
  always_comb begin
    head = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (waiting_q[i] && head == '0) begin
        head[i] = 1'b1;
      end
    end
  end

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entry_q[i] & {$bits(entry_t){head[i]}});
    end
  end

  assign pop = neighbour_valid_q & (|waiting_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= {waiting_q[DEPTH-2:0] & ~(head[DEPTH-2:0] & {(DEPTH - 1){pop}}), result_valid & !first_lane};
    end
  end

  always_ff @(posedge clk) begin
    entry_q[0] <= {result_first, result_pass, result_magnitude};
    for (int i = 1; i < DEPTH; i++) begin
      entry_q[i] <= entry_q[i - 1];
    end
  end

  // COMPARE

  // Ties go to the neighbour, which always carries the lower hypothesis
  assign own_wins = head_entry.magnitude > neighbour_q[19:0];

  always_comb begin
    next_valid = 1'b0;
    next_data = readback_word;
    if (first_lane) begin
      next_valid = result_valid | readback_valid;
      if (result_valid) begin
        next_data = {result_first, result_pass, lane_id, result_magnitude};
      end
    end else if (pop) begin
      next_valid = 1'b1;
      if (own_wins) begin
        next_data = {head_entry.first, head_entry.pass, lane_id, head_entry.magnitude};
      end else begin
        next_data = {head_entry.first, neighbour_q[22:0]};
      end
    end else if (neighbour_valid_q) begin
      next_valid = 1'b1;
      next_data = neighbour_q;
    end else begin
      next_valid = readback_valid;
    end
  end

  // CHAIN OUTPUT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_out_data <= next_data;
  end

  // QUEUE CHECKS

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(waiting_q[DEPTH-1] && !(pop && head[DEPTH-1])))
    else $error("own result left the chain queue without a neighbour word");

  assert property (@(posedge clk) disable iff (!rst_n) !(readback_valid && (result_valid || neighbour_valid_q)))
    else $error("readback word met a result on the chain");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
