// ============================================================================
// fakeram_256x128.v
// Behavioural 256x128 macro model with fault planting
// ============================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  localparam FAULT_WORD = 8'd37;

  reg [127:0] mem [0:255];

  // ------------------------------------------------------------------------
  // Fault planting
  // ------------------------------------------------------------------------

  // +mbist_fault=NAME plants a stuck-at-1 on bit 0 of word 37 when NAME is
  // this instance's path or a dotted suffix of it.
  string path;
  string fault_name;
  bit    fault_planted;

  initial begin
    path          = $sformatf("%m");
    fault_planted = 1'b0;
    if ($value$plusargs("mbist_fault=%s", fault_name)) begin
      if (fault_name.len() > 0 && fault_name.len() <= path.len()) begin
        if (path.substr(path.len() - fault_name.len(), path.len() - 1) == fault_name)
          fault_planted = fault_name.len() == path.len()
                          || path[path.len() - fault_name.len() - 1] == ".";
      end
    end
    if (fault_planted)
      $display("%m: stuck-at-1 planted on bit 0 of word %0d", FAULT_WORD);
  end

  // ------------------------------------------------------------------------
  // Access
  // ------------------------------------------------------------------------

  // Read before write on the same edge, and the output holds while idle.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | {127'd0, fault_planted && addr_in == FAULT_WORD};
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
