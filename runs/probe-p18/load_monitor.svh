
  // load probe

  typedef struct {
    longint taken;
    longint written;
    int tone;
    int kind;
    int index;
    int bank;
    logic [9:0] address;
    logic [63:0] data;
  } load_record_t;

  load_record_t load_log [$];
  int load_pending [4][$];
  int load_latency [longint];
  longint load_other_writes = 0;
  longint load_reordered = 0;

  logic [3:0] probe_enable [4];
  logic [3:0] probe_write [4];
  logic [3:0][9:0] probe_address [4];
  logic [3:0][63:0] probe_data [4];
  logic [3:0][63:0] probe_mask [4];

  assign probe_enable[0] = dut.u_part0.bank_enable;
  assign probe_enable[1] = dut.u_part1.bank_enable;
  assign probe_enable[2] = dut.u_part2.bank_enable;
  assign probe_enable[3] = dut.u_part3.bank_enable;
  assign probe_write[0] = dut.u_part0.bank_write;
  assign probe_write[1] = dut.u_part1.bank_write;
  assign probe_write[2] = dut.u_part2.bank_write;
  assign probe_write[3] = dut.u_part3.bank_write;
  assign probe_address[0] = dut.u_part0.bank_address;
  assign probe_address[1] = dut.u_part1.bank_address;
  assign probe_address[2] = dut.u_part2.bank_address;
  assign probe_address[3] = dut.u_part3.bank_address;
  assign probe_data[0] = dut.u_part0.bank_write_data;
  assign probe_data[1] = dut.u_part1.bank_write_data;
  assign probe_data[2] = dut.u_part2.bank_write_data;
  assign probe_data[3] = dut.u_part3.bank_write_data;
  assign probe_mask[0] = dut.u_part0.bank_write_mask;
  assign probe_mask[1] = dut.u_part1.bank_write_mask;
  assign probe_mask[2] = dut.u_part2.bank_write_mask;
  assign probe_mask[3] = dut.u_part3.bank_write_mask;

  // bank and address as the sequencer decodes a load
  function automatic load_record_t load_decode(input logic [7:0] tone, input logic [1:0] kind,
                                               input logic [5:0] index, input logic [63:0] data);
    load_record_t record;
    record.taken = cycle;
    record.written = -1;
    record.tone = int'(tone);
    record.kind = int'(kind);
    record.index = int'(index);
    record.data = data;
    if (!kind[0]) begin
      record.bank = int'(index[2]);
      record.address = {tone[7:2], index[4:3], index[1:0]};
    end else if (index[5]) begin
      record.bank = 3;
      record.address = {tone[7:2], 4'b1100};
    end else begin
      record.bank = 2 + int'(index[2]);
      record.address = {tone[7:2], index[4:3], index[1:0]};
    end
    return record;
  endfunction

  // the banks sample their ports on this edge, so the values read here are the ones written
  always @(posedge clk) begin
    if (rst_n && join_valid && join_ready && join_kind[1] && index_valid(join_kind, join_index)) begin
      load_log.push_back(load_decode(join_tone, join_kind, join_index, join_data));
      load_pending[join_tone[1:0]].push_back(load_log.size() - 1);
    end
    for (int part = 0; part < 4; part++) begin
      for (int bank = 0; bank < 4; bank++) begin
        automatic bit matched = 1'b0;
        if (!(probe_enable[part][bank] && probe_write[part][bank])) continue;
        foreach (load_pending[part][position]) begin
          automatic int number = load_pending[part][position];
          if (load_log[number].bank == bank && load_log[number].address == probe_address[part][bank] &&
              load_log[number].data == probe_data[part][bank] && probe_mask[part][bank] == '1) begin
            load_log[number].written = cycle;
            if (!load_latency.exists(cycle - load_log[number].taken))
              load_latency[cycle - load_log[number].taken] = 0;
            load_latency[cycle - load_log[number].taken]++;
            if (position != 0) load_reordered++;
            load_pending[part].delete(position);
            matched = 1'b1;
            break;
          end
        end
        if (!matched && load_pending[part].size() > 0) load_other_writes++;
      end
    end
  end

  function automatic string load_name(input load_record_t record);
    return $sformatf("tone %0d %s %0d bank %0d", record.tone, record.kind == 2 ? "Q" : "R",
                     record.index, record.bank);
  endfunction

  function automatic logic [63:0] bank_word(input int part, input int bank, input logic [9:0] address);
    case (part * 4 + bank)
      0: return dut.u_part0.u_q_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.u_part0.u_q_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.u_part0.u_r_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3: return dut.u_part0.u_r_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4: return dut.u_part1.u_q_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      5: return dut.u_part1.u_q_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      6: return dut.u_part1.u_r_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      7: return dut.u_part1.u_r_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      8: return dut.u_part2.u_q_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      9: return dut.u_part2.u_q_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      10: return dut.u_part2.u_r_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      11: return dut.u_part2.u_r_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      12: return dut.u_part3.u_q_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      13: return dut.u_part3.u_q_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      14: return dut.u_part3.u_r_even.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_part3.u_r_odd.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  // reset sweep: rst_n falls on the falling edge after the edge that takes load K
  initial begin
    int target;
    longint last_edge;
    if ($value$plusargs("reset_after_load=%d", target)) begin
      while (load_log.size() < target) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      last_edge = cycle - 1;
      repeat (4) @(posedge clk);
      foreach (load_log[number]) begin
        automatic longint edges_before = last_edge - load_log[number].taken + 1;
        automatic logic [63:0] stored;
        automatic string outcome = "lost";
        automatic string contents = "does not hold the word";
        if (edges_before > 16) continue;
        stored = bank_word(load_log[number].tone % 4, load_log[number].bank, load_log[number].address);
        if (load_log[number].written >= 0) outcome = "written";
        if (stored == load_log[number].data) contents = "holds the word";
        if (load_log[number].data == '0) contents = {contents, " (zero word)"};
        $display("RESETPROBE edge %0d before the fall: %s %s, bank %s", edges_before,
                 load_name(load_log[number]), outcome, contents);
      end
      $finish;
    end
  end

  final begin
    automatic longint written = 0;
    automatic longint least = -1;
    automatic longint worst = -1;
    automatic string text = "";
    foreach (load_latency[latency]) begin
      written += load_latency[latency];
      if (least < 0) least = latency;
      worst = latency;
      text = {text, $sformatf(" %0dx%0d", latency, load_latency[latency])};
    end
    $display("LOADPROBE %0d loads taken, %0d written, %0d written out of order, %0d other bank writes",
             load_log.size(), written, load_reordered, load_other_writes);
    $display("LOADPROBE taken to written: min %0d max %0d cycles, histogram%s", least, worst, text);
    for (int part = 0; part < 4; part++)
      if (load_pending[part].size() > 0)
        $display("LOADPROBE partition %0d: %0d loads not written, first %s", part, load_pending[part].size(),
                 load_name(load_log[load_pending[part][0]]));
  end
