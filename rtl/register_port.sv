// Register port handshake and its crossing into the core clock.
module register_port (
  input  logic        clk_port,
  input  logic        port_rst_n,
  input  logic        rst_n,           // raw core reset pin
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [23:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [23:0] access_wdata,
  input  logic        access_finish,
  input  logic [31:0] access_rdata
);

  logic        core_ready;
  logic        done_seen;
  logic        request;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [23:0] hold_wdata;
  logic        start;
  logic        finish;

  logic        request_seen;
  logic        taken;
  logic        done;
  logic        take;
  logic [31:0] rdata_hold;

  // PORT SIDE

  // The core reset pin is sampled as data here, so the clear it gives is synchronous to clk_reg.
  synchronizer u_core_reset_sync (
    .clk(clk_port),
    .rst_n(port_rst_n),
    .d(rst_n),
    .q(core_ready)
  );

  synchronizer u_done_sync (
    .clk(clk_port),
    .rst_n(port_rst_n),
    .d(done),
    .q(done_seen)
  );

  // A done level left over from an access cut by a reset must fall before the next request.
  assign start = core_ready & reg_req & ~reg_ack & ~request & ~done_seen;
  assign finish = request & done_seen;

  // The core reset drops an access in flight but leaves a given acknowledge up until reg_req falls, so the
  // master's bus after its acknowledge never becomes a new access.
  always_ff @(posedge clk_port or negedge port_rst_n) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!core_ready) begin
      request <= 1'b0;
      if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // holding registers
  always_ff @(posedge clk_port) begin
    if (start) begin
      hold_write <= reg_we;
      hold_address <= reg_addr;
      hold_wdata <= reg_wdata;
    end
    if (finish && !hold_write) begin
      reg_rdata <= rdata_hold;
    end
  end

  // CORE SIDE

  synchronizer u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign take = request_seen & ~taken & ~done;

  // After a port reset the request may fall mid-access; the access still completes and done waits for the fall.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_start <= 1'b0;
      taken <= 1'b0;
      done <= 1'b0;
    end else begin
      access_start <= take;
      if (take) begin
        taken <= 1'b1;
      end else if (access_finish) begin
        taken <= 1'b0;
      end
      if (access_finish) begin
        done <= 1'b1;
      end else if (!request_seen) begin
        done <= 1'b0;
      end
    end
  end

  // core copies of the access
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_wdata <= hold_wdata;
    end
    if (access_finish) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
