// Sample port register and writer of the four-slot window ring.
module sample_capture #(
  parameter int DATA_WIDTH = 14
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] smp_i,        // low bits are rounded away when W < 16
  input  logic [15:0] smp_q,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        enable,
  input  logic        dwell_start,
  output logic        capture_idle,
  output logic        overrun_event,

  input  logic [1:0]  read_slot,
  input  logic [2:0]  pending,
  input  logic [3:0]  first_flags,
  output logic        block_done,
  output logic [1:0]  block_slot,
  output logic [7:0]  block_fill,
  output logic        block_first,

  output logic        write_enable0,
  output logic        write_enable1,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam int W = DATA_WIDTH;
  localparam int SHIFT = 16 - W;
  localparam int LOW = (W == 16) ? 0 : SHIFT - 1;    // lowest sample bit that affects the rounding

  logic                take;
  logic signed [15:LOW] sample_i;
  logic signed [15:LOW] sample_q;
  logic signed [W-1:0] rounded_i;
  logic signed [W-1:0] rounded_q;
  logic [1:0]          write_slot;
  logic [6:0]          index;
  logic                fresh;          // no block of this dwell completed yet
  logic [1:0]          next_slot;
  logic                slot_in_use;
  logic                history_in_use;
  logic                conflict;
  logic                accept;
  logic                block_full;
  logic                block_partial;

  // PORT REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= smp_valid & enable;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= smp_i[15:LOW];
    sample_q <= smp_q[15:LOW];
  end

  // INPUT ROUNDING

  generate
    if (W == 16) begin : g_full_width
      assign rounded_i = sample_i;
      assign rounded_q = sample_q;
    end else begin : g_rounded
      logic signed [W:0] shifted_i;
      logic signed [W:0] shifted_q;

      // round half up: keep bits 15:SHIFT and add the first dropped bit
      assign shifted_i = (W + 1)'(signed'(sample_i[15:SHIFT])) + (W + 1)'(sample_i[SHIFT-1]);
      assign shifted_q = (W + 1)'(signed'(sample_q[15:SHIFT])) + (W + 1)'(sample_q[SHIFT-1]);

      // only the top positive code can round past the limit
      assign rounded_i = (shifted_i[W] != shifted_i[W-1]) ? {1'b0, {(W - 1){1'b1}}} : shifted_i[W-1:0];
      assign rounded_q = (shifted_q[W] != shifted_q[W-1]) ? {1'b0, {(W - 1){1'b1}}} : shifted_q[W-1:0];
    end
  endgenerate

  // RING OCCUPANCY

  // Pending windows sit in slots read_slot onward. The slot being filled is blocked while a pending
  // window has it as its new block, or as the previous block of a window that reads its history.
  function automatic logic slot_pending(input logic [1:0] slot, input logic [1:0] oldest, input logic [2:0] count);
    logic [1:0] distance;
    distance = slot - oldest;
    return {1'b0, distance} < count;
  endfunction

  assign next_slot = write_slot + 2'd1;
  assign slot_in_use = slot_pending(write_slot, read_slot, pending);
  assign history_in_use = slot_pending(next_slot, read_slot, pending) & ~first_flags[next_slot];
  assign conflict = slot_in_use | history_in_use;
  assign accept = take & ~conflict;

  // BLOCK COUNTING

  assign block_full = accept & (index == 7'd127);
  assign block_partial = ~enable & ~take & (index != 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      index <= 7'd0;
      fresh <= 1'b0;
      block_done <= 1'b0;
      block_slot <= 2'd0;
      block_fill <= 8'd0;
      block_first <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      block_done <= block_full | block_partial;
      overrun_event <= take & conflict;
      if (block_full || block_partial) begin
        write_slot <= next_slot;
        index <= 7'd0;
        fresh <= 1'b0;
        block_slot <= write_slot;
        block_fill <= block_full ? 8'd128 : {1'b0, index};
        block_first <= fresh;
      end else begin
        if (accept) begin
          index <= index + 7'd1;
        end
        if (dwell_start) begin
          fresh <= 1'b1;
        end
      end
    end
  end

  assign capture_idle = ~take & (index == 7'd0) & ~block_done;

  // RING WRITE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable0 <= 1'b0;
      write_enable1 <= 1'b0;
    end else begin
      write_enable0 <= accept & ~write_slot[1];
      write_enable1 <= accept & write_slot[1];
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {write_slot[0], index};
    write_data <= 32'({rounded_i, rounded_q});
  end

endmodule
