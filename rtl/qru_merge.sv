module qru_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             join_start,
  input  logic [3:0]       result_valid,
  output logic [3:0]       result_ready,
  input  logic [3:0][63:0] result_data,
  input  logic [3:0][1:0]  result_kind,
  input  logic [3:0][5:0]  result_index,
  input  logic [3:0][5:0]  result_tone,
  input  logic [3:0]       result_last,
  output logic             coef_valid,
  input  logic             coef_ready,
  output logic [63:0]      coef_data,
  output logic [7:0]       coef_tone,
  output logic [1:0]       coef_kind,
  output logic [5:0]       coef_index,
  output logic             coef_last,
  output logic [8:0]       tones_done
);

  // partition channels
  logic [3:0]       held_valid;
  logic [3:0]       held_ready;
  logic [3:0][63:0] held_data;
  logic [3:0][1:0]  held_kind;
  logic [3:0][5:0]  held_index;
  logic [3:0][5:0]  held_tone;
  logic [3:0]       held_last;

  for (genvar p = 0; p < 4; p++) begin : gen_channel
    qru_skid #(
      .WIDTH (79)
    ) u_channel (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (result_valid[p]),
      .in_ready  (result_ready[p]),
      .in_data   ({result_tone[p], result_kind[p], result_index[p], result_last[p], result_data[p]}),
      .out_valid (held_valid[p]),
      .out_ready (held_ready[p]),
      .out_data  ({held_tone[p], held_kind[p], held_index[p], held_last[p], held_data[p]})
    );
  end

  // packet-atomic round robin
  logic [1:0] owner;
  logic       locked;
  logic [1:0] choice;
  logic       found;
  logic       forward;
  logic       advance;
  logic       moved;

  always_comb begin
    choice = owner;
    found = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (held_valid[2'(owner + 2'(step))]) begin
        choice = 2'(owner + 2'(step));
        found = 1'b1;
      end
    end
  end

  assign forward = locked && held_valid[owner];
  assign moved = forward && advance;

  for (genvar p = 0; p < 4; p++) begin : gen_ready
    assign held_ready[p] = locked && owner == 2'(p) && advance;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 2'd0;
      locked <= 1'b0;
    end else if (!locked) begin
      owner <= choice;
      locked <= found;
    end else if (moved && held_last[owner]) begin
      locked <= 1'b0;
    end
  end

  // output skid
  // coef_ready stops at this skid by the east edge, and the channels see
  // only its registered ready
  qru_skid #(
    .WIDTH (81)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (forward),
    .in_ready  (advance),
    .in_data   ({held_tone[owner], owner, held_kind[owner], held_index[owner], held_last[owner], held_data[owner]}),
    .out_valid (coef_valid),
    .out_ready (coef_ready),
    .out_data  ({coef_tone, coef_kind, coef_index, coef_last, coef_data})
  );

  // completed tones
  // A tone counts at the edge that takes its last beat, so the join ends,
  // and the joining input sees it idle, from the next cycle on.
  logic finished;

  assign finished = coef_valid && coef_ready && coef_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tones_done <= 9'd0;
    end else begin
      if (join_start) begin
        tones_done <= 9'd0;
      end else if (finished) begin
        tones_done <= tones_done + 9'd1;
      end
    end
  end

endmodule
