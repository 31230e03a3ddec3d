// ============================================================================
// fakeram7_256x32.sv
// Behavioural macro model for the context unit testbench
// ============================================================================

// The kit's own model ORs write data into the old word, so the unit
// testbench uses this plain single-port model instead.
module fakeram7_256x32 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [31:0]   wd_in,
  output logic [31:0]   rd_out
);

  logic [31:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
