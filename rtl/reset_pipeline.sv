// ============================================================================
// reset_pipeline.sv
// Port reset register and per-group reset trees
// ============================================================================

module reset_pipeline
  import ardrossan_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_en,
  output logic reset_west,
  output logic reset_middle,
  output logic reset_east,
  output logic reset_bist
);

  localparam int GROUPS = 4;

  // port register
  logic rst_n_q;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  // Requests, combined after the port register. mbist_en needs no
  // synchronizer because it may change only while rst_n is low, when both
  // requests are held asserted by the port register anyway.
  logic functional_request;
  logic bist_request;

  assign functional_request = !rst_n_q || mbist_en;
  assign bist_request       = !rst_n_q || !mbist_en;

  // one chain per group
  logic [GROUPS-1:0] stage_q [RESET_STAGES];

  always_ff @(posedge clk) begin
    stage_q[0] <= {bist_request, {GROUPS-1{functional_request}}};
    for (int s = 1; s < RESET_STAGES; s++)
      stage_q[s] <= stage_q[s-1];
  end

  assign reset_west   = stage_q[RESET_STAGES-1][0];
  assign reset_middle = stage_q[RESET_STAGES-1][1];
  assign reset_east   = stage_q[RESET_STAGES-1][2];
  assign reset_bist   = stage_q[RESET_STAGES-1][3];

endmodule
