// ============================================================================
// legal_inputs.sv
// Top-level harness that allows only legal reset and MBIST inputs
// ============================================================================

// Both sides of a proof get this harness, so any rst_n and mbist_en that the
// prover picks reach the block as a sequence that the interface allows: every
// reset lasts at least four cycles, and mbist_en changes only in reset and is
// stable for at least one cycle before reset ends. Every legal sequence can
// still be reached, so the proof covers exactly the legal inputs.
module ardrossan_legal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_side,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [63:0]  cand_data,
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         mbist_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  output logic         mbist_done,
  output logic [16:0]  mbist_fail
);

  // reset stretched to four cycles
  logic [2:0] low_q;
  logic       block_rst_n;

  always_ff @(posedge clk)
    low_q <= {low_q[1:0], !rst_n};

  assign block_rst_n = rst_n && !(|low_q);

  // mode taken only where the stretched reset holds for the next cycle too
  logic mode_q;

  always_ff @(posedge clk) begin
    if (!rst_n || low_q[0] || low_q[1])
      mode_q <= mbist_en;
  end

  ardrossan u_block (
    .clk        (clk),
    .rst_n      (block_rst_n),
    .in_data    (in_data),
    .in_side    (in_side),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .mbist_en   (mode_q),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

endmodule
