`timescale 1ns/1ps

module qru_tb;

  localparam int TONES = 256;
  localparam int PACKET_BEATS = 53;
  localparam int MAX_JOINS = 16;
  localparam int STIM_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int MAX_REPORTED = 40;
  localparam int MAX_ERRORS = 2000;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int STATUS_POLLS = 64;
  localparam realtime TONES_LAG_NS = 400.0;

  localparam logic [2:0] NODE = 3'd1;
  localparam logic [7:0] ID_VALUE = 8'h51;
  localparam logic [7:0] FILLER = 8'hA5;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_GROUP = 8'h02;
  localparam logic [7:0] ADDR_LINE = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_TONES_LO = 8'h05;
  localparam logic [7:0] ADDR_TONES_HI = 8'h06;
  localparam logic [7:0] ADDR_ERROR = 8'h07;

  localparam logic [7:0] STATUS_BUSY = 8'h01;
  localparam logic [7:0] STATUS_ABORTED = 8'h02;

  localparam logic [7:0] ERROR_LOAD_IN_JOIN = 8'h01;
  localparam logic [7:0] ERROR_DUPLICATE = 8'h02;
  localparam logic [7:0] ERROR_BAD_INDEX = 8'h04;
  localparam logic [7:0] ERROR_START_BUSY = 8'h08;
  localparam logic [7:0] ERROR_START_ABORTED = 8'h10;

  localparam logic [7:0] OP_START = 8'h10;
  localparam logic [7:0] OP_WAIT = 8'h11;
  localparam logic [7:0] OP_END = 8'hFF;

  // ports

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic join_valid = 1'b0;
  wire join_ready;
  logic [63:0] join_data = '0;
  logic [7:0] join_tone = '0;
  logic [1:0] join_kind = '0;
  logic [5:0] join_index = '0;

  wire coef_valid;
  logic coef_ready = 1'b0;
  wire [63:0] coef_data;
  wire [7:0] coef_tone;
  wire [1:0] coef_kind;
  wire [5:0] coef_index;
  wire coef_last;

  logic [7:0] ring_in = 8'h00;
  wire [7:0] ring_out;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = '0;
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

  // run settings

  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  bit gaps_on = 1'b0;
  bit stalls_on = 1'b0;
  realtime period_ns = 9.435;
  realtime quarter_ns = 9.435 / 4.0;

  // clocks

  // halves rounded apart to the picosecond keep the period exact
  realtime low_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(period_ns - low_ns) clk = 1'b0;
    end
  end

  // the ring clock starts off the core grid and stays off it
  localparam realtime RING_HALF_NS = 20.0;

  initial begin
    #13.7;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // reporting

  int error_count = 0;
  longint last_progress = 0;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches in test=%s", error_count, test_name);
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
    forever begin
      repeat (1000) @(posedge clk);
      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        report($sformatf("watchdog: no transfer or ring frame for %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
      if (error_count > MAX_ERRORS) finish_run();
    end
  end

  // random numbers

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  logic [31:0] gap_random = 32'h2545_f491;
  logic [31:0] stall_random = 32'h9e37_79b9;

  // vectors

  logic [95:0] stim [STIM_DEPTH];
  logic [95:0] expected [EXPECT_DEPTH];
  int expect_first [MAX_JOINS * TONES];
  int expect_joins = 0;

  task automatic load_vectors();
    string path;
    int position;
    int key;
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = {OP_END, 88'd0};
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = '1;
    for (int i = 0; i < MAX_JOINS * TONES; i++) expect_first[i] = -1;

    path = {"tests/cases/", case_name, ".stim.hex"};
    $readmemh(path, stim);
    path = {"tests/cases/", case_name, ".expect.hex"};
    $readmemh(path, expected);

    position = 0;
    while (position < EXPECT_DEPTH && expected[position][95:88] != 8'hFF) begin
      key = int'(expected[position][95:88]) * TONES + int'(expected[position][87:80]);
      if (expected[position][95:88] >= MAX_JOINS) begin
        report($sformatf("expect record %0d names join %0d", position, expected[position][95:88]));
        break;
      end
      if (expect_first[key] >= 0) report($sformatf("expect lists join %0d tone %0d twice",
                                                   key / TONES, key % TONES));
      expect_first[key] = position;
      if (expect_joins <= key / TONES) expect_joins = key / TONES + 1;
      if (expected[position + PACKET_BEATS - 1][95:80] != expected[position][95:80] ||
          expected[position + PACKET_BEATS - 1][75:72] != 4'd1)
        report($sformatf("expect packet at record %0d is not 53 records", position));
      position += PACKET_BEATS;
    end
    $display("case %s: %0d expected packets in %0d joins", case_name, position / PACKET_BEATS,
             expect_joins);
  endtask

  // word indices

  function automatic bit index_valid(input logic [1:0] kind, input logic [5:0] index);
    int row;
    int word;
    row = int'(index[4:2]);
    word = int'(index[1:0]);
    case (kind)
      2'd0, 2'd1: return index < 6'd4;
      2'd2: return index < 6'd32;
      default: return index == 6'd32 || (index < 6'd32 && 2 * word + 1 >= row);
    endcase
  endfunction

  // register ring

  bit ring_lock = 1'b0;
  longint ring_frames = 0;
  event ring_data_taken;

  task automatic ring_frame(input bit write, input logic [2:0] node, input logic [7:0] address,
                            input logic [7:0] data, input bit held,
                            output logic [7:0] header_back, output logic [7:0] address_back,
                            output logic [7:0] data_back);
    if (!held) begin
      while (ring_lock) @(negedge ring_clk);
      ring_lock = 1'b1;
      @(negedge ring_clk);
    end
    ring_in = {1'b1, write, node, 3'b000};
    @(negedge ring_clk);
    header_back = ring_out;
    ring_in = address;
    @(negedge ring_clk);
    address_back = ring_out;
    ring_in = data;
    @(posedge ring_clk);
    ->ring_data_taken;
    @(negedge ring_clk);
    data_back = ring_out;
    ring_in = 8'h00;
    if (!held) ring_lock = 1'b0;
    ring_frames++;
    last_progress = cycle;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [7:0] data_back;
    ring_frame(1'b1, NODE, address, data, 1'b0, header_back, address_back, data_back);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    logic [7:0] header_back;
    logic [7:0] address_back;
    ring_frame(1'b0, NODE, address, FILLER, 1'b0, header_back, address_back, data);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] value, input string what);
    logic [7:0] data;
    ring_read(address, data);
    if (data !== value) report($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h",
                                         what, address, data, value));
  endtask

  task automatic poll_idle(input string what, output logic [7:0] status);
    for (int i = 0; i < STATUS_POLLS; i++) begin
      ring_read(ADDR_STATUS, status);
      if (status[0] === 1'b0) break;
    end
    if (status[0] !== 1'b0) report($sformatf("%s: STATUS.BUSY still 1 after %0d reads",
                                             what, STATUS_POLLS));
  endtask

  // ring monitor: ring_out must be ring_in one cycle later, except the
  // done bit of our headers and the data symbol of our reads

  logic [7:0] ring_taken = 8'h00;
  int ring_alive = 0;
  int ring_position = 0;
  bit ring_ours = 1'b0;
  bit ring_read_frame = 1'b0;
  bit ring_watch = 1'b0;

  always @(posedge ring_clk) ring_taken <= ring_in;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_alive <= 0;
    else if (ring_alive < 3) ring_alive <= test_mode ? 3 : ring_alive + 1;
  end

  initial begin
    logic [7:0] passed;
    bit free;
    string symbol;
    forever begin
      @(negedge ring_clk);
      #1.0;
      if (!ring_watch) continue;
      if ($isunknown(ring_out)) begin
        report("ring_out is unknown");
      end else if (ring_alive < 3) begin
        if (ring_out !== 8'h00) report($sformatf("ring_out 0x%02h during ring reset", ring_out));
        ring_position = 0;
      end else begin
        passed = ring_taken;
        free = 1'b0;
        symbol = ring_position == 0 ? (ring_taken[7] ? "header" : "idle") :
                 ring_position == 1 ? "address" : "data";
        case (ring_position)
          0: begin
            if (ring_taken[7]) begin
              ring_ours = ring_taken[5:3] == NODE;
              ring_read_frame = !ring_taken[6];
              if (ring_ours) passed[0] = 1'b1;
              ring_position = 1;
            end
          end
          1: ring_position = 2;
          default: begin
            free = ring_ours && ring_read_frame;
            ring_position = 0;
          end
        endcase
        if (!free && ring_out !== passed)
          report($sformatf("ring_out 0x%02h, expected 0x%02h (%s symbol)", ring_out, passed, symbol));
      end
    end
  end

  // core-side monitor

  int core_edges = 0;
  bit core_watch = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_edges <= 0;
    else if (core_edges < 3) core_edges <= core_edges + 1;
  end

  initial begin
    forever begin
      @(negedge clk);
      #(quarter_ns);
      if (!core_watch) continue;
      if (!rst_n) begin
        if (coef_valid !== 1'b0) report("coef_valid not low during core reset");
        if (join_ready !== 1'b0) report("join_ready not low during core reset");
      end else begin
        if ($isunknown({coef_valid, join_ready})) report("coef_valid or join_ready unknown");
        // test mode bypasses the synchroniser, so the core leaves reset at once
        if (core_edges < 2 && join_ready !== 1'b0 && !test_mode)
          report("join_ready high before the second clk edge after core reset");
      end
    end
  end

  // join bookkeeping

  int stim_join = -1;
  bit join_open = 1'b0;
  bit start_written = 1'b0;
  logic [2:0] join_group = '0;
  logic [2:0] join_line = '0;
  logic [7:0] predicted_error = '0;
  logic [7:0] errors_covered = '0;

  bit join_seen [TONES * 8];
  int tone_beats [TONES];
  longint tone_ready_cycle [TONES];
  longint first_beat_cycle = -1;
  longint last_coef_cycle = 0;

  int check_join = -1;
  bit packet_done [MAX_JOINS * TONES];
  int packets_done = 0;
  realtime packet_time [TONES];
  int last_tone [4];
  longint partition_end_cycle [4];
  localparam longint TONE_BOUND = 720;
  localparam longint JOIN_BOUND = 47000;
  longint tone_cycles = 0;
  int tone_cycles_tone = -1;
  bit packet_open = 1'b0;
  int packet_tone = 0;
  int packet_beat = 0;
  int tones_previous = 0;

  // joins of the bench's own are outside the expected file, so their packets
  // are counted and their Q words kept, but not compared
  bit free_join = 1'b0;
  logic [63:0] free_q [TONES * 32];

  task automatic open_join(input int number);
    check_join = number;
    for (int tone = 0; tone < TONES; tone++) begin
      packet_done[number * TONES + tone] = 1'b0;
      tone_beats[tone] = 0;
      tone_ready_cycle[tone] = 0;
      packet_time[tone] = 0.0;
    end
    for (int slot = 0; slot < TONES * 8; slot++) join_seen[slot] = 1'b0;
    for (int part = 0; part < 4; part++) begin
      last_tone[part] = -1;
      partition_end_cycle[part] = 0;
    end
    packets_done = 0;
    packet_open = 1'b0;
    first_beat_cycle = -1;
    tone_cycles = 0;
    tone_cycles_tone = -1;
    tones_previous = 0;
  endtask

  function automatic void beat_taken(input logic [1:0] kind, input logic [7:0] tone,
                                     input logic [5:0] index);
    int slot;
    last_progress = cycle;
    if (kind[1]) begin
      if (join_open) predicted_error |= ERROR_LOAD_IN_JOIN;
      else if (!index_valid(kind, index)) predicted_error |= ERROR_BAD_INDEX;
      return;
    end
    if (join_open && first_beat_cycle < 0) first_beat_cycle = cycle;
    if (!index_valid(kind, index)) begin
      predicted_error |= ERROR_BAD_INDEX;
      return;
    end
    slot = int'(tone) * 8 + int'(kind[0]) * 4 + int'(index[1:0]);
    if (join_seen[slot]) begin
      predicted_error |= ERROR_DUPLICATE;
      return;
    end
    join_seen[slot] = 1'b1;
    tone_beats[tone]++;
    if (tone_beats[tone] == 8) tone_ready_cycle[tone] = cycle;
  endfunction

  // coefficient checker

  function automatic string kind_name(input logic [1:0] kind);
    case (kind)
      2'd0: return "Q";
      2'd1: return "R";
      2'd2: return "order";
      default: return "kind3";
    endcase
  endfunction

  function automatic void coef_taken(input logic [63:0] data, input logic [7:0] tone,
                                     input logic [1:0] kind, input logic [5:0] index,
                                     input logic last);
    longint at;
    int key;
    int part;
    int position;
    longint start;
    logic [95:0] record;

    at = cycle + 1;
    last_progress = cycle;
    if (!join_open || check_join < 0) begin
      report($sformatf("coefficient beat (tone %0d %s %0d) while no join runs",
                       tone, kind_name(kind), index));
      return;
    end
    if (free_join && kind == 2'd0) free_q[int'(tone) * 32 + int'(index[4:0])] = data;

    if (packet_open && int'(tone) != packet_tone) begin
      report($sformatf("join %0d: packet of tone %0d cut off after %0d beats by tone %0d",
                       check_join, packet_tone, packet_beat, tone));
      packet_open = 1'b0;
    end

    key = check_join * TONES + int'(tone);
    part = int'(tone[1:0]);
    if (!packet_open) begin
      packet_open = 1'b1;
      packet_tone = int'(tone);
      packet_beat = 0;
      if (packet_done[key]) report($sformatf("join %0d: second packet for tone %0d", check_join, tone));
      if (int'(tone) <= last_tone[part])
        report($sformatf("join %0d: partition %0d sends tone %0d after tone %0d",
                         check_join, part, tone, last_tone[part]));
      last_tone[part] = int'(tone);
      if (expect_first[key] < 0 && !free_join)
        report($sformatf("join %0d: no packet expected for tone %0d", check_join, tone));
    end

    if (expect_first[key] >= 0 && packet_beat < PACKET_BEATS) begin
      position = expect_first[key] + packet_beat;
      record = expected[position];
      if (kind !== record[77:76] || index !== record[69:64] || last !== record[72] ||
          data !== record[63:0])
        report($sformatf("join %0d tone %0d beat %0d: expected %s %0d last %0d data %016h, seen %s %0d last %0d data %016h",
                         check_join, tone, packet_beat, kind_name(record[77:76]), record[69:64],
                         record[72], record[63:0], kind_name(kind), index, last, data));
    end else if (packet_beat >= PACKET_BEATS) begin
      report($sformatf("join %0d tone %0d: beat %0d beyond the packet", check_join, tone, packet_beat));
    end
    packet_beat++;

    if (last === 1'b1) begin
      packet_open = 1'b0;
      if (!packet_done[key]) begin
        packet_done[key] = 1'b1;
        packet_time[packets_done] = $realtime + quarter_ns;
        packets_done++;
      end
      last_coef_cycle = at;
      start = tone_ready_cycle[tone] > partition_end_cycle[part] ?
              tone_ready_cycle[tone] : partition_end_cycle[part];
      if (at - start > tone_cycles) begin
        tone_cycles = at - start;
        tone_cycles_tone = int'(tone);
      end
      partition_end_cycle[part] = at;
    end
  endfunction

  function automatic int completed_by(input realtime moment);
    int count;
    count = 0;
    while (count < packets_done && packet_time[count] <= moment) count++;
    return count;
  endfunction

  // joining input

  realtime source_time = -1.0;
  bit core_abort = 1'b0;

  task automatic send_beat(input logic [1:0] kind, input logic [7:0] tone, input logic [5:0] index,
                           input logic [63:0] data);
    bit ready_seen;
    if ($realtime != source_time) @(negedge clk);
    if (gaps_on) begin
      gap_random = xorshift(gap_random);
      while (gap_random % 100 < 30) begin
        @(negedge clk);
        gap_random = xorshift(gap_random);
      end
    end
    join_kind = kind;
    join_tone = tone;
    join_index = index;
    join_data = data;
    join_valid = 1'b1;
    forever begin
      #(quarter_ns);
      ready_seen = join_ready === 1'b1 && rst_n;
      @(negedge clk);
      if (core_abort) break;
      if (ready_seen) begin
        beat_taken(kind, tone, index);
        break;
      end
    end
    join_valid = 1'b0;
    source_time = $realtime;
  endtask

  // coefficient output

  int stall_left = 0;

  function automatic logic stall_choice();
    stall_random = xorshift(stall_random);
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_random[31:20] < 12'd3) begin
      stall_left = 100 + int'(stall_random[8:0]);
      return 1'b0;
    end
    return stall_random[6:0] >= 7'd45;
  endfunction

  initial begin
    bit held;
    logic [80:0] held_beat;
    logic [80:0] beat;
    held = 1'b0;
    forever begin
      @(negedge clk);
      coef_ready = stalls_on ? stall_choice() : 1'b1;
      #(quarter_ns);
      beat = {coef_data, coef_tone, coef_kind, coef_index, coef_last};
      if (!rst_n || !core_watch) begin
        held = 1'b0;
      end else if (coef_valid === 1'b1) begin
        if ($isunknown(beat)) report("coefficient beat with unknown bits");
        if (held && beat !== held_beat) report("coefficient beat changed while waiting for coef_ready");
        if (coef_ready) begin
          coef_taken(coef_data, coef_tone, coef_kind, coef_index, coef_last);
          held = 1'b0;
        end else begin
          held = 1'b1;
          held_beat = beat;
        end
      end else begin
        if (held) report("coef_valid fell before its beat was taken");
        held = 1'b0;
      end
    end
  end

  // scenario

  // after a core reset the factors are reloaded before ABORTED is cleared
  bit clear_aborted = 1'b0;

  task automatic start_join(input logic [2:0] group, input logic [2:0] line);
    if (clear_aborted) begin
      ring_expect(ADDR_STATUS, STATUS_ABORTED, "STATUS after the reload");
      ring_write(ADDR_STATUS, STATUS_ABORTED);
      ring_expect(ADDR_STATUS, 8'h00, "STATUS after clearing ABORTED");
      clear_aborted = 1'b0;
    end
    stim_join++;
    if (stim_join >= expect_joins)
      report($sformatf("stimulus starts join %0d but expect covers %0d joins", stim_join, expect_joins));
    open_join(stim_join);
    join_group = group;
    join_line = line;
    join_open = 1'b1;
    start_written = 1'b0;
    ring_write(ADDR_GROUP, {5'd0, group});
    ring_write(ADDR_LINE, {5'd0, line});
    if (test_name == "early_beat") begin
      fork
        ring_write(ADDR_CONTROL, 8'h01);
      join_none
      @(ring_data_taken);
    end else begin
      ring_write(ADDR_CONTROL, 8'h01);
    end
    start_written = 1'b1;
  endtask

  task automatic finish_join();
    logic [7:0] value;
    logic [7:0] high;
    if (packets_done < TONES) begin
      ring_read(ADDR_STATUS, value);
      if (packets_done < TONES && value[0] !== 1'b1)
        report($sformatf("join %0d: STATUS 0x%02h with %0d packets out", stim_join, value, packets_done));
    end
    while (packets_done < TONES && !core_abort) @(negedge clk);
    if (core_abort) return;

    poll_idle($sformatf("join %0d end", stim_join), value);
    if (value !== 8'h00) report($sformatf("join %0d: STATUS 0x%02h after the join", stim_join, value));
    join_open = 1'b0;
    ring_read(ADDR_TONES_LO, value);
    ring_read(ADDR_TONES_HI, high);
    if ({high, value} !== 16'h0100)
      report($sformatf("join %0d: TONES reads 0x%02h%02h after the join", stim_join, high, value));
    ring_read(ADDR_ERROR, value);
    if (value !== predicted_error)
      report($sformatf("join %0d: ERROR 0x%02h, expected 0x%02h", stim_join, value, predicted_error));
    errors_covered |= predicted_error;
    if (value !== 8'h00) ring_write(ADDR_ERROR, 8'hFF);
    predicted_error = '0;

    $display("join %0d (n %0d, L %0d): %0d packets, %0d cycles from the first joining beat, tone cycles %0d (tone %0d)",
             stim_join, join_group, join_line, packets_done, last_coef_cycle - first_beat_cycle,
             tone_cycles, tone_cycles_tone);
    if (test_name == "workload" || test_name == "chained") begin
      if (tone_cycles > TONE_BOUND)
        report($sformatf("join %0d: tone %0d took %0d cycles, over %0d", stim_join,
                         tone_cycles_tone, tone_cycles, TONE_BOUND));
      if (last_coef_cycle - first_beat_cycle > JOIN_BOUND)
        report($sformatf("join %0d: %0d cycles, over %0d", stim_join,
                         last_coef_cycle - first_beat_cycle, JOIN_BOUND));
    end
    if (test_name == "workload") begin
      $display("FIGURE join_cycles %0d", last_coef_cycle - first_beat_cycle);
      $display("FIGURE tone_cycles %0d", tone_cycles);
    end
  endtask

  // bench-made bad loads: an R word index below the diagonal aimed at the
  // order word, and a Q index above 31, both sent after the tone's real load
  task automatic inject_after(input logic [1:0] kind, input logic [7:0] tone,
                              input logic [5:0] index, input logic [63:0] data);
    if (test_name != "out_of_order" || join_open) return;
    if (kind == 2'd3 && index == 6'd32 && tone[5:0] == 6'd9) begin
      send_beat(2'd3, tone, 6'd28, ~data);
      send_beat(2'd2, tone, 6'd40, ~data);
    end
  endtask

  task automatic run_stim(input int from = 0);
    int position;
    logic [95:0] record;
    logic [7:0] op;
    stim_join = -1;
    for (position = 0; position < from; position++)
      if (stim[position][95:88] == OP_START) stim_join++;
    source_time = -1.0;
    while (!core_abort) begin
      record = stim[position];
      op = record[95:88];
      if (op <= 8'h03) begin
        send_beat(op[1:0], record[77:70], record[69:64], record[63:0]);
        inject_after(op[1:0], record[77:70], record[69:64], record[63:0]);
      end else if (op == OP_START) begin
        start_join(record[69:67], record[66:64]);
      end else if (op == OP_WAIT) begin
        finish_join();
      end else if (op == OP_END) begin
        break;
      end else begin
        report($sformatf("stimulus record %0d has op 0x%02h", position, op));
      end
      position++;
    end
  endtask

  // resets

  task automatic reset_both();
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_watch = 1'b1;
    ring_watch = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  // a load beat waits through the core reset and goes on the first edge
  // join_ready is high; a ring frame starts in the first cycle after the
  // ring reset synchroniser lets go
  task automatic first_access();
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [7:0] data_back;
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_watch = 1'b1;
    ring_watch = 1'b1;
    fork
      run_stim();
      begin
        repeat (7) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        ring_lock = 1'b1;
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(negedge ring_clk);
        ring_frame(1'b1, NODE, ADDR_GROUP, 8'h06, 1'b1, header_back, address_back, data_back);
        ring_lock = 1'b0;
        if (header_back !== 8'hC9)
          report($sformatf("first frame after ring reset: header 0x%02h, expected 0xc9", header_back));
        ring_expect(ADDR_GROUP, 8'h06, "GROUP written in the first ring cycle");
        ring_frame(1'b0, NODE, ADDR_ID, FILLER, 1'b0, header_back, address_back, data_back);
        if (data_back !== ID_VALUE) report($sformatf("ID reads 0x%02h", data_back));
      end
    join
  endtask

  // test=ring

  task automatic check_other_nodes();
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [7:0] data_back;
    for (int node = 0; node < 8; node++) begin
      if (node == NODE) continue;
      ring_frame(1'b1, node[2:0], ADDR_GROUP, 8'h07, 1'b0, header_back, address_back, data_back);
      if ({header_back, address_back, data_back} !== {1'b1, 1'b1, node[2:0], 3'b000, ADDR_GROUP, 8'h07})
        report($sformatf("write frame for node %0d came back as %02h %02h %02h",
                         node, header_back, address_back, data_back));
      ring_frame(1'b0, node[2:0], ADDR_ID, 8'h3C, 1'b0, header_back, address_back, data_back);
      if ({header_back, address_back, data_back} !== {1'b1, 1'b0, node[2:0], 3'b000, ADDR_ID, 8'h3C})
        report($sformatf("read frame for node %0d came back as %02h %02h %02h",
                         node, header_back, address_back, data_back));
    end
  endtask

  task automatic ring_registers();
    logic [7:0] status;
    logic [7:0] unmapped [10] = '{8'h08, 8'h09, 8'h0F, 8'h10, 8'h41, 8'h81, 8'h82, 8'h87, 8'hC4, 8'hFF};
    poll_idle("after reset", status);
    if (status !== 8'h00) report($sformatf("STATUS 0x%02h after reset", status));
    ring_expect(ADDR_ID, ID_VALUE, "ID");
    ring_write(ADDR_ID, 8'h00);
    ring_expect(ADDR_ID, ID_VALUE, "ID after a write");
    ring_expect(ADDR_CONTROL, 8'h00, "CONTROL");
    ring_expect(ADDR_GROUP, 8'h00, "GROUP reset value");
    ring_expect(ADDR_LINE, 8'h00, "LINE reset value");
    ring_expect(ADDR_TONES_LO, 8'h00, "TONES_LO reset value");
    ring_expect(ADDR_TONES_HI, 8'h00, "TONES_HI reset value");
    ring_expect(ADDR_ERROR, 8'h00, "ERROR reset value");

    ring_write(ADDR_GROUP, 8'h05);
    ring_expect(ADDR_GROUP, 8'h05, "GROUP read-back");
    ring_write(ADDR_GROUP, 8'hFA);
    ring_expect(ADDR_GROUP, 8'h02, "GROUP keeps bits [2:0]");
    ring_write(ADDR_LINE, 8'h06);
    ring_expect(ADDR_LINE, 8'h06, "LINE read-back");
    ring_write(ADDR_LINE, 8'hF9);
    ring_expect(ADDR_LINE, 8'h01, "LINE keeps bits [2:0]");
    ring_write(ADDR_CONTROL, 8'h00);
    ring_expect(ADDR_STATUS, 8'h00, "STATUS after writing CONTROL 0");

    foreach (unmapped[i]) begin
      ring_write(unmapped[i], 8'hFF);
      ring_expect(unmapped[i], 8'h00, "unmapped address");
    end
    ring_expect(ADDR_GROUP, 8'h02, "GROUP after unmapped writes");
    ring_expect(ADDR_LINE, 8'h01, "LINE after unmapped writes");
    ring_expect(ADDR_STATUS, 8'h00, "STATUS after unmapped writes");
    ring_expect(ADDR_ERROR, 8'h00, "ERROR after unmapped writes");

    check_other_nodes();
    ring_expect(ADDR_GROUP, 8'h02, "GROUP after frames for other nodes");
  endtask

  // both frames go out under one hold of the ring, so no other TONES_LO
  // read can take a new snapshot between them
  task automatic read_tones(input int spacing, output int count);
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [7:0] low;
    logic [7:0] high;
    realtime taken;
    int newest;
    int oldest;
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1'b1;
    @(negedge ring_clk);
    ring_frame(1'b0, NODE, ADDR_TONES_LO, FILLER, 1'b1, header_back, address_back, low);
    taken = $realtime;
    repeat (spacing + 1) @(negedge ring_clk);
    ring_frame(1'b0, NODE, ADDR_TONES_HI, FILLER, 1'b1, header_back, address_back, high);
    ring_lock = 1'b0;
    count = {high[0], low};
    newest = completed_by(taken);
    oldest = completed_by(taken - TONES_LAG_NS);
    if (high[7:1] !== 7'd0 || count > newest || count < oldest || count < tones_previous)
      report($sformatf("TONES reads %02h %02h (%0d) with %0d to %0d packets out, previous %0d",
                       high, low, count, oldest, newest, tones_previous));
    tones_previous = count;
  endtask

  task automatic ring_during_join();
    logic [7:0] value;
    int count;
    int spacing;
    wait (start_written);
    ring_read(ADDR_STATUS, value);
    if (value !== STATUS_BUSY) report($sformatf("STATUS 0x%02h right after the start write", value));

    ring_write(ADDR_GROUP, {5'd0, join_group ^ 3'd5});
    ring_write(ADDR_LINE, {5'd0, join_line ^ 3'd3});
    ring_write(ADDR_CONTROL, 8'h01);
    ring_expect(ADDR_ERROR, ERROR_START_BUSY, "start during a join");
    ring_expect(ADDR_STATUS, STATUS_BUSY, "STATUS after a refused start");
    ring_expect(ADDR_GROUP, {5'd0, join_group ^ 3'd5}, "GROUP written during a join");
    ring_write(ADDR_ERROR, ERROR_START_BUSY);
    ring_expect(ADDR_ERROR, 8'h00, "ERROR after clearing START_BUSY");

    spacing = 0;
    count = 0;
    while (count < TONES) begin
      if (packets_done < TONES - 8) repeat (40) @(negedge ring_clk);
      read_tones(spacing, count);
      spacing = (spacing + 1) % 4;
      if (packets_done == TONES && count < TONES && $realtime - packet_time[TONES - 1] > 2000.0) begin
        report($sformatf("TONES stays at %0d after the last packet", count));
        break;
      end
    end
  endtask

  // test=core_reset

  task automatic core_reset_join();
    logic [7:0] status;
    while (packets_done < 100 || !packet_open || packet_beat < 20) @(negedge clk);
    @(negedge clk);
    $display("core reset after %0d packets, %0d beats into tone %0d", packets_done, packet_beat, packet_tone);
    core_abort = 1'b1;
    join_open = 1'b0;
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    packet_open = 1'b0;
    rst_n = 1'b1;

    poll_idle("after core reset", status);
    if (status !== STATUS_ABORTED) report($sformatf("STATUS 0x%02h after core reset in a join", status));
    ring_write(ADDR_CONTROL, 8'h01);
    ring_expect(ADDR_ERROR, ERROR_START_ABORTED, "start while ABORTED");
    ring_expect(ADDR_STATUS, STATUS_ABORTED, "STATUS after a refused start");
    repeat (100) @(negedge clk);
    ring_write(ADDR_ERROR, ERROR_START_ABORTED);
    ring_expect(ADDR_ERROR, 8'h00, "ERROR after clearing START_ABORTED");
    clear_aborted = 1'b1;
  endtask

  // test=short_reset

  function automatic int start_record(input int number);
    int position;
    position = 0;
    for (int seen = 0; position < STIM_DEPTH; position++) begin
      if (stim[position][95:88] == OP_START) begin
        if (seen == number) break;
        seen++;
      end
    end
    return position;
  endfunction

  // the pulse falls between two rising clk edges, which test mode lets reach the flops directly
  task automatic short_pulse(input string when);
    logic [7:0] status;
    @(negedge clk);
    $display("short core reset %s at %t", when, $realtime);
    core_abort = 1'b1;
    join_open = 1'b0;
    rst_n = 1'b0;
    #(1.5 * quarter_ns);
    rst_n = 1'b1;
    packet_open = 1'b0;

    poll_idle("after a short core reset", status);
    if (status !== STATUS_ABORTED) report($sformatf("STATUS 0x%02h after a short core reset in a join", status));
    clear_aborted = 1'b1;
  endtask

  task automatic short_reset_early();
    int delay;
    delay = 70;
    void'($value$plusargs("reset_cycles=%d", delay));
    wait (first_beat_cycle >= 0);
    while (cycle < first_beat_cycle + delay) @(negedge clk);
    short_pulse($sformatf("%0d cycles after the first joining beat", cycle - first_beat_cycle));
  endtask

  function automatic bit first_tones_done();
    for (int tone = 0; tone < 4; tone++)
      if (!packet_done[check_join * TONES + tone]) return 1'b0;
    return 1'b1;
  endfunction

  // a restart of the train sends the beats of the first two tones of every
  // partition only, so that few tones need a reload after its pulse
  task automatic play_first_tones();
    int position;
    logic [95:0] record;
    stim_join = -1;
    source_time = -1.0;
    position = start_record(0);
    start_join(stim[position][69:67], stim[position][66:64]);
    for (position = position + 1; stim[position][95:88] <= 8'h03 && !core_abort; position++) begin
      record = stim[position];
      if (record[77:70] < 8'd8) send_beat(record[89:88], record[77:70], record[69:64], record[63:0]);
    end
    wait (core_abort);
  endtask

  // the train repeats the early pulse a few cycles later each time, and a
  // restart that must bring out the first packet of every partition follows
  // each pulse, so a bank read that a pulse left in flight shows as a hang
  task automatic short_reset_train(input int pulse);
    int start;
    int step;
    start = 40;
    step = 4;
    void'($value$plusargs("train_start=%d", start));
    void'($value$plusargs("train_step=%d", step));
    wait (join_open && start_written);
    wait (first_beat_cycle >= 0);
    while (cycle < first_beat_cycle + start + step * pulse) @(negedge clk);
    short_pulse($sformatf("%0d of the train, %0d cycles after the first joining beat", pulse,
                          cycle - first_beat_cycle));
  endtask

  task automatic short_reset_first_packets();
    wait (join_open && start_written);
    while (!first_tones_done()) @(negedge clk);
    short_pulse("once the first packet of every partition is out");
  endtask

  // the first tone of every partition must be out, so that its factors are final
  task automatic short_reset_late();
    int beats;
    beats = 20;
    void'($value$plusargs("reset_beat=%d", beats));
    while (packets_done < 100 || !first_tones_done() || !packet_open || packet_beat < beats) @(negedge clk);
    short_pulse($sformatf("after %0d packets, %0d beats into tone %0d", packets_done, packet_beat, packet_tone));
  endtask

  // only tones with all eight joining beats taken can have been touched
  task automatic reload_started();
    int reloaded;
    int last;
    logic [95:0] record;
    logic [7:0] op;
    logic [7:0] tone;
    bit seen [TONES];
    reloaded = 0;
    last = start_record(0);
    source_time = -1.0;
    for (int position = 0; position < last; position++) begin
      record = stim[position];
      op = record[95:88];
      tone = record[77:70];
      if (!(op inside {8'h02, 8'h03}) || tone_beats[tone] < 8) continue;
      send_beat(op[1:0], tone, record[69:64], record[63:0]);
      if (!seen[tone]) reloaded++;
      seen[tone] = 1'b1;
    end
    $display("reloaded %0d tones from the first loads", reloaded);
  endtask

  // tones whose packet was taken in full keep their factors, so only the others are reloaded
  task automatic reload_unfinished(input int number);
    int position;
    int reloaded;
    logic [95:0] record;
    reloaded = 0;
    source_time = -1.0;
    for (int tone = 0; tone < TONES; tone++) begin
      if (packet_done[number * TONES + tone]) continue;
      position = expect_first[number * TONES + tone];
      for (int beat = 0; beat < PACKET_BEATS; beat++) begin
        record = expected[position + beat];
        send_beat(record[77:76] == 2'd0 ? 2'd2 : 2'd3, 8'(tone),
                  record[77:76] == 2'd2 ? 6'd32 : record[69:64], record[63:0]);
      end
      reloaded++;
    end
    $display("reloaded %0d tones from the packets of join %0d", reloaded, number);
  endtask

  // a ring pulse in test mode holds no ring edge, so the node runs again from
  // the next edge while the core keeps its handshake levels from before the pulse
  task automatic short_ring_pulses();
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [7:0] value;
    int pulses;
    pulses = 8;
    void'($value$plusargs("ring_pulses=%d", pulses));
    wait (join_open && start_written);
    for (int pulse = 0; pulse < pulses; pulse++) begin
      while (packets_done < 20 + 24 * pulse) @(negedge clk);
      while (ring_lock) @(negedge ring_clk);
      ring_lock = 1'b1;
      @(negedge ring_clk);
      $display("short ring reset %0d after %0d packets at %t", pulse, packets_done, $realtime);
      #2.0;
      ring_rst_n = 1'b0;
      #5.0;
      ring_rst_n = 1'b1;
      @(negedge ring_clk);
      ring_frame(1'b0, NODE, ADDR_STATUS, FILLER, 1'b1, header_back, address_back, value);
      if (value !== STATUS_BUSY)
        report($sformatf("STATUS 0x%02h after short ring reset %0d in a join", value, pulse));
      ring_lock = 1'b0;
      ring_expect(ADDR_GROUP, 8'h00, "GROUP after a short ring reset");
      ring_expect(ADDR_STATUS, STATUS_BUSY, "STATUS after a short ring reset");
    end
  endtask

  // test=ring_reset

  task automatic pulse_ring_reset();
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_reset_join();
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [7:0] value;
    int count;
    while (packets_done < 80) @(negedge clk);
    read_tones(0, count);
    ring_write(ADDR_GROUP, 8'h05);
    ring_write(ADDR_LINE, 8'h02);
    pulse_ring_reset();
    ring_frame(1'b0, NODE, ADDR_STATUS, FILLER, 1'b1, header_back, address_back, value);
    ring_lock = 1'b0;
    predicted_error = '0;
    tones_previous = 0;
    $display("ring reset after %0d packets", packets_done);
    if (value !== STATUS_BUSY) report($sformatf("STATUS 0x%02h in the first cycle after ring reset", value));
    ring_expect(ADDR_ID, ID_VALUE, "ID after ring reset");
    ring_expect(ADDR_GROUP, 8'h00, "GROUP after ring reset");
    ring_expect(ADDR_LINE, 8'h00, "LINE after ring reset");
    ring_expect(ADDR_ERROR, 8'h00, "ERROR after ring reset");
    ring_expect(ADDR_STATUS, STATUS_BUSY, "STATUS after ring reset in a join");
    read_tones(1, count);
    if (count < 80) report($sformatf("TONES %0d after ring reset, 80 or more before", count));

    ring_write(ADDR_CONTROL, 8'h01);
    ring_expect(ADDR_ERROR, ERROR_START_BUSY, "start after ring reset in a join");
    ring_write(ADDR_ERROR, ERROR_START_BUSY);
    ring_expect(ADDR_ERROR, 8'h00, "ERROR after clearing START_BUSY");
  endtask

  task automatic ring_reset_idle();
    logic [7:0] status;
    pulse_ring_reset();
    ring_lock = 1'b0;
    poll_idle("ring reset while idle", status);
    if (status !== 8'h00) report($sformatf("STATUS 0x%02h after ring reset while idle", status));
    ring_expect(ADDR_TONES_LO, 8'h00, "TONES_LO after ring reset while idle");
  endtask

  // joins of the bench's own

  task automatic start_free_join(input int number, input logic [2:0] group, input logic [2:0] line);
    open_join(number);
    free_join = 1'b1;
    join_group = group;
    join_line = line;
    join_open = 1'b1;
    start_written = 1'b0;
    ring_write(ADDR_GROUP, {5'd0, group});
    ring_write(ADDR_LINE, {5'd0, line});
    ring_write(ADDR_CONTROL, 8'h01);
    start_written = 1'b1;
  endtask

  // tone order, rows before columns; the factors do not matter in these
  // joins, so every joining word is zero
  task automatic send_zero_beats(input int from);
    for (int beat = from; beat < TONES * 8; beat++)
      send_beat(2'((beat / 4) % 2), 8'(beat / 8), 6'(beat % 4), 64'd0);
  endtask

  // the wait is bounded, so a join that lost a beat ends the run with a
  // mismatch and not at the watchdog
  task automatic finish_free_join(input int number, output bit complete);
    logic [7:0] value;
    logic [7:0] high;
    longint limit;
    limit = cycle + JOIN_BOUND;
    while (packets_done < TONES && cycle < limit) @(negedge clk);
    complete = packets_done == TONES;
    if (!complete) begin
      report($sformatf("join %0d: %0d of %0d packets %0d cycles after its last joining beat",
                       number, packets_done, TONES, JOIN_BOUND));
      return;
    end

    poll_idle($sformatf("join %0d end", number), value);
    if (value !== 8'h00) report($sformatf("join %0d: STATUS 0x%02h after the join", number, value));
    join_open = 1'b0;
    free_join = 1'b0;
    ring_read(ADDR_TONES_LO, value);
    ring_read(ADDR_TONES_HI, high);
    if ({high, value} !== 16'h0100)
      report($sformatf("join %0d: TONES reads 0x%02h%02h after the join", number, high, value));
    ring_read(ADDR_ERROR, value);
    if (value !== 8'h00) begin
      report($sformatf("join %0d: ERROR 0x%02h, expected 0x00", number, value));
      ring_write(ADDR_ERROR, 8'hFF);
    end
    $display("join %0d (n %0d, L %0d): %0d packets, %0d cycles from the first joining beat",
             number, join_group, join_line, packets_done, last_coef_cycle - first_beat_cycle);
  endtask

  // exact transfers

  // called on a falling edge; gives the value of cycle after the edge that
  // takes the word
  task automatic put_word(input logic [1:0] kind, input logic [7:0] tone, input logic [5:0] index,
                          input logic [63:0] data, output longint taken);
    bit ready_seen;
    join_kind = kind;
    join_tone = tone;
    join_index = index;
    join_data = data;
    join_valid = 1'b1;
    do begin
      #(quarter_ns);
      ready_seen = join_ready === 1'b1 && rst_n;
      taken = cycle + 1;
      @(negedge clk);
    end while (!ready_seen);
    join_valid = 1'b0;
  endtask

  // returns on the falling edge after the edge that takes the last beat of
  // the 256th packet, and gives the value of cycle after that edge. The
  // coefficient checker samples a quarter period after the falling edge, so
  // the count is read 0.1 ns later.
  task automatic after_last_packet(output longint last_edge);
    do begin
      @(negedge clk);
      #(quarter_ns + 0.1);
    end while (packets_done < TONES);
    last_edge = cycle + 1;
    @(negedge clk);
  endtask

  // test=edge_cases: words one and two edges after a join

  task automatic join_end();
    logic [63:0] first_word;
    logic [63:0] second_word;
    longint last_edge;
    longint taken;
    bit complete;
    first_word = 64'h2a5c_13e7_d0b4_7f19;
    second_word = 64'h5e21_0c3d_a7f4_1b86;

    // loads one and two edges after join 0
    fork
      run_stim();
      begin
        after_last_packet(last_edge);
        put_word(2'd2, 8'd37, 6'd13, first_word, taken);
        if (taken != last_edge + 1)
          report($sformatf("load of tone 37 taken %0d edges after the join, not 1", taken - last_edge));
        put_word(2'd2, 8'd90, 6'd22, second_word, taken);
        if (taken != last_edge + 2)
          report($sformatf("load of tone 90 taken %0d edges after the join, not 2", taken - last_edge));
        $display("Q loads of tone 37 (index 13) and tone 90 (index 22) taken 1 and 2 edges after join 0");
      end
    join

    // an n = 0 join passes Q columns 1 to 7 through, so both loads must come out
    start_free_join(1, 3'd0, 3'd2);
    fork
      begin
        send_zero_beats(0);
        finish_free_join(1, complete);
      end
      begin
        after_last_packet(last_edge);
        put_word(2'd0, 8'd0, 6'd0, 64'd0, taken);
        if (taken != last_edge + 1)
          report($sformatf("first beat of join 2 taken %0d edges after join 1, not 1", taken - last_edge));
        $display("first joining beat of join 2 taken 1 edge after join 1, before its start");
      end
    join
    if (free_q[37 * 32 + 13] !== first_word)
      report($sformatf("join 1: tone 37 Q word 13 is %016h, the load one edge after join 0 was %016h",
                       free_q[37 * 32 + 13], first_word));
    if (free_q[90 * 32 + 22] !== second_word)
      report($sformatf("join 1: tone 90 Q word 22 is %016h, the load two edges after join 0 was %016h",
                       free_q[90 * 32 + 22], second_word));

    // the beat taken early belongs to join 2
    start_free_join(2, 3'd0, 3'd5);
    beat_taken(2'd0, 8'd0, 6'd0);
    send_zero_beats(1);
    finish_free_join(2, complete);
  endtask

  // test=edge_cases: a bad index after a W1C of its bit

  task automatic settle_status();
    repeat (120) @(negedge clk);
    repeat (7) @(negedge ring_clk);
  endtask

  // the delay sweeps 8 to 11 cycles and the idle ring cycles ahead of the
  // clear move the write against the status rounds
  task automatic error_w1c();
    localparam int TRIALS = 20;
    logic [7:0] value;
    longint taken;
    longint written;
    int delay;
    int idle;
    int passed [4];
    int failed [4];
    int total;
    poll_idle("after reset", value);
    if (value !== 8'h00) report($sformatf("STATUS 0x%02h after reset", value));
    foreach (passed[i]) begin
      passed[i] = 0;
      failed[i] = 0;
    end

    for (int trial = 0; trial < TRIALS; trial++) begin
      delay = 8 + trial % 4;
      idle = (trial / 4) % 5;
      @(negedge clk);
      put_word(2'd2, 8'd9, 6'd40, 64'd0, taken);
      settle_status();
      ring_read(ADDR_ERROR, value);
      if (value !== ERROR_BAD_INDEX)
        report($sformatf("trial %0d: ERROR 0x%02h after the first bad index", trial, value));

      repeat (idle) @(negedge ring_clk);
      fork
        ring_write(ADDR_ERROR, ERROR_BAD_INDEX);
        begin
          @(ring_data_taken);
          written = cycle;
          do @(negedge clk); while (cycle < written + delay - 1);
          put_word(2'd2, 8'd9, 6'd40, 64'd0, taken);
          if (taken != written + delay)
            report($sformatf("trial %0d: bad index taken %0d cycles after the clear, not %0d",
                             trial, taken - written, delay));
        end
      join
      settle_status();
      ring_read(ADDR_ERROR, value);
      if (value === ERROR_BAD_INDEX) begin
        passed[delay - 8]++;
      end else begin
        failed[delay - 8]++;
        report($sformatf("trial %0d: ERROR 0x%02h with a bad index %0d cycles after the clear (%0d idle ring cycles), expected 0x04",
                         trial, value, delay, idle));
      end

      ring_write(ADDR_ERROR, 8'hFF);
      settle_status();
      ring_read(ADDR_ERROR, value);
      if (value !== 8'h00) report($sformatf("trial %0d: ERROR 0x%02h after clearing", trial, value));
    end

    total = 0;
    foreach (passed[i]) begin
      $display("error_w1c delay %0d: %0d of %0d trials read 0x04", i + 8, passed[i], passed[i] + failed[i]);
      total += passed[i];
    end
    $display("error_w1c: %0d of %0d trials read 0x04", total, TRIALS);
  endtask

  // main

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload", "chained", "backpressure", "out_of_order", "load_in_join": case_name = test_name;
      "short_reset": case_name = "two_joins";
      "edge_cases": case_name = "swap_b_zero";
      default: case_name = "small";
    endcase
    void'($value$plusargs("case=%s", case_name));
    gaps_on = test_name == "backpressure";
    stalls_on = test_name == "backpressure";
    gap_random = xorshift(32'h2545_f491 ^ seed);
    stall_random = xorshift(32'h9e37_79b9 ^ (seed << 7));
    $display("test=%s case=%s seed=%0d clk period %0.3f ns", test_name, case_name, seed, period_ns);
    load_vectors();

    test_mode = test_name == "short_reset";
    if (test_name == "first_access") first_access();
    else reset_both();

    case (test_name)
      "first_access": ;
      "ring": begin
        ring_registers();
        fork
          run_stim();
          ring_during_join();
        join
      end
      "core_reset": begin
        fork
          run_stim();
          core_reset_join();
        join
        core_abort = 1'b0;
        predicted_error = '0;
        run_stim();
      end
      "short_reset": begin
        int train;
        train = 8;
        void'($value$plusargs("train=%d", train));
        fork
          run_stim();
          short_reset_early();
        join
        core_abort = 1'b0;
        predicted_error = '0;
        reload_started();
        for (int pulse = 0; pulse < train; pulse++) begin
          fork
            play_first_tones();
            short_reset_first_packets();
          join
          core_abort = 1'b0;
          predicted_error = '0;
          reload_started();
          fork
            play_first_tones();
            short_reset_train(pulse);
          join
          core_abort = 1'b0;
          predicted_error = '0;
          reload_started();
        end
        fork
          run_stim(start_record(0));
          short_reset_late();
        join
        core_abort = 1'b0;
        predicted_error = '0;
        reload_unfinished(0);
        fork
          run_stim(start_record(1));
          short_ring_pulses();
        join
      end
      "ring_reset": begin
        fork
          run_stim();
          ring_reset_join();
        join
        ring_reset_idle();
      end
      "edge_cases": begin
        join_end();
        error_w1c();
      end
      "workload", "chained", "backpressure", "out_of_order", "load_in_join", "early_beat":
        run_stim();
      default: report($sformatf("unknown test %s", test_name));
    endcase

    if (test_name == "out_of_order" && (errors_covered & (ERROR_DUPLICATE | ERROR_BAD_INDEX)) !=
        (ERROR_DUPLICATE | ERROR_BAD_INDEX))
      report("out_of_order sent no duplicate or no bad index");
    if (test_name == "load_in_join" && !errors_covered[0])
      report("load_in_join sent no load during the join");
    repeat (20) @(negedge clk);
    finish_run();
  end

endmodule
