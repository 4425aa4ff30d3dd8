`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 9.435;
  localparam real RING_PERIOD = 40.0;
  localparam integer STIMULUS_DEPTH = 4096;
  localparam integer PACKET_BEATS = 53;
  localparam integer CYCLE_LIMIT = 6000;

  localparam logic [7:0] READ_HEADER = 8'h88;
  localparam logic [7:0] WRITE_HEADER = 8'hC8;
  localparam logic [7:0] FILLER = 8'hA5;

  // ports, every input known from time 0
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic join_valid = 1'b0;
  logic [63:0] join_data = '0;
  logic [7:0] join_tone = '0;
  logic [1:0] join_kind = '0;
  logic [5:0] join_index = '0;
  logic coef_ready = 1'b1;
  logic [7:0] ring_in = 8'h00;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = '0;

  wire join_ready;
  wire coef_valid;
  wire [63:0] coef_data;
  wire [7:0] coef_tone;
  wire [1:0] coef_kind;
  wire [5:0] coef_index;
  wire coef_last;
  wire [7:0] ring_out;
  wire [4:0] scan_out;

  qru_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .join_valid (join_valid),
    .join_ready (join_ready),
    .join_data  (join_data),
    .join_tone  (join_tone),
    .join_kind  (join_kind),
    .join_index (join_index),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .coef_tone  (coef_tone),
    .coef_kind  (coef_kind),
    .coef_index (coef_index),
    .coef_last  (coef_last),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #13.7;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // unknown-value monitors
  // control outputs are checked on every falling edge of their clock once
  // their reset is released, and the coefficient fields while coef_valid is high
  logic core_released = 1'b0;
  logic ring_released = 1'b0;
  integer core_cycles = 0;
  integer ring_cycles = 0;
  integer valid_cycles = 0;
  integer join_ready_bad = 0, coef_valid_bad = 0, ring_out_bad = 0, coef_fields_bad = 0;
  integer join_ready_first = -1, coef_valid_first = -1, ring_out_first = -1, coef_fields_first = -1;
  integer ready_high = 0;
  integer beats_out = 0;
  integer packets_out = 0;

  // $isunknown of Icarus 13 calls a known value wider than 64 bits unknown
  function automatic bit unknown(input logic [80:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(negedge clk) begin
    if (core_released) begin
      core_cycles = core_cycles + 1;
      if (unknown(join_ready)) begin
        join_ready_bad = join_ready_bad + 1;
        if (join_ready_first < 0) join_ready_first = core_cycles;
      end
      if (unknown(coef_valid)) begin
        coef_valid_bad = coef_valid_bad + 1;
        if (coef_valid_first < 0) coef_valid_first = core_cycles;
      end
      if (join_ready === 1'b1) ready_high = ready_high + 1;
      if (coef_valid === 1'b1) begin
        valid_cycles = valid_cycles + 1;
        if (unknown({coef_last, coef_tone, coef_kind, coef_index, coef_data})) begin
          coef_fields_bad = coef_fields_bad + 1;
          if (coef_fields_first < 0) begin
            coef_fields_first = core_cycles;
            $display("XCHECK bench  first unknown beat: tone %h kind %b index %h last %b data %h",
                     coef_tone, coef_kind, coef_index, coef_last, coef_data);
          end
        end
      end
    end
  end

  // the first packet against the model's, which also covers the rewrites of the rtl copy
  logic [95:0] expected [PACKET_BEATS];
  integer beats_differ = 0;

  always @(posedge clk) begin
    if (core_released && coef_valid === 1'b1 && coef_ready === 1'b1) begin
      if (beats_out < PACKET_BEATS
          && {coef_tone, coef_kind, coef_last, coef_index, coef_data}
             !== {expected[beats_out][87:80], expected[beats_out][77:76], expected[beats_out][72],
                  expected[beats_out][69:64], expected[beats_out][63:0]})
        beats_differ = beats_differ + 1;
      beats_out = beats_out + 1;
      if (coef_last === 1'b1) packets_out = packets_out + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_cycles = ring_cycles + 1;
      if (unknown(ring_out)) begin
        ring_out_bad = ring_out_bad + 1;
        if (ring_out_first < 0) ring_out_first = ring_cycles;
      end
    end
  end

  // ring frames
  logic [7:0] answer;

  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data);
    logic [7:0] symbols [3];
    symbols[0] = header;
    symbols[1] = address;
    symbols[2] = data;
    for (int index = 0; index < 3; index++) begin
      @(negedge ring_clk);
      ring_in = symbols[index];
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    answer = ring_out;
    @(negedge ring_clk);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    ring_frame(READ_HEADER, address, FILLER);
    value = answer;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] value);
    ring_frame(WRITE_HEADER, address, value);
  endtask

  // joining input
  task automatic send_beat(input logic [1:0] kind, input logic [7:0] tone, input logic [5:0] index,
                           input logic [63:0] data);
    @(negedge clk);
    join_valid = 1'b1;
    join_kind = kind;
    join_tone = tone;
    join_index = index;
    join_data = data;
    do @(posedge clk); while (join_ready !== 1'b1);
    @(negedge clk);
    join_valid = 1'b0;
  endtask

  // stimulus records as in the bench's case files: op, arg, data
  logic [95:0] records [STIMULUS_DEPTH];
  logic [7:0] identity;
  logic [7:0] status_value;
  logic [7:0] tones_value;
  logic [7:0] error_value;
  string stimulus_path;
  string expect_path;
  integer failures;

  task automatic report(input string port, input string clock, input integer checked, input integer bad,
                        input integer first);
    if (bad == 0 && checked > 0)
      $display("XCHECK %-12s %-9s %6d cycles  PASS", port, clock, checked);
    else if (checked == 0) begin
      $display("XCHECK %-12s %-9s %6d cycles  FAIL never checked", port, clock, checked);
      failures = failures + 1;
    end else begin
      $display("XCHECK %-12s %-9s %6d cycles  FAIL unknown in %0d cycles, first in cycle %0d", port, clock,
               checked, bad, first);
      failures = failures + 1;
    end
  endtask

  task automatic expect_that(input bit condition, input string what);
    if (!condition) begin
      $display("XCHECK bench  FAIL %s", what);
      failures = failures + 1;
    end
  endtask

  initial begin
    failures = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expect=%s", expect_path))
      $fatal(1, "xcheck: +stimulus and +expect are needed");
    for (int index = 0; index < STIMULUS_DEPTH; index++) records[index] = {8'hFF, 88'd0};
    $readmemh(stimulus_path, records);
    $readmemh(expect_path, expected);

    // both resets asserted at time 0 and released off the clock edges
    #201.3 ring_rst_n = 1'b1;
    ring_released = 1'b1;
    #17.9 rst_n = 1'b1;
    core_released = 1'b1;

    repeat (4) @(negedge ring_clk);
    ring_read(8'h00, identity);
    ring_read(8'h04, status_value);

    for (int index = 0; index < STIMULUS_DEPTH && records[index][95:88] != 8'hFF; index++) begin
      case (records[index][95:88])
        8'h00, 8'h01, 8'h02, 8'h03:
          send_beat(records[index][89:88], records[index][77:70], records[index][69:64], records[index][63:0]);
        8'h10: begin
          ring_write(8'h02, {5'd0, records[index][69:67]});
          ring_write(8'h03, {5'd0, records[index][66:64]});
          ring_write(8'h01, 8'h01);
        end
        default: $fatal(1, "xcheck: record %0d has op %h", index, records[index][95:88]);
      endcase
    end

    // run until the first packet has left, then read the status back
    while (packets_out == 0 && core_cycles < CYCLE_LIMIT) @(negedge clk);
    repeat (12) @(negedge ring_clk);
    ring_read(8'h04, status_value);
    ring_read(8'h05, tones_value);
    ring_read(8'h07, error_value);
    summary();
  end

  // a port stuck at X can hold a handshake for ever
  initial begin
    #(CLK_PERIOD * (CYCLE_LIMIT + 2000));
    $display("XCHECK bench  FAIL watchdog at %0.1f ns", $realtime);
    failures = failures + 1;
    summary();
  end

  task automatic summary;
    report("join_ready", "clk", core_cycles, join_ready_bad, join_ready_first);
    report("coef_valid", "clk", core_cycles, coef_valid_bad, coef_valid_first);
    report("coef_fields", "clk valid", valid_cycles, coef_fields_bad, coef_fields_first);
    report("ring_out", "ring_clk", ring_cycles, ring_out_bad, ring_out_first);
    expect_that(identity === 8'h51, $sformatf("ID read 0x%h, not 0x51", identity));
    expect_that(ready_high > 0, "join_ready never rose");
    expect_that(packets_out > 0, $sformatf("no packet within %0d cycles", CYCLE_LIMIT));
    expect_that(beats_out == PACKET_BEATS * packets_out,
                $sformatf("%0d beats in %0d packets", beats_out, packets_out));
    expect_that(beats_differ == 0, $sformatf("%0d beats of the first packet differ from the model", beats_differ));
    $display("XCHECK bench  %0d clk cycles, %0d ring cycles, %0d beats out, STATUS 0x%h, TONES_LO 0x%h, ERROR 0x%h",
             core_cycles, ring_cycles, beats_out, status_value, tones_value, error_value);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", failures);
    $finish;
  endtask

endmodule
