// Top level of the pulse compressor with its four lanes.
module kilkee_pc #(
  parameter int DATA_WIDTH = 14
) (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,          // also sampled by the port side as a level
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  output logic        res_valid,
  output logic [23:0] res_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,      // bits 31:24 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,        // chains 0 and 1 are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  localparam int W = DATA_WIDTH;

  // CLOCKS AND RESETS

  logic clk_port;
  logic core_rst_n;
  logic port_rst_n;

  clock_mux u_port_clock_mux (
    .clk_func(clk_reg),
    .clk_test(clk),
    .select(test_mode),
    .clk_out(clk_port)
  );

  reset_synchronizer u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_synchronizer u_port_reset (
    .clk(clk_port),
    .rst_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_n_out(port_rst_n)
  );

  // REGISTER PORT AND CONTROL

  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [23:0] access_wdata;
  logic        access_finish;
  logic [31:0] access_rdata;
  logic        enable;
  logic        busy;
  logic        dwell_start;
  logic        capture_idle;
  logic        overrun_event;
  logic        window_done;
  logic        command_valid;
  logic [1:0]  command_kind;
  logic [2:0]  command_tag;
  logic [31:0] command_data;
  logic        readback_valid;
  logic [23:0] readback_data;

  logic        block_done;
  logic [1:0]  block_slot;
  logic [7:0]  block_fill;
  logic        block_first;
  logic [1:0]  read_slot;
  logic [2:0]  pending;
  logic [3:0]  first_flags;
  logic        write_enable0;
  logic        write_enable1;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        read_enable0;
  logic        read_enable1;
  logic [7:0]  read_address;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  register_port u_register_port (
    .clk_port(clk_port),
    .port_rst_n(port_rst_n),
    .rst_n(rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[23:0]),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_finish(access_finish),
    .access_rdata(access_rdata)
  );

  dwell_control #(
    .DATA_WIDTH(W)
  ) u_dwell_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_finish(access_finish),
    .access_rdata(access_rdata),
    .enable(enable),
    .busy(busy),
    .dwell_start(dwell_start),
    .capture_idle(capture_idle),
    .block_done(block_done),
    .window_done(window_done),
    .overrun_event(overrun_event),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_tag(command_tag),
    .command_data(command_data),
    .readback_valid(readback_valid),
    .readback_data(readback_data)
  );

  // SAMPLE RING

  sample_capture #(
    .DATA_WIDTH(W)
  ) u_sample_capture (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .enable(enable),
    .dwell_start(dwell_start),
    .capture_idle(capture_idle),
    .overrun_event(overrun_event),
    .read_slot(read_slot),
    .pending(pending),
    .first_flags(first_flags),
    .block_done(block_done),
    .block_slot(block_slot),
    .block_fill(block_fill),
    .block_first(block_first),
    .write_enable0(write_enable0),
    .write_enable1(write_enable1),
    .write_address(write_address),
    .write_data(write_data)
  );

  // slots 0 and 1
  sram_2p_256x32 u_window_ram0 (
    .clk(clk),
    .write_enable(write_enable0),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable0),
    .read_address(read_address),
    .read_data(read_data0)
  );

  // slots 2 and 3
  sram_2p_256x32 u_window_ram1 (
    .clk(clk),
    .write_enable(write_enable1),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable1),
    .read_address(read_address),
    .read_data(read_data1)
  );

  // FORWARD TRANSFORM

  logic                fft_in_valid;
  logic                fft_in_first;
  logic                fft_in_pass;
  logic signed [W-1:0] fft_in_re;
  logic signed [W-1:0] fft_in_im;
  logic                fft_out_valid;
  logic                fft_out_first;
  logic                fft_out_pass;
  logic signed [W-1:0] fft_out_re;
  logic signed [W-1:0] fft_out_im;

  window_reader #(
    .DATA_WIDTH(W)
  ) u_window_reader (
    .clk(clk),
    .rst_n(core_rst_n),
    .block_done(block_done),
    .block_slot(block_slot),
    .block_fill(block_fill),
    .block_first(block_first),
    .read_slot(read_slot),
    .pending(pending),
    .first_flags(first_flags),
    .read_enable0(read_enable0),
    .read_enable1(read_enable1),
    .read_address(read_address),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .fft_valid(fft_in_valid),
    .fft_first(fft_in_first),
    .fft_pass(fft_in_pass),
    .fft_re(fft_in_re),
    .fft_im(fft_in_im)
  );

  fft_forward #(
    .DATA_WIDTH(W),
    .TAG_WIDTH(1)
  ) u_fft (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(fft_in_valid),
    .in_first(fft_in_first),
    .in_tag(fft_in_pass),
    .in_re(fft_in_re),
    .in_im(fft_in_im),
    .out_valid(fft_out_valid),
    .out_first(fft_out_first),
    .out_tag(fft_out_pass),
    .out_re(fft_out_re),
    .out_im(fft_out_im)
  );

  // BROADCAST

  logic [1:0]  west_kind;
  logic [2:0]  west_tag;
  logic [31:0] west_data;
  logic [1:0]  east_kind;
  logic [2:0]  east_tag;
  logic [31:0] east_data;

  broadcast #(
    .DATA_WIDTH(W)
  ) u_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .spectrum_valid(fft_out_valid),
    .spectrum_first(fft_out_first),
    .spectrum_pass(fft_out_pass),
    .spectrum_re(fft_out_re),
    .spectrum_im(fft_out_im),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_tag(command_tag),
    .command_data(command_data),
    .west_kind(west_kind),
    .west_tag(west_tag),
    .west_data(west_data),
    .east_kind(east_kind),
    .east_tag(east_tag),
    .east_data(east_data)
  );

  // LANES

  // Lanes 0 and 1 take the east side register, lanes 2 and 3 the west one.
  logic        chain0_valid;
  logic [23:0] chain0_data;
  logic        chain1_valid;
  logic [23:0] chain1_data;
  logic        chain2_valid;
  logic [23:0] chain2_data;
  logic        chain3_valid;
  logic [23:0] chain3_data;

  // The lanes are hardened with their own DATA_WIDTH default, which must equal the top's.
  kilkee_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(2'd0),
    .bc_data(east_data),
    .bc_kind(east_kind),
    .bc_tag(east_tag),
    .chain_in_valid(1'b0),
    .chain_in_data(24'h000000),
    .chain_out_valid(chain0_valid),
    .chain_out_data(chain0_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  kilkee_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(2'd1),
    .bc_data(east_data),
    .bc_kind(east_kind),
    .bc_tag(east_tag),
    .chain_in_valid(chain0_valid),
    .chain_in_data(chain0_data),
    .chain_out_valid(chain1_valid),
    .chain_out_data(chain1_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  kilkee_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(2'd2),
    .bc_data(west_data),
    .bc_kind(west_kind),
    .bc_tag(west_tag),
    .chain_in_valid(chain1_valid),
    .chain_in_data(chain1_data),
    .chain_out_valid(chain2_valid),
    .chain_out_data(chain2_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  kilkee_lane u_lane3 (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(2'd3),
    .bc_data(west_data),
    .bc_kind(west_kind),
    .bc_tag(west_tag),
    .chain_in_valid(chain2_valid),
    .chain_in_data(chain2_data),
    .chain_out_valid(chain3_valid),
    .chain_out_data(chain3_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  // RESULTS

  result_merge u_result_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .dwell_active(busy),
    .chain_valid(chain3_valid),
    .chain_data(chain3_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .window_done(window_done),
    .readback_valid(readback_valid),
    .readback_data(readback_data)
  );

  // SCAN

  // The top's own chains are stitched in the layout flow.
  assign scan_out[1:0] = 2'b00;

endmodule
