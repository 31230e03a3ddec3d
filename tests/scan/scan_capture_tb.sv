// ============================================================================
// scan_capture_tb.sv
// Scan load, capture and unload from a vector file
// ============================================================================

module scan_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CHAINS     = 12;
  localparam int      MAX_CYCLES = 1 << 18;
  localparam realtime PERIOD     = 5.0ns;

  // --------------------------------------------------------------------------
  // Clock and pins
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  logic              scan_en;
  logic              mbist_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              in_ready;
  logic [63:0]       cand_data;
  logic              cand_valid;
  logic [63:0]       dec_data;
  logic              dec_valid;
  logic              mbist_done;
  logic [16:0]       mbist_fail;

  ardrossan dut (
    .clk        (clk),
    .rst_n      (1'b0),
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
    .scan_en    (scan_en),
    .test_mode  (1'b1),
    .mbist_en   (mbist_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  // One word a rising edge: {mbist_en, scan_en, scan_in}. A word is applied
  // on the falling edge before its rising edge, and scan_out is sampled on the
  // falling edge after it, so sample N shows the chains after edge N.
  logic [CHAINS+1:0] vectors [MAX_CYCLES];
  string             vector_file;
  int                cycles;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file))
      $fatal(1, "no +vectors= file");
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles >= MAX_CYCLES)
      $fatal(1, "+cycles= missing or out of range");
    $readmemb(vector_file, vectors);

    {mbist_en, scan_en, scan_in} = vectors[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("scan %0d %b", cycle, scan_out);
      {mbist_en, scan_en, scan_in} = vectors[cycle + 1];
    end
    $display("scan end");
    $finish;
  end

endmodule
