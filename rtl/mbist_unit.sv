// ============================================================================
// mbist_unit.sv
// MBIST controller, group pipelines and result ports
// ============================================================================

module mbist_unit
  import ardrossan_pkg::*;
#(
  parameter int WEST_STAGES   = 2,
  parameter int MIDDLE_STAGES = 3,
  parameter int EAST_STAGES   = 4
) (
  input  logic        clk,
  input  logic        reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        mbist_en,
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  output bist_op_t    bist_op_west,
  output bist_op_t    bist_op_middle,
  output bist_op_t    bist_op_east,

  input  logic [16:0] fail_bits,
  output logic        mbist_done,
  output logic [16:0] mbist_fail
);

  // Collar latency from its bist_op port to its sticky bit: local operation
  // register, macro read, read register and the fail register itself.
  localparam int COLLAR_CYCLES = 4;
  localparam int SLOWEST       = WEST_STAGES > MIDDLE_STAGES
                                 ? (WEST_STAGES > EAST_STAGES ? WEST_STAGES : EAST_STAGES)
                                 : (MIDDLE_STAGES > EAST_STAGES ? MIDDLE_STAGES : EAST_STAGES);

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  bist_op_t op;
  logic     checking;

  mbist_controller #(
    .DRAIN_CYCLES (SLOWEST + COLLAR_CYCLES + 1)
  ) u_controller (
    .clk      (clk),
    .reset    (reset),
    .op       (op),
    .checking (checking),
    .done     (mbist_done)
  );

  // ------------------------------------------------------------------------
  // Group pipelines
  // ------------------------------------------------------------------------

  mbist_group_pipe #(
    .STAGES (WEST_STAGES)
  ) u_pipe_west (
    .clk    (clk),
    .reset  (reset),
    .op_in  (op),
    .op_out (bist_op_west)
  );

  mbist_group_pipe #(
    .STAGES (MIDDLE_STAGES)
  ) u_pipe_middle (
    .clk    (clk),
    .reset  (reset),
    .op_in  (op),
    .op_out (bist_op_middle)
  );

  mbist_group_pipe #(
    .STAGES (EAST_STAGES)
  ) u_pipe_east (
    .clk    (clk),
    .reset  (reset),
    .op_in  (op),
    .op_out (bist_op_east)
  );

  // ------------------------------------------------------------------------
  // Result ports
  // ------------------------------------------------------------------------

  // The sticky bits are taken only after the first element. The clear
  // reaches every collar during the w0 sweep, and no compare comes earlier,
  // so the ports never show the power-up state of a collar.
  logic [16:0] fail_q;

  always_ff @(posedge clk) begin
    if (reset)
      fail_q <= '0;
    else
      fail_q <= fail_bits & {17{checking}};
  end

  assign mbist_fail = fail_q;

endmodule
