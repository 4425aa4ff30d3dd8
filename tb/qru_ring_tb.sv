`timescale 1ns/1ps

module qru_ring_tb;

  localparam int PHASES = 8;
  localparam int MAX_REPORTED = 40;
  localparam int SETTLE_READS = 32;
  localparam int TAKE_CYCLES = 400;
  localparam realtime WATCHDOG_NS = 5000000.0;
  localparam int LOST_START_TRIALS = 80;
  localparam int SWEEP_PULSES = 400;
  localparam realtime SWEEP_SPACING_NS = 3500.0;
  localparam int SEND_TRIALS = 8;

  localparam logic [2:0] NODE = 3'd1;
  localparam logic [7:0] FILLER = 8'hA5;

  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_GROUP = 8'h02;
  localparam logic [7:0] ADDR_LINE = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_ERROR = 8'h07;

  localparam logic [7:0] STATUS_BUSY = 8'h01;
  localparam logic [7:0] STATUS_ABORTED = 8'h02;

  // ports

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [7:0] ring_in = 8'h00;
  wire [7:0] ring_out;

  wire command_valid;
  wire command_start;
  wire [2:0] command_group;
  wire [2:0] command_line;
  wire status_taken;
  wire status_busy;
  wire [8:0] status_tones;
  wire [3:0] status_error;

  // The core side of the handshake takes the ring reset released on clk, as
  // the top's synchroniser gives it from the pin: asserted with ring_rst_n,
  // released at the second clk edge after it rises. handshake_late holds it
  // off, to make the ring reset reach those flops last.
  logic handshake_late = 1'b0;
  logic handshake_stage = 1'b0;
  logic handshake_rst_n = 1'b0;
  wire handshake_raw_n = ring_rst_n || handshake_late;

  always @(posedge clk or negedge handshake_raw_n) begin
    if (!handshake_raw_n) begin
      handshake_stage <= 1'b0;
      handshake_rst_n <= 1'b0;
    end else begin
      handshake_stage <= 1'b1;
      handshake_rst_n <= handshake_stage;
    end
  end

  qru_ring dut (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .clk           (clk),
    .rst_n         (rst_n),
`ifndef RING_NO_HANDSHAKE_RESET
    .handshake_rst_n (handshake_rst_n),
`endif
    .command_valid (command_valid),
    .command_start (command_start),
    .command_group (command_group),
    .command_line  (command_line),
`ifndef RING_NO_STATUS_TAKEN
    .status_taken  (status_taken),
`endif
    .status_busy   (status_busy),
    .status_tones  (status_tones),
    .status_error  (status_error)
  );

  // ring nodes from before the tagged handshake words have no status_taken,
  // and those from before the handshake's own reset take the core reset there
`ifdef RING_NO_STATUS_TAKEN
  assign status_taken = 1'b0;
