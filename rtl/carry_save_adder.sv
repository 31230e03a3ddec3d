// ============================================================================
// carry_save_adder.sv
// One row of full adders, three rows to two
// ============================================================================

module carry_save_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);

  // The carry out of the top bit is dropped. Callers size WIDTH so that the
  // total of their non-negative rows fits, which keeps the result exact.
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
