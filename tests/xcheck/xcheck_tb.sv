// ============================================================================
// xcheck_tb.sv
// Reset from an unknown state, outputs sampled every cycle
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 1.0ns;

  // --------------------------------------------------------------------------
  // Clock and pins
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  logic        rst_n = 1'b0;
  logic        in_ready;
  logic [63:0] cand_data;
  logic        cand_valid;
  logic [63:0] dec_data;
  logic        dec_valid;
  logic [11:0] scan_out;
  logic        mbist_done;
  logic [16:0] mbist_fail;

  ardrossan dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (128'd0),
    .in_side    (16'd0),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (1'b1),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b1),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .mbist_en   (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Reset and samples
  // --------------------------------------------------------------------------

  // rst_n is low from time 0, so the first rising edge is E0. Each line
  // gives the outputs after rising edge EDGE, sampled on the falling edge.
  int reset_cycles;
  int run_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 6;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 50;

    for (int edge_index = 0; edge_index < reset_cycles + run_cycles; edge_index++) begin
      @(negedge clk);
      $display("xcheck %0d %b %b %b %b %b %b %b", edge_index, rst_n, in_ready, cand_valid,
               dec_valid, mbist_done, mbist_fail, scan_out);
      if (edge_index == reset_cycles - 1)
        rst_n = 1'b1;
    end
    $display("xcheck end");
    $finish;
  end

endmodule
