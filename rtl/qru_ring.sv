module qru_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       handshake_rst_n,
  output logic       command_valid,
  output logic       command_start,
  output logic [2:0] command_group,
  output logic [2:0] command_line,
  output logic       status_taken,
  input  logic       status_busy,
  input  logic [8:0] status_tones,
  input  logic [3:0] status_error
);

  localparam logic [2:0] NODE = 3'd1;
  localparam logic [7:0] IDENTITY = 8'h51;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_ADDRESS,
    FRAME_DATA
  } frame_t;

  // frame tracking
  frame_t     frame;
  logic       ours;
  logic       writing;
  logic [7:0] address;
  logic       header;
  logic       claim;
  logic       access;
  logic       register_write;
  logic       register_read;

  assign header = frame == FRAME_IDLE && ring_in[7];
  assign claim = header && ring_in[5:3] == NODE;
  assign access = frame == FRAME_DATA && ours;
  assign register_write = access && writing;
  assign register_read = access && !writing;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame <= FRAME_IDLE;
      ours <= 1'b0;
      writing <= 1'b0;
      address <= 8'd0;
    end else begin
      case (frame)
        FRAME_IDLE: begin
          if (ring_in[7]) begin
            frame <= FRAME_ADDRESS;
          end
          ours <= claim;
          writing <= ring_in[6];
        end
        FRAME_ADDRESS: begin
          frame <= FRAME_DATA;
          address <= ring_in;
        end
        default: begin
          frame <= FRAME_IDLE;
        end
      endcase
    end
  end

  // registers
  logic [2:0] group;
  logic [2:0] line;
  logic       busy;
  logic       aborted;
  logic [4:0] error;
  logic [8:0] tones;
  logic       snapshot_high;
  logic [7:0] read_value;

  always_comb begin
    case (address)
      8'h00: read_value = IDENTITY;
      8'h02: read_value = {5'd0, group};
      8'h03: read_value = {5'd0, line};
      8'h04: read_value = {6'd0, aborted, busy};
      8'h05: read_value = tones[7:0];
      8'h06: read_value = {7'd0, snapshot_high};
      8'h07: read_value = {3'd0, error};
      default: read_value = 8'h00;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 8'h00;
    end else if (claim) begin
      ring_out <= {ring_in[7:1], 1'b1};
    end else if (register_read) begin
      ring_out <= read_value;
    end else begin
      ring_out <= ring_in;
    end
  end

  // handshake with the core
  logic        request;
  logic        request_tag;
  logic        request_start;
  logic [2:0]  request_group;
  logic [2:0]  request_line;
  logic        request_rearm;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [15:0] answer;
  logic        alive;
  logic        alive_seen;
  logic        alive_before;

  qru_ring_port u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .handshake_rst_n (handshake_rst_n),
    .request         (request),
    .request_tag     (request_tag),
    .request_start   (request_start),
    .request_group   (request_group),
    .request_line    (request_line),
    .request_rearm   (request_rearm),
    .acknowledge     (acknowledge),
    .answer          (answer),
    .alive           (alive),
    .status_taken    (status_taken),
    .command_valid   (command_valid),
    .command_start   (command_start),
    .command_group   (command_group),
    .command_line    (command_line),
    .status_busy     (status_busy),
    .status_tones    (status_tones),
    .status_error    (status_error)
  );

  qru_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  qru_sync u_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (alive),
    .q     (alive_seen)
  );

  // status fields
  logic       answer_tag;
  logic       answer_alive;
  logic       answer_busy;
  logic [8:0] answer_tones;
  logic [3:0] answer_error;

  assign {answer_tag, answer_alive, answer_busy, answer_tones, answer_error} = answer;

  logic       round_done;
  logic [1:0] discard;
  logic       apply;
  logic       start_pending;
  logic [2:0] start_group;
  logic [2:0] start_line;
  logic       start_write;
  logic       core_up;
  logic       core_lost;
  logic [4:0] error_set;
  logic [4:0] error_clear;

  // The first two rounds after a ring reset may end on stale acknowledge
  // levels. An answer whose tag differs from the request was left by a core
  // reset and is not applied.
  assign round_done = acknowledge_seen == request;
  assign apply = round_done && discard == 2'd0 && answer_tag == request;
  assign start_write = register_write && address == 8'h01 && ring_in[0];
  // the core is lost when its alive flag falls, or when an answer shows it fell before the flag's synchroniser did
  assign core_lost = core_up && (!alive_seen || (apply && !answer_alive));

  // the core reports each error once, so ERROR is kept here alone
  assign error_set = {start_write && aborted, start_write && busy, 3'd0} | {1'b0, apply ? answer_error : 4'd0};
  assign error_clear = register_write && address == 8'h07 ? ring_in[4:0] : 5'd0;

  // The start's n and L have no reset, like the command word that they are
  // loaded into: a ring reset that reaches them before start_pending, core_up
  // or request cannot send that start with other values. A start whose n and
  // L are taken here is sent only while start_pending is set.
  always_ff @(posedge ring_clk) begin
    if (start_write && !busy && !aborted) begin
      start_group <= group;
      start_line <= line;
    end
  end

  // The command word has no reset, so a ring reset cannot change it while
  // the core samples it. Its tag is the request level that it goes with.
  always_ff @(posedge ring_clk) begin
    if (round_done) begin
      request_tag <= !request;
      request_start <= start_pending && core_up;
      request_group <= start_group;
      request_line <= start_line;
      request_rearm <= !alive_seen;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      alive_before <= 1'b0;
      core_up <= 1'b0;
      discard <= 2'd2;
      start_pending <= 1'b0;
      group <= 3'd0;
      line <= 3'd0;
      busy <= 1'b1;
      aborted <= 1'b0;
      error <= 5'd0;
      tones <= 9'd0;
      snapshot_high <= 1'b0;
    end else begin
      alive_before <= alive_seen;

      // status
      if (apply) begin
        tones <= answer_tones;
        if (!start_pending) begin
          busy <= answer_busy && core_up;
        end
      end

      // next request; a start waits until the core is known to be up
      if (round_done) begin
        request <= !request;
        if (core_up) begin
          start_pending <= 1'b0;
        end
        if (discard != 2'd0) begin
          discard <= discard - 2'd1;
        end
      end

      // register writes
      if (register_write && address == 8'h02) begin
        group <= ring_in[2:0];
      end
      if (register_write && address == 8'h03) begin
        line <= ring_in[2:0];
      end
      if (register_write && address == 8'h04 && ring_in[1]) begin
        aborted <= 1'b0;
      end
      // core reset
      if (core_lost) begin
        core_up <= 1'b0;
        busy <= 1'b0;
        if (busy) begin
          aborted <= 1'b1;
        end
        start_pending <= 1'b0;
      end else if (alive_seen && !alive_before) begin
        core_up <= 1'b1;
      end

      if (start_write && !busy && !aborted) begin
        busy <= 1'b1;
        start_pending <= 1'b1;
      end
      error <= (error | error_set) & ~error_clear;

      // a two-byte count read is taken from one capture
      if (register_read && address == 8'h05) begin
        snapshot_high <= tones[8];
      end
    end
  end

endmodule
