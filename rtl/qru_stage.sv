module qru_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         join_valid,
  output logic         join_ready,
  input  logic [63:0]  join_data,
  input  logic [7:0]   join_tone,
  input  logic [1:0]   join_kind,
  input  logic [5:0]   join_index,
  input  logic         command_valid,
  input  logic         command_start,
  input  logic [2:0]   command_group,
  input  logic [2:0]   command_line,
  input  logic         status_taken,
  input  logic         tones_finished,
  input  logic         distrib_idle,
  input  logic [3:0]   stat_idle,
  output logic         active,
  output logic         join_start,
  output logic         cfg_active,
  output logic [2:0]   cfg_group,
  output logic [2:0]   cfg_line,
  output logic [3:0]   error,
  output logic         load_valid,
  input  logic         load_ready,
  output logic [63:0]  load_data,
  output logic [7:0]   load_tone,
  output logic [1:0]   load_kind,
  output logic [5:0]   load_index,
  output logic [255:0] tone_complete,
  output logic         pending_valid,
  output logic [7:0]   pending_tone,
  input  logic         read_row,
  input  logic         read_col,
  input  logic [9:0]   read_address,
  output logic         row_enable,
  output logic         row_write,
  output logic [9:0]   row_address,
  output logic [63:0]  row_write_data,
  output logic         col_enable,
  output logic         col_write,
  output logic [9:0]   col_address,
  output logic [63:0]  col_write_data
);

  // input buffer
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [7:0]  beat_tone;
  logic [1:0]  beat_kind;
  logic [5:0]  beat_index;

  qru_skid #(
    .WIDTH (80)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (join_valid),
    .in_ready  (join_ready),
    .in_data   ({join_tone, join_kind, join_index, join_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_tone, beat_kind, beat_index, beat_data})
  );

  // copies of the beat's tone for the flag lookup
  // The lookup selects one of 256 flag rows by the beat's tone. From the
  // single tone register of the input buffer that select reached the 2,048
  // flags of all eight row bits through a tree of fanout buffers: on the
  // routed top of run T26 the register drove 0.208 pF at 1.27 ns and the
  // select reached the first multiplexer 5.3 ns after the clock (probe P4,
  // as in sign-off run TS2). Each row bit has a copy of the tone register of
  // its own, loaded on the same condition and from the same source as the
  // buffer's output register (the buffer's spare entry is mirrored here for
  // that), so each copy selects among 256 flags. keep stops synthesis from
  // merging the copies into one register again; the assertion below holds
  // each copy equal to the buffer's tone.
  logic            mirror_spare_valid;
  logic [7:0]      mirror_spare_tone;
  logic            mirror_take;
  logic            mirror_give;
  logic            mirror_load;
  logic [7:0]      mirror_next;
  logic [7:0][7:0] tone_copy;

  assign mirror_take = join_valid && join_ready;
  assign mirror_give = beat_valid && beat_ready;
  assign mirror_load = mirror_give || !beat_valid;
  assign mirror_next = mirror_spare_valid ? mirror_spare_tone : join_tone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_spare_valid <= 1'b0;
    end else if (mirror_take && beat_valid && !mirror_give) begin
      mirror_spare_valid <= 1'b1;
    end else if (mirror_give) begin
      mirror_spare_valid <= mirror_spare_valid && mirror_take;
    end
  end

  always_ff @(posedge clk) begin
    if (mirror_take && (mirror_spare_valid ? mirror_give : (beat_valid && !mirror_give))) begin
      mirror_spare_tone <= join_tone;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : gen_tone_copy
    (* keep *) always_ff @(posedge clk) begin
      if (mirror_load) begin
        tone_copy[s] <= mirror_next;
      end
    end
  end

  tone_copies: assert property (@(posedge clk) disable iff (!rst_n) beat_valid |-> tone_copy == {8{beat_tone}});

  // classify register
  logic        held_valid;
  logic        held_in_join;
  logic [63:0] held_data;
  logic [7:0]  held_tone;
  logic [1:0]  held_kind;
  logic [5:0]  held_index;
  logic        held_advance;
  logic        take;
  logic        held_clk;

  // joining beats wait in the buffer until a join runs
  assign beat_ready = (!held_valid || held_advance) && (beat_kind[1] || active);
  assign take = beat_valid && beat_ready;

  qru_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_in_join <= active;
    held_data <= beat_data;
    held_tone <= beat_tone;
    held_kind <= beat_kind;
    held_index <= beat_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= take || (held_valid && !held_advance);
    end
  end

  // index rules
  logic index_ok;
  logic r_word_ok;
  logic joining;
  logic to_bank;
  logic to_load;
  logic seen;
  logic write_free;

  assign r_word_ok = !held_index[5] && {held_index[1:0], 1'b1} >= held_index[4:2];

  always_comb begin
    case (held_kind)
      2'd0, 2'd1: index_ok = held_index[5:2] == 4'd0;
      2'd2: index_ok = !held_index[5];
      default: index_ok = held_index == 6'd32 || r_word_ok;
    endcase
  end

  assign joining = !held_kind[1];
  assign to_bank = joining && index_ok;
  assign to_load = !joining && !held_in_join && index_ok;

  always_comb begin
    if (to_bank) begin
      held_advance = held_valid && write_free;
    end else if (to_load) begin
      held_advance = held_valid && load_ready;
    end else begin
      held_advance = held_valid;
    end
  end

  assign load_valid = held_valid && to_load;
  assign load_data = held_data;
  assign load_tone = held_tone;
  assign load_kind = held_kind;
  assign load_index = held_index;

  // arrival flags
  logic store;

  assign store = held_advance && to_bank;

  qru_stage_flags u_flags (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (join_start),
    .set       (store),
    .tone      (held_tone),
    .slot      ({held_kind[0], held_index[1:0]}),
    .next_take (take),
    .next_tone (beat_tone),
    .next_tone_copy (tone_copy),
    .seen      (seen),
    .complete  (tone_complete)
  );

  // bank write register
  logic        write_valid;
  logic        write_col;
  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic        write_blocked;
  logic        write_clk;

  // reads win the bank, so a write waits while its bank is read
  assign write_blocked = write_col ? read_col : read_row;
  assign write_free = !write_valid || !write_blocked;

  qru_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_col <= held_kind[0];
    write_address <= {held_tone, held_index[1:0]};
    write_data <= held_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (store) begin
      write_valid <= !seen;
    end else if (!write_blocked) begin
      write_valid <= 1'b0;
    end
  end

  assign pending_valid = write_valid;
  assign pending_tone = write_address[9:2];

  // bank ports
  assign row_enable = read_row || (write_valid && !write_col);
  assign row_write = !read_row;
  assign row_address = read_row ? read_address : write_address;
  assign row_write_data = write_data;

  assign col_enable = read_col || (write_valid && write_col);
  assign col_write = !read_col;
  assign col_address = read_col ? read_address : write_address;
  assign col_write_data = write_data;

  // join control
  logic found_load_in_join;
  logic found_duplicate;
  logic found_bad_index;

  assign found_load_in_join = held_advance && !joining && held_in_join;
  assign found_duplicate = store && seen;
  assign found_bad_index = held_advance && !index_ok && !found_load_in_join;

  qru_stage_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .command_valid      (command_valid),
    .command_start      (command_start),
    .command_group      (command_group),
    .command_line       (command_line),
    .status_taken       (status_taken),
    .found_load_in_join (found_load_in_join),
    .found_duplicate    (found_duplicate),
    .found_bad_index    (found_bad_index),
    .tones_finished     (tones_finished),
    .drained            (distrib_idle && !load_valid),
    .stat_idle          (stat_idle),
    .active             (active),
    .join_start         (join_start),
    .cfg_active         (cfg_active),
    .cfg_group          (cfg_group),
    .cfg_line           (cfg_line),
    .error              (error)
  );

endmodule
