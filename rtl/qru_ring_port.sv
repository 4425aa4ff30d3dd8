module qru_ring_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        request,
  input  logic        request_tag,
  input  logic        request_start,
  input  logic [2:0]  request_group,
  input  logic [2:0]  request_line,
  input  logic        request_rearm,
  output logic        acknowledge,
  output logic [15:0] answer,
  output logic        alive,
  output logic        status_taken,
  output logic        command_valid,
  output logic        command_start,
  output logic [2:0]  command_group,
  output logic [2:0]  command_line,
  input  logic        status_busy,
  input  logic [8:0]  status_tones,
  input  logic [3:0]  status_error
);

  logic request_seen;
  logic take;
  logic fresh;
  logic answering;

  // The handshake's own flops take the ring reset, released on clk, and not
  // the core reset: a core reset leaves request_seen, answering and
  // acknowledge as they were, so the acknowledge toggles only to answer a
  // request that the core has taken, and the ring counts no round that was
  // not answered. The core reset clears alive alone.
  qru_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign take = request_seen != acknowledge && !answering;

  // A ring reset toggles request but leaves the word and its tag as they
  // were, so a word whose tag differs from the request is stale and is not
  // run.
  assign fresh = request_tag == request_seen;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      answering <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      answering <= take;
      if (answering) begin
        acknowledge <= !acknowledge;
      end
    end
  end

  // after a core reset no command runs until a request sent after the ring saw the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else if (take && fresh && request_rearm) begin
      alive <= 1'b1;
    end
  end

  // The status word has no reset, so a core reset cannot change it while
  // the ring samples it. Its tag is the acknowledge level that it answers.
  always_ff @(posedge clk) begin
    if (answering) begin
      answer <= {!acknowledge, alive, status_busy, status_tones, status_error};
    end
  end

  assign status_taken = answering;
  assign command_valid = take && fresh && alive;
  assign command_start = request_start;
  assign command_group = request_group;
  assign command_line = request_line;

endmodule
