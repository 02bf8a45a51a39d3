// Frame valid, first and tag outputs of a pipeline with a constant latency of LATENCY cycles.
module frame_tracker #(
  parameter int LATENCY = 273,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [TAG_WIDTH-1:0] start_tag,
  output logic                 out_valid,
  output logic                 out_first,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Frames start at least 256 cycles apart, so this many can wait for their first output at once.
  localparam int SLOTS = (LATENCY + 255) / 256;
  localparam int SLOT_WIDTH = SLOTS > 1 ? $clog2(SLOTS) : 1;
  localparam int TIMER_WIDTH = $clog2(LATENCY);

  logic [SLOTS-1:0]       busy;
  logic [TIMER_WIDTH-1:0] timer [SLOTS];
  logic [TAG_WIDTH-1:0]   tag [SLOTS];
  logic [SLOT_WIDTH-1:0]  next_slot;
  logic [SLOTS-1:0]       expire;
  logic [TAG_WIDTH-1:0]   expire_tag;
  logic [7:0]             remaining;

  always_comb begin
    expire_tag = '0;
    for (int i = 0; i < SLOTS; i++) begin
      expire[i] = busy[i] && timer[i] == '0;
      if (expire[i]) begin
        expire_tag = tag[i];
      end
    end
  end

  // QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      next_slot <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        timer[i] <= '0;
        tag[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (start && next_slot == SLOT_WIDTH'(i)) begin
          busy[i] <= 1'b1;
          timer[i] <= TIMER_WIDTH'(LATENCY - 2);
          tag[i] <= start_tag;
        end else if (busy[i]) begin
          timer[i] <= timer[i] - 1'b1;
          busy[i] <= !expire[i];
        end
      end
      if (start) begin
        next_slot <= next_slot == SLOT_WIDTH'(SLOTS - 1) ? '0 : next_slot + 1'b1;
      end
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_tag <= '0;
      remaining <= '0;
    end else begin
      out_first <= |expire;
      if (|expire) begin
        out_valid <= 1'b1;
        out_tag <= expire_tag;
        remaining <= 8'd255;
      end else if (remaining != 8'd0) begin
        remaining <= remaining - 1'b1;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
