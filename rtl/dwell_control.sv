// Enable, busy, sticky status and filter access sequencing.
module dwell_control #(
  parameter int DATA_WIDTH = 14
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [23:0] access_wdata,
  output logic        access_finish,
  output logic [31:0] access_rdata,

  output logic        enable,
  output logic        busy,
  output logic        dwell_start,
  input  logic        capture_idle,
  input  logic        block_done,
  input  logic        window_done,
  input  logic        overrun_event,

  output logic        command_valid,
  output logic [1:0]  command_kind,
  output logic [2:0]  command_tag,
  output logic [31:0] command_data,
  input  logic        readback_valid,
  input  logic [23:0] readback_data
);

  localparam logic [15:0] ADDRESS_CTRL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_ID = 16'h0002;
  localparam logic [31:0] ID_VALUE = {16'h4B50, 8'h01, 8'(DATA_WIDTH)};
  localparam logic [4:0] READBACK_LIMIT = 5'd31;

  logic        is_ctrl;
  logic        is_status;
  logic        is_id;
  logic        is_filter;
  logic        ctrl_write;
  logic        start_request;
  logic        start_refused_event;
  logic        access_error_event;
  logic [2:0]  status_clear;
  logic        dwell_end;
  logic        read_issue;
  logic        waiting;
  logic [4:0]  wait_count;
  logic        wait_over;
  logic [31:0] register_value;
  logic [3:0]  windows_in_flight;   // completed blocks whose results have not all left
  logic        overrun;
  logic        access_error;
  logic        start_refused;

  // DECODE

  assign is_ctrl = access_address == ADDRESS_CTRL;
  assign is_status = access_address == ADDRESS_STATUS;
  assign is_id = access_address == ADDRESS_ID;
  assign is_filter = access_address[15:11] == 5'b00010;

  // DWELL

  assign ctrl_write = access_start & access_write & is_ctrl;
  assign start_request = ctrl_write & access_wdata[0] & ~enable;
  assign dwell_start = start_request & ~busy;
  assign start_refused_event = start_request & busy;
  assign dwell_end = busy & ~enable & capture_idle & (windows_in_flight == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      busy <= 1'b0;
      windows_in_flight <= 4'd0;
    end else begin
      if (dwell_start) begin
        enable <= 1'b1;
      end else if (ctrl_write && !access_wdata[0]) begin
        enable <= 1'b0;
      end
      if (dwell_start) begin
        busy <= 1'b1;
      end else if (dwell_end) begin
        busy <= 1'b0;
      end
      windows_in_flight <= windows_in_flight + 4'(block_done) - 4'(window_done);
    end
  end

  // STICKY STATUS

  assign access_error_event = access_start & is_filter & busy;
  assign status_clear = (access_start & access_write & is_status) ? access_wdata[3:1] : 3'b000;

  // An event in the cycle of a write-1-to-clear wins, so it is never lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      access_error <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      overrun <= (overrun & ~status_clear[0]) | overrun_event;
      access_error <= (access_error & ~status_clear[1]) | access_error_event;
      start_refused <= (start_refused & ~status_clear[2]) | start_refused_event;
    end
  end

  // FILTER COMMANDS

  assign command_valid = access_start & is_filter & ~busy;
  assign command_kind = access_write ? 2'd2 : 2'd3;
  assign command_tag = access_address[10:8];
  assign command_data = {access_address[7:0], access_write ? access_wdata : 24'h000000};

  // readback wait
  assign read_issue = command_valid & ~access_write;
  assign wait_over = readback_valid | (wait_count == READBACK_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= 5'd0;
    end else begin
      if (read_issue) begin
        waiting <= 1'b1;
      end else if (wait_over) begin
        waiting <= 1'b0;
      end
      if (read_issue) begin
        wait_count <= 5'd0;
      end else if (waiting) begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

  // COMPLETION

  always_comb begin
    register_value = 32'h00000000;
    if (is_ctrl) begin
      register_value = {31'h00000000, enable};
    end
    if (is_status) begin
      register_value = {28'h0000000, start_refused, access_error, overrun, busy};
    end
    if (is_id) begin
      register_value = ID_VALUE;
    end
  end

  assign access_finish = (access_start & ~read_issue) | (waiting & wait_over);
  assign access_rdata = waiting ? {8'h00, readback_valid ? readback_data : 24'h000000} : register_value;

endmodule
