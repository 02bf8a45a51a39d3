// Unit bench of both transforms, driven from a stimulus file and logging every output point.
module transform_tb #(
  parameter int DATA_WIDTH = 16,
  parameter bit INVERSE = 1'b0,
  parameter int TAG_WIDTH = 2,
  parameter int FLUSH_CYCLES = 800
);

  localparam int W = DATA_WIDTH;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 in_valid = 1'b0;
  logic                 in_first = 1'b0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic signed [W-1:0]  in_re = '0;
  logic signed [W-1:0]  in_im = '0;
  logic                 out_valid;
  logic                 out_first;
  logic [TAG_WIDTH-1:0] out_tag;
  logic signed [W-1:0]  out_re;
  logic signed [W-1:0]  out_im;
  int                   latency;

  always #5 clk = !clk;

  // DEVICE
  if (INVERSE) begin : g_dut
    fft_inverse #(.DATA_WIDTH(W), .TAG_WIDTH(TAG_WIDTH)) dut (.*);
    assign latency = dut.LATENCY;
  end else begin : g_dut
    fft_forward #(.DATA_WIDTH(W), .TAG_WIDTH(TAG_WIDTH)) dut (.*);
    assign latency = dut.LATENCY;
  end

  // STIMULUS AND LOG
  string stimulus_name;
  string log_name;
  int    stimulus;
  int    log_file;
  int    cycle;
  int    fields;
  logic [31:0] valid_field;
  logic [31:0] first_field;
  logic [31:0] tag_field;
  logic [31:0] re_field;
  logic [31:0] im_field;

  task automatic log_outputs();
    if (out_valid || out_first) begin
      $fdisplay(log_file, "O %0d %0d %0d %0d %0d %0d", cycle, out_valid, out_first, out_tag, out_re, out_im);
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "give +stimulus=FILE and +log=FILE");
    end
    stimulus = $fopen(stimulus_name, "r");
    log_file = $fopen(log_name, "w");
    if (stimulus == 0 || log_file == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_name, log_name);
    end
    cycle = 0;
    // Reset with an edge before the first clock edge, so four-state runs see known RAM addresses.
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    $fdisplay(log_file, "L %0d", latency);
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%h %h %h %h %h\n", valid_field, first_field, tag_field, re_field, im_field);
      if (fields != 5) begin
        break;
      end
      in_valid = valid_field[0];
      in_first = first_field[0];
      in_tag = tag_field[TAG_WIDTH-1:0];
      in_re = re_field[W-1:0];
      in_im = im_field[W-1:0];
      if (in_valid && in_first) begin
        $fdisplay(log_file, "I %0d %0d", cycle, in_tag);
      end
      @(negedge clk);
      cycle++;
      log_outputs();
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    repeat (FLUSH_CYCLES) begin
      @(negedge clk);
      cycle++;
      log_outputs();
    end
    $fdisplay(log_file, "E %0d", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
