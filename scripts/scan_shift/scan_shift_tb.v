`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam integer CHAINS = 5;
`else
  localparam integer CHAINS = 4;
`endif
  localparam integer MAX_CYCLES = 1 << 16;
  localparam real HALF_PERIOD = 5.0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  reg rst_n = 1'b0;

  // in test mode both resets reach the flops directly
`ifdef TOP_LEVEL
  qru_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (rst_n),
    .join_valid (1'b0),
    .join_ready (),
    .join_data  (64'd0),
    .join_tone  (8'd0),
    .join_kind  (2'd0),
    .join_index (6'd0),
    .coef_valid (),
    .coef_ready (1'b0),
    .coef_data  (),
    .coef_tone  (),
    .coef_kind  (),
    .coef_index (),
    .coef_last  (),
    .ring_in    (8'd0),
    .ring_out   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  qru_part dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .dist_valid   (1'b0),
    .dist_ready   (),
    .dist_data    (64'd0),
    .dist_kind    (2'd0),
    .dist_index   (6'd0),
    .dist_tone    (6'd0),
    .result_valid (),
    .result_ready (1'b0),
    .result_data  (),
    .result_kind  (),
    .result_index (),
    .result_tone  (),
    .result_last  (),
    .cfg_active   (1'b0),
    .cfg_group    (3'd0),
    .cfg_line     (3'd0),
    .stat_idle    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  reg [CHAINS-1:0] stream [0:MAX_CYCLES-1];
  reg [8*512-1:0] stimulus_path;
  reg [8*512-1:0] output_path;
  integer cycles;
  integer cycle;
  integer output_file;
  reg ring;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)
        || !$value$plusargs("output=%s", output_path)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan shift: +stimulus, +output and +cycles are needed");
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan shift: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    ring = $test$plusargs("ring");
    $readmemb(stimulus_path, stream, 0, cycles - 1);
    output_file = $fopen(output_path, "w");
    if (output_file == 0)
      $fatal(1, "scan shift: cannot write %0s", output_path);

    // reset pulse, then only the clock of the chains under test runs
    // flops without a reset stay X until the chain has unloaded them
    #(HALF_PERIOD);
    rst_n = 1'b1;
    #(HALF_PERIOD);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stream[cycle];
      #(HALF_PERIOD);
      $fdisplay(output_file, "%b", scan_out);
      if (ring)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #(HALF_PERIOD);
      ring_clk = 1'b0;
      clk = 1'b0;
    end

    $fclose(output_file);
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

endmodule
