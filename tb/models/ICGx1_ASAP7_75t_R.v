// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Behavioural model of the integrated clock gate cell
// ============================================================================

module ICGx1_ASAP7_75t_R (
  GCLK,
  CLK,
  ENA,
  SE
);

  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latched;

  // enable latch, open while CLK is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
