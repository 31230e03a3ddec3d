// ============================================================================
// fakeram7_256x32.v
// Behavioural 256x32 macro model with fault planting
// ============================================================================

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  localparam FAULT_WORD = 8'd37;

  reg [31:0] mem [0:255];

  // ------------------------------------------------------------------------
  // Fault planting
  // ------------------------------------------------------------------------

  // +mbist_fault=NAME plants a stuck-at-1 on bit 0 of word 37 when NAME is
  // this instance's path or a dotted suffix of it. +mbist_fault_kind=0 makes
  // it a stuck-at-0, and +mbist_fault_word=N and +mbist_fault_bit=N move it.
  // A flattened netlist may join the hierarchy into one instance name behind
  // a prefix (u_u_tree.u_grid.u_bank_s1_q2.u_ram), so an underscore before
  // NAME also counts as a boundary.
  string      path;
  string      fault_name;
  bit         fault_planted;
  int         fault_kind;
  int         fault_word;
  int         fault_bit;
  reg [31:0] fault_mask;

  initial begin
    path          = $sformatf("%m");
    fault_planted = 1'b0;
    if ($value$plusargs("mbist_fault=%s", fault_name)) begin
      if (fault_name.len() > 0 && fault_name.len() <= path.len()) begin
        if (path.substr(path.len() - fault_name.len(), path.len() - 1) == fault_name)
          fault_planted = fault_name.len() == path.len()
                          || path[path.len() - fault_name.len() - 1] == "."
                          || path[path.len() - fault_name.len() - 1] == "_";
      end
    end
    if (!$value$plusargs("mbist_fault_kind=%d", fault_kind))
      fault_kind = 1;
    if (!$value$plusargs("mbist_fault_word=%d", fault_word))
      fault_word = FAULT_WORD;
    if (!$value$plusargs("mbist_fault_bit=%d", fault_bit))
      fault_bit = 0;
    fault_mask = '0;
    if (fault_planted) begin
      fault_word = fault_word % 256;
      fault_bit  = fault_bit % 32;
      fault_mask[fault_bit] = 1'b1;
      $display("%m: stuck-at-%0d planted on bit %0d of word %0d", fault_kind != 0, fault_bit, fault_word);
    end
  end

  // ------------------------------------------------------------------------
  // Access
  // ------------------------------------------------------------------------

  // Read before write on the same edge, and the output holds while idle.
  always @(posedge clk) begin
    if (ce_in) begin
      if (fault_planted && addr_in == fault_word[7:0])
        rd_out <= fault_kind != 0 ? mem[addr_in] | fault_mask : mem[addr_in] & ~fault_mask;
      else
        rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
