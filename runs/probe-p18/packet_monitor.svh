
  // packet probe

  longint word_first_edge [TONES];
  longint word_last_edge [TONES];
  int word_count [TONES];
  longint packet_start [4][$];
  longint packet_end [4][$];
  int packet_tone_of [4][$];
  longint result_end [4][$];
  longint offer_start [4][$];
  bit [3:0] offer_open = '0;
  bit coef_open = 1'b0;
  longint coef_start = 0;

  initial foreach (word_count[tone]) word_count[tone] = 0;

  logic [3:0] result_offered;
  logic [3:0] result_done;
  assign result_offered = {dut.u_part3.result_valid, dut.u_part2.result_valid, dut.u_part1.result_valid,
                           dut.u_part0.result_valid};
  assign result_done = {dut.u_part3.result_valid && dut.u_part3.result_ready && dut.u_part3.result_last,
                        dut.u_part2.result_valid && dut.u_part2.result_ready && dut.u_part2.result_last,
                        dut.u_part1.result_valid && dut.u_part1.result_ready && dut.u_part1.result_last,
                        dut.u_part0.result_valid && dut.u_part0.result_ready && dut.u_part0.result_last};

  always @(posedge clk) begin
    if (rst_n && join_valid && join_ready && !join_kind[1]) begin
      if (word_count[join_tone] == 0) word_first_edge[join_tone] = cycle;
      word_count[join_tone]++;
      if (word_count[join_tone] == 8) word_last_edge[join_tone] = cycle;
    end
    if (rst_n && coef_valid && coef_ready) begin
      if (!coef_open) coef_start = cycle;
      coef_open = !coef_last;
      if (coef_last) begin
        packet_start[coef_tone[1:0]].push_back(coef_start);
        packet_end[coef_tone[1:0]].push_back(cycle);
        packet_tone_of[coef_tone[1:0]].push_back(int'(coef_tone));
      end
    end
    for (int part = 0; part < 4; part++) begin
      if (rst_n && result_offered[part] && !offer_open[part]) begin
        offer_start[part].push_back(cycle);
        offer_open[part] = 1'b1;
      end
      if (rst_n && result_done[part]) begin
        result_end[part].push_back(cycle);
        offer_open[part] = 1'b0;
      end
    end
  end

  function automatic string interval_summary(input longint edges [$], input int from);
    int histogram [longint];
    longint worst;
    longint least;
    string text;
    worst = 0;
    least = 1 << 30;
    for (int i = from + 1; i < edges.size(); i++) begin
      automatic longint step = edges[i] - edges[i - 1];
      if (!histogram.exists(step)) histogram[step] = 0;
      histogram[step]++;
      if (step > worst) worst = step;
      if (step < least) least = step;
    end
    text = $sformatf("min %0d max %0d over %0d intervals:", least, worst, edges.size() - from - 1);
    foreach (histogram[step]) text = {text, $sformatf(" %0dx%0d", step, histogram[step])};
    if (histogram.size() > 1 && histogram.size() < 4) begin
      text = {text, ", apart from"};
      for (int i = from + 1; i < edges.size(); i++)
        if (histogram[edges[i] - edges[i - 1]] == 1)
          text = {text, $sformatf(" %0d (packets %0d to %0d)", edges[i] - edges[i - 1], i - 1, i)};
    end
    return text;
  endfunction

  final begin
    for (int part = 0; part < 4; part++) begin
      automatic int first = packet_tone_of[part].size() > 0 ? packet_tone_of[part][0] : -1;
      if (first < 0) continue;
      $display("PACKETPROBE partition %0d packets %0d, first tone %0d", part,
               packet_end[part].size(), first);
      $display("PACKETPROBE partition %0d first tone words at edges %0d to %0d, first packet edges %0d to %0d",
               part, word_first_edge[first], word_last_edge[first], packet_start[part][0],
               packet_end[part][0]);
      $display("PACKETPROBE partition %0d first packet: last beat %0d after the eighth word, %0d after the first word, first beat %0d after the eighth word",
               part, packet_end[part][0] - word_last_edge[first],
               packet_end[part][0] - word_first_edge[first],
               packet_start[part][0] - word_last_edge[first]);
      $display("PACKETPROBE partition %0d last beat to last beat, all: %s", part,
               interval_summary(packet_end[part], 0));
      $display("PACKETPROBE partition %0d last beat to last beat, from the second packet: %s", part,
               interval_summary(packet_end[part], 1));
      $display("PACKETPROBE partition %0d first beat to first beat, all: %s", part,
               interval_summary(packet_start[part], 0));
      $display("PACKETPROBE partition %0d first packet offered at its result port %0d after the eighth word",
               part, offer_start[part][0] - word_last_edge[first]);
      $display("PACKETPROBE partition %0d result port last beats, all: %s", part,
               interval_summary(result_end[part], 0));
      $display("PACKETPROBE partition %0d result port packet offers, all: %s", part,
               interval_summary(offer_start[part], 0));
    end
  end
