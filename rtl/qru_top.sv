module qru_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        join_valid,
  output logic        join_ready,
  input  logic [63:0] join_data,
  input  logic [7:0]  join_tone,
  input  logic [1:0]  join_kind,
  input  logic [5:0]  join_index,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [63:0] coef_data,
  output logic [7:0]  coef_tone,
  output logic [1:0]  coef_kind,
  output logic [5:0]  coef_index,
  output logic        coef_last,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic ring_reset_n;
  logic handshake_reset_n;

  qru_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  qru_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .raw_rst_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_reset_n)
  );

  // the ring reset also clears the core side of the ring handshake,
  // released on clk
  qru_reset_sync u_handshake_reset (
    .clk       (clk),
    .raw_rst_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (handshake_reset_n)
  );

  // ring node and command handshake
  logic       command_valid;
  logic       command_start;
  logic [2:0] command_group;
  logic [2:0] command_line;
  logic       status_taken;
  logic       active;
  logic [8:0] tones_done;
  logic [3:0] error;

  qru_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .clk             (clk),
    .rst_n           (core_reset_n),
    .handshake_rst_n (handshake_reset_n),
    .command_valid   (command_valid),
    .command_start   (command_start),
    .command_group   (command_group),
    .command_line    (command_line),
    .status_taken    (status_taken),
    .status_busy     (active),
    .status_tones    (tones_done),
    .status_error    (error)
  );

  // staging banks
  logic        row_enable;
  logic        row_write;
  logic [9:0]  row_address;
  logic [63:0] row_write_data;
  logic [63:0] row_read_data;
  logic        col_enable;
  logic        col_write;
  logic [9:0]  col_address;
  logic [63:0] col_write_data;
  logic [63:0] col_read_data;

  qru_sram_1024x64 u_stage_row (
    .clk        (clk),
    .enable     (row_enable),
    .write      (row_write),
    .address    (row_address),
    .write_data (row_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (row_read_data)
  );

  qru_sram_1024x64 u_stage_col (
    .clk        (clk),
    .enable     (col_enable),
    .write      (col_write),
    .address    (col_address),
    .write_data (col_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (col_read_data)
  );

  // joining input, join control and staging
  logic         join_start;
  logic         cfg_active;
  logic [2:0]   cfg_group;
  logic [2:0]   cfg_line;
  logic [3:0]   stat_idle;
  logic         distrib_idle;
  logic         load_valid;
  logic         load_ready;
  logic [63:0]  load_data;
  logic [7:0]   load_tone;
  logic [1:0]   load_kind;
  logic [5:0]   load_index;
  logic [255:0] tone_complete;
  logic         pending_valid;
  logic [7:0]   pending_tone;
  logic         read_row;
  logic         read_col;
  logic [9:0]   read_address;

  qru_stage u_stage (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .join_valid     (join_valid),
    .join_ready     (join_ready),
    .join_data      (join_data),
    .join_tone      (join_tone),
    .join_kind      (join_kind),
    .join_index     (join_index),
    .command_valid  (command_valid),
    .command_start  (command_start),
    .command_group  (command_group),
    .command_line   (command_line),
    .status_taken   (status_taken),
    .tones_finished (tones_done[8]),
    .distrib_idle   (distrib_idle),
    .stat_idle      (stat_idle),
    .active         (active),
    .join_start     (join_start),
    .cfg_active     (cfg_active),
    .cfg_group      (cfg_group),
    .cfg_line       (cfg_line),
    .error          (error),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data),
    .load_tone      (load_tone),
    .load_kind      (load_kind),
    .load_index     (load_index),
    .tone_complete  (tone_complete),
    .pending_valid  (pending_valid),
    .pending_tone   (pending_tone),
    .read_row       (read_row),
    .read_col       (read_col),
    .read_address   (read_address),
    .row_enable     (row_enable),
    .row_write      (row_write),
    .row_address    (row_address),
    .row_write_data (row_write_data),
    .col_enable     (col_enable),
    .col_write      (col_write),
    .col_address    (col_address),
    .col_write_data (col_write_data)
  );

  // distributor
  logic [3:0]       dist_valid;
  logic [3:0]       dist_ready;
  logic [3:0][63:0] dist_data;
  logic [3:0][1:0]  dist_kind;
  logic [3:0][5:0]  dist_index;
  logic [3:0][5:0]  dist_tone;

  qru_distrib u_distrib (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .active        (active),
    .cfg_active    (cfg_active),
    .tone_complete (tone_complete),
    .pending_valid (pending_valid),
    .pending_tone  (pending_tone),
    .read_row      (read_row),
    .read_col      (read_col),
    .read_address  (read_address),
    .row_read_data (row_read_data),
    .col_read_data (col_read_data),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_data     (load_data),
    .load_tone     (load_tone),
    .load_kind     (load_kind),
    .load_index    (load_index),
    .idle          (distrib_idle),
    .dist_valid    (dist_valid),
    .dist_ready    (dist_ready),
    .dist_data     (dist_data),
    .dist_kind     (dist_kind),
    .dist_index    (dist_index),
    .dist_tone     (dist_tone)
  );

  // merger
  logic [3:0]       result_valid;
  logic [3:0]       result_ready;
  logic [3:0][63:0] result_data;
  logic [3:0][1:0]  result_kind;
  logic [3:0][5:0]  result_index;
  logic [3:0][5:0]  result_tone;
  logic [3:0]       result_last;

  qru_merge u_merge (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .join_start   (join_start),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_kind  (result_kind),
    .result_index (result_index),
    .result_tone  (result_tone),
    .result_last  (result_last),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data),
    .coef_tone    (coef_tone),
    .coef_kind    (coef_kind),
    .coef_index   (coef_index),
    .coef_last    (coef_last),
    .tones_done   (tones_done)
  );

  // partitions, with the core scan chains running through them in order
  logic [3:0] chain1;
  logic [3:0] chain2;
  logic [3:0] chain3;
  logic [3:0] chain4;

  qru_part u_part0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .dist_valid   (dist_valid[0]),
    .dist_ready   (dist_ready[0]),
    .dist_data    (dist_data[0]),
    .dist_kind    (dist_kind[0]),
    .dist_index   (dist_index[0]),
    .dist_tone    (dist_tone[0]),
    .result_valid (result_valid[0]),
    .result_ready (result_ready[0]),
    .result_data  (result_data[0]),
    .result_kind  (result_kind[0]),
    .result_index (result_index[0]),
    .result_tone  (result_tone[0]),
    .result_last  (result_last[0]),
    .cfg_active   (cfg_active),
    .cfg_group    (cfg_group),
    .cfg_line     (cfg_line),
    .stat_idle    (stat_idle[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (chain1)
  );

  qru_part u_part1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .dist_valid   (dist_valid[1]),
    .dist_ready   (dist_ready[1]),
    .dist_data    (dist_data[1]),
    .dist_kind    (dist_kind[1]),
    .dist_index   (dist_index[1]),
    .dist_tone    (dist_tone[1]),
    .result_valid (result_valid[1]),
    .result_ready (result_ready[1]),
    .result_data  (result_data[1]),
    .result_kind  (result_kind[1]),
    .result_index (result_index[1]),
    .result_tone  (result_tone[1]),
    .result_last  (result_last[1]),
    .cfg_active   (cfg_active),
    .cfg_group    (cfg_group),
    .cfg_line     (cfg_line),
    .stat_idle    (stat_idle[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (chain1),
    .scan_out     (chain2)
  );

  qru_part u_part2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .dist_valid   (dist_valid[2]),
    .dist_ready   (dist_ready[2]),
    .dist_data    (dist_data[2]),
    .dist_kind    (dist_kind[2]),
    .dist_index   (dist_index[2]),
    .dist_tone    (dist_tone[2]),
    .result_valid (result_valid[2]),
    .result_ready (result_ready[2]),
    .result_data  (result_data[2]),
    .result_kind  (result_kind[2]),
    .result_index (result_index[2]),
    .result_tone  (result_tone[2]),
    .result_last  (result_last[2]),
    .cfg_active   (cfg_active),
    .cfg_group    (cfg_group),
    .cfg_line     (cfg_line),
    .stat_idle    (stat_idle[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (chain2),
    .scan_out     (chain3)
  );

  qru_part u_part3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .dist_valid   (dist_valid[3]),
    .dist_ready   (dist_ready[3]),
    .dist_data    (dist_data[3]),
    .dist_kind    (dist_kind[3]),
    .dist_index   (dist_index[3]),
    .dist_tone    (dist_tone[3]),
    .result_valid (result_valid[3]),
    .result_ready (result_ready[3]),
    .result_data  (result_data[3]),
    .result_kind  (result_kind[3]),
    .result_index (result_index[3]),
    .result_tone  (result_tone[3]),
    .result_last  (result_last[3]),
    .cfg_active   (cfg_active),
    .cfg_group    (cfg_group),
    .cfg_line     (cfg_line),
    .stat_idle    (stat_idle[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (chain3),
    .scan_out     (chain4)
  );

  // the ring chain (scan_in[4] to scan_out[4]) is stitched by the flow
  assign scan_out = {1'b0, chain4};

endmodule
