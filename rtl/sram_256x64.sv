// ============================================================================
// sram_256x64.sv
// 256x64 macro with MBIST collar and scan bypass
// ============================================================================

module sram_256x64
  import ardrossan_pkg::*;
(
  input  logic          clk,
  input  logic          test_mode,
  input  logic          mbist_en,
  input  logic          scan_en,

  input  logic          func_ce,
  input  logic          func_we,
  input  logic [7:0]    func_addr,
  input  logic [63:0]   func_wdata,
  output logic [63:0]   rdata,

  input  bist_op_t      bist_op,
  output logic          bist_fail
);

  localparam int WIDTH   = 64;
  localparam int CONTROL = 10;

  // ------------------------------------------------------------------------
  // Collar
  // ------------------------------------------------------------------------

  // local BIST register
  bist_op_t op_q;

  always_ff @(posedge clk)
    op_q <= bist_op;

  // Every macro input comes from a register through this mux alone, so the
  // macro setup and hold paths stay short and alike in both modes.
  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [WIDTH-1:0] ram_wdata;
  logic [WIDTH-1:0] ram_rdata;

  assign ram_ce    = mbist_en ? op_q.ce   : func_ce;
  assign ram_we    = mbist_en ? op_q.we   : func_we;
  assign ram_addr  = mbist_en ? op_q.addr : func_addr;
  assign ram_wdata = mbist_en ? {WIDTH{op_q.data}} : func_wdata;

  // ------------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------------

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // ------------------------------------------------------------------------
  // Scan bypass
  // ------------------------------------------------------------------------

  // Each data bit is folded with one control or address bit, so every macro
  // input reaches a scan flop.
  logic [CONTROL-1:0] control;
  logic [WIDTH-1:0]   fold;

  assign control = {ram_we, ram_ce, ram_addr};

  for (genvar i = 0; i < WIDTH; i++) begin : g_fold
    assign fold[i] = ram_wdata[i] ^ control[i % CONTROL];
  end

  logic             bypass_clk;
  logic [WIDTH-1:0] bypass_q;

  clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (test_mode),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk)
    bypass_q <= fold;

  // ------------------------------------------------------------------------
  // Read register
  // ------------------------------------------------------------------------

  logic [WIDTH-1:0] rdata_q;

  always_ff @(posedge clk)
    rdata_q <= test_mode ? bypass_q : ram_rdata;

  assign rdata = rdata_q;

  // ------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------

  // compare alignment with rdata_q
  logic [1:0] compare_q;
  logic [1:0] expect_one_q;

  always_ff @(posedge clk) begin
    compare_q    <= {compare_q[0], op_q.compare};
    expect_one_q <= {expect_one_q[0], op_q.expect_one};
  end

  logic mismatch;
  logic fail_q;

  assign mismatch = |(rdata_q ^ {WIDTH{expect_one_q[1]}});

  always_ff @(posedge clk) begin
    if (op_q.clear)
      fail_q <= 1'b0;
    else if (compare_q[1] && mismatch)
      fail_q <= 1'b1;
  end

  assign bist_fail = fail_q;

endmodule
