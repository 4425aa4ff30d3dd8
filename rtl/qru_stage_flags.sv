module qru_stage_flags (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         set,
  input  logic [7:0]   tone,
  input  logic [2:0]   slot,
  input  logic         next_take,
  input  logic [7:0]   next_tone,
  // one copy of next_tone for each row bit, each selecting that bit's flag
  input  logic [7:0][7:0] next_tone_copy,
  output logic         seen,
  output logic [255:0] complete
);

  // update register
  // a store reaches the flags one cycle later, so the 256 gate enables start
  // from flops and not from the store decision
  logic       update;
  logic [7:0] update_tone;
  logic [2:0] update_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      update_tone <= 8'd0;
      update_slot <= 3'd0;
    end else begin
      update <= set && !clear;
      update_tone <= tone;
      update_slot <= slot;
    end
  end

  // flags
  logic [255:0][7:0] missing;
  logic [7:0]   update_slot_select;
  logic [255:0] update_tone_select;

  assign update_slot_select = 8'd1 << update_slot;
  assign update_tone_select = 256'd1 << update_tone;

  // flags are kept as missing bits, which maps each next state to a single gate
  for (genvar t = 0; t < 256; t++) begin : gen_tone
    logic       tone_clk;
    logic [7:0] row;

    // one clock gate per tone
    qru_clock_gate u_gate (
      .clk       (clk),
      .enable    (clear || (update && update_tone_select[t])),
      .scan_en   (scan_en),
      .gated_clk (tone_clk)
    );

    always_ff @(posedge tone_clk) begin
      if (clear) begin
        row <= 8'hff;
      end else begin
        row <= row & ~update_slot_select;
      end
    end

    assign missing[t] = row;
    assign complete[t] = !(|row);
  end

  // next beat's row
  // the row is looked up as the beat enters the classify register, so the
  // DUPLICATE decision only selects a slot. The pending update and a store of
  // the same tone in that cycle are folded in, and a clear wins over both.
  logic [7:0] slot_select;
  logic [7:0] pending_bits;
  logic [7:0] store_bits;
  logic [7:0] next_row;
  logic [7:0] held_row;

  assign slot_select = 8'd1 << slot;
  assign pending_bits = update && update_tone == next_tone ? update_slot_select : 8'd0;
  assign store_bits = set && tone == next_tone ? slot_select : 8'd0;
  logic [7:0][255:0] column;
  logic [7:0]        looked_up;

  for (genvar s = 0; s < 8; s++) begin : gen_lookup
    for (genvar t = 0; t < 256; t++) begin : gen_column
      assign column[s][t] = missing[t][s];
    end
    assign looked_up[s] = column[s][next_tone_copy[s]];
  end

  assign next_row = looked_up & ~pending_bits & ~store_bits;

  always_ff @(posedge clk) begin
    if (clear) begin
      held_row <= 8'hff;
    end else if (next_take) begin
      held_row <= next_row;
    end
  end

  assign seen = !held_row[slot];

endmodule
