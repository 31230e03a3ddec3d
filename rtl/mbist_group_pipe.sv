// ============================================================================
// mbist_group_pipe.sv
// MBIST operation pipeline towards one macro group
// ============================================================================

module mbist_group_pipe
  import ardrossan_pkg::*;
#(
  parameter int STAGES = 2
) (
  input  logic     clk,
  input  logic     reset,
  input  bist_op_t op_in,
  output bist_op_t op_out
);

  // Every field is control, so every stage resets to the idle operation.
  bist_op_t stage_q [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < STAGES; s++)
        stage_q[s] <= '0;
    end else begin
      stage_q[0] <= op_in;
      for (int s = 1; s < STAGES; s++)
        stage_q[s] <= stage_q[s-1];
    end
  end

  assign op_out = stage_q[STAGES-1];

endmodule