`endif

  // clocks

  localparam realtime PERIOD_NS = 9.435;
  localparam realtime RING_START_NS = 13.7;
  localparam realtime RING_HALF_NS = 20.0;

  // halves rounded apart to the picosecond keep the period exact
  realtime low_ns = $floor(PERIOD_NS * 500.0) / 1000.0;

  initial begin
    forever begin
      #(low_ns) clk = 1'b1;
      #(PERIOD_NS - low_ns) clk = 1'b0;
    end
  end

  // the ring clock starts off the core grid and drifts against it
  initial begin
    #(RING_START_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  function automatic realtime since_edge(input realtime at, input realtime first, input realtime period);
    return (at - first) - period * $floor((at - first) / period);
  endfunction

  // share of the clk period, one per phase
  function automatic int clk_share(input realtime at);
    return int'($floor(since_edge(at, low_ns, PERIOD_NS) * PHASES / PERIOD_NS));
  endfunction

  // reporting

  int error_count = 0;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void report(input string message);
    error_count++;
    if (error_count <= MAX_REPORTED) $display("MISMATCH %t %s", $realtime, message);
    if (error_count == MAX_REPORTED + 1) $display("further mismatches are counted only");
  endfunction

  initial begin
    #(WATCHDOG_NS);
    report($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // core model

  logic active = 1'b0;
  logic [8:0] tones = '0;
  logic [5:0] tone_timer = '0;
  logic [3:0] found = '0;

  // Tones stop at 255, so a join never ends by itself here. A start taken
  // while a join runs is refused and reported once, as START_BUSY.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      tones <= '0;
      tone_timer <= '0;
      found <= '0;
    end else begin
      if (command_valid && command_start && !active) begin
        active <= 1'b1;
        tones <= '0;
        tone_timer <= '0;
      end else if (active) begin
        tone_timer <= tone_timer + 6'd1;
        if (&tone_timer && tones != 9'd255) tones <= tones + 9'd1;
      end
      found <= (status_taken ? 4'd0 : found) | {command_valid && command_start && active, 3'd0};
    end
  end

  assign status_busy = active;
  assign status_tones = tones;
  assign status_error = found;

  // start commands, taken or refused, as {n, L}
  logic [5:0] starts [$];

  always @(posedge clk) begin
    if (rst_n && command_valid && command_start) starts.push_back({command_group, command_line});
  end

  // A round takes three ring cycles, or up to five when a synchroniser
  // resolves late, and the core answers each request once, so two answers
  // (status_taken) outside either reset lie at least two ring cycles apart.
  // After a reset the count starts again.
  localparam realtime ROUND_MIN_NS = 4.0 * RING_HALF_NS - 1.0;
  realtime last_answer = -1.0;
  int short_rounds = 0;

  always @(posedge clk or negedge rst_n or negedge ring_rst_n) begin
    if (!rst_n || !ring_rst_n) begin
      last_answer = -1.0;
    end else if (status_taken) begin
      if (last_answer >= 0.0 && $realtime - last_answer < ROUND_MIN_NS) begin
        short_rounds++;
        report($sformatf("answers %0.3f ns apart, a round takes at least two ring cycles",
                         $realtime - last_answer));
      end
      last_answer = $realtime;
    end
  end

  // ring driver

  task automatic ring_frame(input bit write, input logic [7:0] address, input logic [7:0] data,
                            output logic [7:0] data_back);
    @(negedge ring_clk);
    ring_in = {1'b1, write, NODE, 3'b000};
    @(negedge ring_clk);
    ring_in = address;
    @(negedge ring_clk);
    ring_in = data;
    @(negedge ring_clk);
    data_back = ring_out;
    ring_in = 8'h00;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] data_back;
    ring_frame(1'b1, address, data, data_back);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    ring_frame(1'b0, address, FILLER, data);
  endtask

  // three equal reads in a row
  task automatic read_settled(input logic [7:0] address, input string what,
                              output logic [7:0] value);
    logic [7:0] previous;
    int same;
    same = 0;
    ring_read(address, previous);
    for (int i = 0; i < SETTLE_READS && same < 3; i++) begin
      ring_read(address, value);
      same = value === previous ? same + 1 : 0;
      previous = value;
    end
    if (same < 3) report($sformatf("%s: register 0x%02h still changing after %0d reads",
                                   what, address, SETTLE_READS));
  endtask

  // resets

  task automatic reset_both();
    logic [7:0] status;
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    read_settled(ADDR_STATUS, "after both resets", status);
    if (status !== 8'h00) report($sformatf("STATUS 0x%02h after both resets, expected 0x00", status));
    starts.delete();
  endtask

  task automatic next_status();
    int cycles;
    cycles = 0;
    do begin
      @(negedge ring_clk);
      cycles++;
    end while (dut.apply !== 1'b1 && cycles < 16);
    if (dut.apply !== 1'b1) report("no status applied in 16 ring cycles");
  endtask

  // Each case holds one bit of a crossing word at its old value for 1 ns
  // after the reset of its domain falls. A word without a reset keeps its
  // value, so the bit is simply released. A word with a reset has changed by
  // then, and because a released variable keeps its forced value until it is
  // next assigned, the bit is forced to its reset value until the next edge
  // of its own clock. These forces are the only drives into the design, which
  // this unit bench may do and the top-level bench must not.
  //
  // A force that sits in a branch is lost in Verilator, so each bit has one
  // force whose value comes from a variable.

  logic alive_held = 1'b0;
  logic start_held = 1'b0;

  // core reset alone at a status edge in a join
  task automatic core_reset_at_status(input int phase);
    logic [13:0] word;
    logic [7:0] status;
    int cycles;
    int rounds;
    realtime after_edge;
    reset_both();
    ring_write(ADDR_GROUP, 8'h05);
    ring_write(ADDR_LINE, 8'h02);
    ring_write(ADDR_CONTROL, 8'h01);

    cycles = 0;
    while (!active && cycles < TAKE_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (!active) report($sformatf("phase %0d: the core never took the start", phase));

    // status edge in this phase's share of the clk period
    repeat (2) next_status();
    rounds = 0;
    while (clk_share($realtime + RING_HALF_NS - 0.5) != phase && rounds < 64) begin
      next_status();
      rounds++;
    end
    #(RING_HALF_NS - 0.5);
    after_edge = since_edge($realtime, low_ns, PERIOD_NS);

    word = dut.u_port.answer[13:0];
    alive_held = dut.u_port.answer[14];
    force dut.u_port.answer[14] = alive_held;
    rst_n = 1'b0;
    #1.0;
    if (dut.u_port.answer[13:0] !== word) begin
      alive_held = 1'b0;
      @(posedge clk);
    end
    release dut.u_port.answer[14];
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    read_settled(ADDR_STATUS, "after the core reset", status);
    $display("core reset phase %0d, %0.3f ns after a clk edge: STATUS 0x%02h", phase, after_edge, status);
    if (status !== STATUS_ABORTED)
      report($sformatf("phase %0d: STATUS 0x%02h after a core reset at a status edge in a join, expected 0x02",
                       phase, status));
  endtask

  // ring reset alone as the core takes a start
  task automatic ring_reset_at_start(input int phase);
    logic [5:0] word;
    logic [7:0] status;
    int taken;
    bit seen;
    realtime after_edge;
    reset_both();
    do @(negedge ring_clk); while (clk_share($realtime) != phase);
    ring_write(ADDR_GROUP, 8'h06);
    ring_write(ADDR_LINE, 8'h03);
    ring_write(ADDR_CONTROL, 8'h01);

    seen = 1'b0;
    for (int i = 0; i < TAKE_CYCLES && !seen; i++) begin
      @(negedge clk);
      #(low_ns - 0.5);
      seen = dut.u_port.take === 1'b1 && dut.request_start === 1'b1;
    end
    if (!seen) begin
      report($sformatf("phase %0d: the core never took the start", phase));
      return;
    end

    word = {dut.request_group, dut.request_line};
    start_held = dut.request_start;
    force dut.request_start = start_held;
    ring_rst_n = 1'b0;
    after_edge = since_edge($realtime, RING_START_NS + RING_HALF_NS, 2.0 * RING_HALF_NS);
    #1.0;
    if ({dut.request_group, dut.request_line} !== word) begin
      start_held = 1'b0;
      @(posedge ring_clk);
    end
    release dut.request_start;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    taken = starts.size();
    $display("ring reset phase %0d, %0.3f ns after a ring_clk edge: %0d starts", phase, after_edge, taken);
    if (taken > 1)
      report($sformatf("phase %0d: %0d starts from one start write and a ring reset", phase, taken));
    foreach (starts[i]) begin
      if (starts[i] !== {3'd6, 3'd3})
        report($sformatf("phase %0d: start with n %0d, L %0d after a ring reset as the core took it, expected n 6, L 3 or no start",
                         phase, starts[i][5:3], starts[i][2:0]));
    end

    // no replay of the last start
    repeat (50) @(negedge ring_clk);
    if (starts.size() != taken)
      report($sformatf("phase %0d: %0d more starts in the 50 ring cycles after the ring reset",
                       phase, starts.size() - taken));
    read_settled(ADDR_STATUS, "after the ring reset", status);
    if (status !== (taken > 0 ? STATUS_BUSY : 8'h00))
      report($sformatf("phase %0d: STATUS 0x%02h with %0d starts after the ring reset", phase, status, taken));
  endtask

  // a start's data symbol, then rst_n falls share tenths of a ring cycle
  // after the edge that takes it and stays low for width clk cycles
  task automatic start_then_core_reset(input logic [2:0] line_value, input int share, input int width);
    @(negedge ring_clk);
    ring_in = {1'b1, 1'b1, NODE, 3'b000};
    @(negedge ring_clk);
    ring_in = ADDR_CONTROL;
    @(negedge ring_clk);
    ring_in = 8'h01;
    @(posedge ring_clk);
    #1.0;
    ring_in = 8'h00;
    #(share * 4.0 - 1.0);
    rst_n = 1'b0;
    repeat (width) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A start written just before a core reset must end in ABORTED: the ring
  // sets BUSY at the write and cannot count the start's round as answered
  // by a core that the reset cleared.
  task automatic lost_start_at_core_reset();
    logic [7:0] status;
    int aborted;
    int errors_before;
    reset_both();
    errors_before = error_count;
    aborted = 0;
    for (int trial = 0; trial < LOST_START_TRIALS; trial++) begin
      ring_write(ADDR_GROUP, 8'h00);
      ring_write(ADDR_LINE, {5'd0, 3'(trial)});
      // the start's place in the handshake round, the reset's delay and its
      // length change from trial to trial
      repeat (trial % 5) @(negedge ring_clk);
      start_then_core_reset(3'(trial), 1 + (7 * trial) % 9, 1 + (trial / 5) % 4);
      repeat (20) @(negedge ring_clk);
      read_settled(ADDR_STATUS, "after a start and a core reset", status);
      if (status === STATUS_ABORTED) begin
        aborted++;
      end else begin
        report($sformatf("trial %0d: STATUS 0x%02h after a start and a core reset %0d tenths of a ring cycle after its data symbol, expected 0x02",
                         trial, status, 1 + (7 * trial) % 9));
      end
      ring_write(ADDR_STATUS, 8'h02);
      ring_write(ADDR_ERROR, 8'h1F);
      read_settled(ADDR_STATUS, "after clearing ABORTED", status);
      if (status !== 8'h00) report($sformatf("trial %0d: STATUS 0x%02h after ABORTED was cleared, expected 0x00", trial, status));
    end
    $display("start then core reset: %0d of %0d trials aborted, %0d mismatches", aborted, LOST_START_TRIALS,
             error_count - errors_before);
  endtask

  // Core reset pulses of 1 to 3 clk cycles in an idle block, each
  // SWEEP_SPACING_NS after the last, so that they sweep both clocks'
  // phases; the round monitor above reports any round under two ring cycles.
  task automatic core_reset_sweep();
    logic [7:0] status;
    int short_before;
    reset_both();
    short_before = short_rounds;
    for (int pulse = 0; pulse < SWEEP_PULSES; pulse++) begin
      #(SWEEP_SPACING_NS);
      rst_n = 1'b0;
      repeat (1 + pulse % 3) @(posedge clk);
      #0.5;
      rst_n = 1'b1;
    end
    #(SWEEP_SPACING_NS);
    $display("core reset sweep: %0d pulses, %0d short rounds", SWEEP_PULSES, short_rounds - short_before);
    read_settled(ADDR_STATUS, "after the core reset sweep", status);
    if (status !== 8'h00) report($sformatf("STATUS 0x%02h after core resets in an idle block, expected 0x00", status));
  endtask

  // Ring reset at the ring_clk edge that sends a start whose request
  // toggles from 1 to 0: ring_rst_n falls 0.5 ns before that edge and
  // reaches request, start_pending, core_up and the acknowledge
  // synchroniser 1 ns after the rest of the node, and the core side of the
  // handshake 40 ns after it, so that the core can take the word sent at
  // that edge. Each held flop keeps its own value until it is reached, and
  // request takes its toggle at the edge; then each is forced to its reset
  // value until the next ring_clk edge, as in the cases above. The core may
  // take no start or one with n = 6 and L = 3.
  logic request_held = 1'b0;
  logic pending_held = 1'b0;
  logic up_held = 1'b0;
  logic [1:0] acknowledge_held = 2'b00;

  task automatic ring_reset_at_send(input int trial);
    logic [7:0] status;
    int taken;
    int waited;
    bit found;
    reset_both();
    repeat (trial) @(negedge ring_clk);
    ring_write(ADDR_GROUP, 8'h06);
    ring_write(ADDR_LINE, 8'h03);
    found = 1'b0;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      ring_write(ADDR_CONTROL, 8'h01);
      waited = 0;
      while (!(dut.round_done === 1'b1 && dut.start_pending === 1'b1 && dut.core_up === 1'b1) && waited < 16) begin
        @(negedge ring_clk);
        waited++;
      end
      if (dut.request === 1'b1) begin
        found = 1'b1;
      end else begin
        // the start went out on a toggle from 0 to 1: let it run, end the
        // join with a core reset and try again
        repeat (8) @(negedge ring_clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (12) @(negedge ring_clk);
        ring_write(ADDR_STATUS, 8'h02);
        ring_write(ADDR_ERROR, 8'h1F);
        repeat (attempt + 1) @(negedge ring_clk);
        starts.delete();
      end
    end
    if (!found) begin
      report($sformatf("trial %0d: no start sent on a request toggle from 1 to 0", trial));
      return;
    end

    #(RING_HALF_NS - 0.5);
    request_held = dut.request;
    pending_held = dut.start_pending;
    up_held = dut.core_up;
    acknowledge_held = {dut.u_acknowledge_sync.stage1, dut.u_acknowledge_sync.q};
    force dut.request = request_held;
    force dut.start_pending = pending_held;
    force dut.core_up = up_held;
    force dut.u_acknowledge_sync.stage1 = acknowledge_held[1];
    force dut.u_acknowledge_sync.q = acknowledge_held[0];
    handshake_late = 1'b1;
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    #0.1;
    request_held = !request_held;
    #0.4;
    request_held = 1'b0;
    pending_held = 1'b0;
    up_held = 1'b0;
    acknowledge_held = 2'b00;
    @(posedge ring_clk);
    #0.1;
    release dut.request;
    release dut.start_pending;
    release dut.core_up;
    release dut.u_acknowledge_sync.stage1;
    release dut.u_acknowledge_sync.q;
    handshake_late = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    taken = starts.size();
    $display("ring reset at the edge that sends a start, trial %0d: %0d starts%s", trial, taken,
             taken > 0 ? $sformatf(", n %0d, L %0d", starts[0][5:3], starts[0][2:0]) : "");
    if (taken > 1)
      report($sformatf("trial %0d: %0d starts from one start write and a ring reset at its sending edge", trial, taken));
    foreach (starts[i]) begin
      if (starts[i] !== {3'd6, 3'd3})
        report($sformatf("trial %0d: start with n %0d, L %0d after a ring reset at its sending edge, expected n 6, L 3 or no start",
                         trial, starts[i][5:3], starts[i][2:0]));
    end
    repeat (50) @(negedge ring_clk);
    if (starts.size() != taken)
      report($sformatf("trial %0d: %0d more starts in the 50 ring cycles after the ring reset",
                       trial, starts.size() - taken));
    read_settled(ADDR_STATUS, "after the ring reset at a sending edge", status);
    if (status !== (taken > 0 ? STATUS_BUSY : 8'h00))
      report($sformatf("trial %0d: STATUS 0x%02h with %0d starts after the ring reset", trial, status, taken));
  endtask

  // main

  initial begin
    $timeformat(-9, 1, " ns", 12);
    for (int phase = 0; phase < PHASES; phase++) core_reset_at_status(phase);
    for (int phase = 0; phase < PHASES; phase++) ring_reset_at_start(phase);
    lost_start_at_core_reset();
    core_reset_sweep();
    for (int trial = 0; trial < SEND_TRIALS; trial++) ring_reset_at_send(trial);
    repeat (4) @(negedge ring_clk);
    finish_run();
  end

endmodule
