module qru_stage_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       command_valid,
  input  logic       command_start,
  input  logic [2:0] command_group,
  input  logic [2:0] command_line,
  input  logic       status_taken,
  input  logic       found_load_in_join,
  input  logic       found_duplicate,
  input  logic       found_bad_index,
  input  logic       tones_finished,
  input  logic       drained,
  input  logic [3:0] stat_idle,
  output logic       active,
  output logic       join_start,
  output logic       cfg_active,
  output logic [2:0] cfg_group,
  output logic [2:0] cfg_line,
  output logic [3:0] error
);

  logic       start;
  logic       refused;
  logic [3:0] partition_idle;

  assign start = command_valid && command_start && !active;
  assign refused = command_valid && command_start && active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_idle <= 4'd0;
      active <= 1'b0;
      join_start <= 1'b0;
      cfg_active <= 1'b0;
      cfg_group <= 3'd0;
      cfg_line <= 3'd0;
      error <= 4'd0;
    end else begin
      partition_idle <= stat_idle;
      join_start <= start;

      // the tone count is cleared by join_start, so it is not read in that cycle
      if (start) begin
        active <= 1'b1;
      end else if (tones_finished && !join_start) begin
        active <= 1'b0;
      end

      // partitions see the join only once every load word has left the top
      if (!active) begin
        cfg_active <= 1'b0;
      end else if (drained && &partition_idle && !join_start) begin
        cfg_active <= 1'b1;
      end

      if (start) begin
        cfg_group <= command_group;
        cfg_line <= command_line;
      end

      // each error is reported once, in the status word that captures it
      error <= (status_taken ? 4'd0 : error) | {refused, found_bad_index, found_duplicate, found_load_in_join};
    end
  end

endmodule
