// ============================================================================
// config_word.sv
// Clock-gated configuration register with reset value
// ============================================================================

module config_word #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  // The gate also opens in reset so that the reset value is taken.
  logic gated_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (load | reset),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset)
      value <= RESET_VALUE;
    else
      value <= data;
  end

endmodule
