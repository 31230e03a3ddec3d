// ============================================================================
// grid_banks.sv
// Per-8x8 statistics of all candidates, two bank sets
// ============================================================================

module grid_banks
  import ardrossan_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic          mbist_en,

  input  logic          stat_valid,
  input  stat8_t        stat,
  input  logic          stat_parity,
  input  logic [3:0]    stat_candidate,
  input  logic [5:0]    stat_block,

  // one cycle ahead of read_stat
  output logic          batch_early,
  output logic          batch_parity,
  output logic [3:0]    batch_candidate,
  output logic [3:0]    batch_index,

  // both sets, the reader selects by the batch parity
  output logic               read_valid,
  output stat8_t [1:0][3:0]  read_stat,

  input  bist_op_t      bist_op,
  output logic [7:0]    bist_fail
);

  // ------------------------------------------------------------------------
  // Request registers
  // ------------------------------------------------------------------------

  logic [1:0][3:0]       bank_ce;
  logic [1:0][3:0]       bank_we;
  logic [1:0][3:0][7:0]  bank_addr;
  logic [63:0]           bank_wdata;
  logic [1:0][3:0][63:0] bank_rdata;

  logic [7:0] stat_addr;

  assign stat_addr = {stat_candidate, stat_block[5:2]};

  // The four-bank read of a 16x16 goes out one cycle after its quadrant 3
  // write. Statistics arrive at least four cycles apart, so no write can meet
  // the read in either set.
  logic       read_pending;
  logic       read_pending_parity;
  logic [7:0] read_pending_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      bank_ce      <= '0;
      bank_we      <= '0;
    end else begin
      read_pending <= stat_valid && stat_block[1:0] == 2'd3;
      for (int s = 0; s < 2; s++) begin
        for (int q = 0; q < 4; q++) begin
          bank_we[s][q] <= stat_valid && stat_parity == s[0] && stat_block[1:0] == q[1:0];
          bank_ce[s][q] <= (stat_valid && stat_parity == s[0] && stat_block[1:0] == q[1:0])
                           || (read_pending && read_pending_parity == s[0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stat_valid) begin
      read_pending_parity <= stat_parity;
      read_pending_addr   <= stat_addr;
      bank_wdata          <= {13'd0, stat};
    end
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 4; q++) begin
        if (read_pending)
          bank_addr[s][q] <= read_pending_addr;
        else if (stat_valid)
          bank_addr[s][q] <= stat_addr;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read tracking
  // ------------------------------------------------------------------------

  logic       issue_valid;
  logic       issue_parity;
  logic [7:0] issue_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      batch_early <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      issue_valid <= read_pending;
      batch_early <= issue_valid;
      read_valid  <= batch_early;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      issue_parity <= read_pending_parity;
      issue_addr   <= read_pending_addr;
    end
    if (issue_valid) begin
      batch_parity    <= issue_parity;
      batch_candidate <= issue_addr[7:4];
      batch_index     <= issue_addr[3:0];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      assign read_stat[s][q] = stat8_t'(bank_rdata[s][q][50:0]);
    end
  end

  // ------------------------------------------------------------------------
  // Banks (set s, quadrant q = {y8[0], x8[0]})
  // ------------------------------------------------------------------------

  sram_256x64 u_bank_s0_q0 (
    .clk (clk), .test_mode (test_mode), .mbist_en (mbist_en), .scan_en (scan_en),
    .func_ce (bank_ce[0][0]), .func_we (bank_we[0][0]), .func_addr (bank_addr[0][0]),
    .func_wdata (bank_wdata), .rdata (bank_rdata[0][0]),
    .bist_op (bist_op), .bist_fail (bist_fail[0])
  );

  sram_256x64 u_bank_s0_q1 (
    .clk (clk), .test_mode (test_mode), .mbist_en (mbist_en), .scan_en (scan_en),
    .func_ce (bank_ce[0][1]), .func_we (bank_we[0][1]), .func_addr (bank_addr[0][1]),
    .func_wdata (bank_wdata), .rdata (bank_rdata[0][1]),
    .bist_op (bist_op), .bist_fail (bist_fail[1])
  );

  sram_256x64 u_bank_s0_q2 (
    .clk (clk), .test_mode (test_mode), .mbist_en (mbist_en), .scan_en (scan_en),
    .func_ce (bank_ce[0][2]), .func_we (bank_we[0][2]), .func_addr (bank_addr[0][2]),
    .func_wdata (bank_wdata), .rdata (bank_rdata[0][2]),
    .bist_op (bist_op), .bist_fail (bist_fail[2])
  );

  sram_256x64 u_bank_s0_q3 (
    .clk (clk), .test_mode (test_mode), .mbist_en (mbist_en), .scan_en (scan_en),
    .func_ce (bank_ce[0][3]), .func_we (bank_we[0][3]), .func_addr (bank_addr[0][3]),
    .func_wdata (bank_wdata), .rdata (bank_rdata[0][3]),
    .bist_op (bist_op), .bist_fail (bist_fail[3])
  );

  sram_256x64 u_bank_s1_q0 (
    .clk (clk), .test_mode (test_mode), .mbist_en (mbist_en), .scan_en (scan_en),
    .func_ce (bank_ce[1][0]), .func_we (bank_we[1][0]), .func_addr (bank_addr[1][0]),
    .func_wdata (bank_wdata), .rdata (bank_rdata[1][0]),
    .bist_op (bist_op), .bist_fail (bist_fail[4])
  );

  sram_256x64 u_bank_s1_q1 (
    .clk (clk), .test_mode (test_mode), .mbist_en (mbist_en), .scan_en (scan_en),
    .func_ce (bank_ce[1][1]), .func_we (bank_we[1][1]), .func_addr (bank_addr[1][1]),
    .func_wdata (bank_wdata), .rdata (bank_rdata[1][1]),
    .bist_op (bist_op), .bist_fail (bist_fail[5])
  );

  sram_256x64 u_bank_s1_q2 (
    .clk (clk), .test_mode (test_mode), .mbist_en (mbist_en), .scan_en (scan_en),
    .func_ce (bank_ce[1][2]), .func_we (bank_we[1][2]), .func_addr (bank_addr[1][2]),
    .func_wdata (bank_wdata), .rdata (bank_rdata[1][2]),
    .bist_op (bist_op), .bist_fail (bist_fail[6])
  );

  sram_256x64 u_bank_s1_q3 (
    .clk (clk), .test_mode (test_mode), .mbist_en (mbist_en), .scan_en (scan_en),
    .func_ce (bank_ce[1][3]), .func_we (bank_we[1][3]), .func_addr (bank_addr[1][3]),
    .func_wdata (bank_wdata), .rdata (bank_rdata[1][3]),
    .bist_op (bist_op), .bist_fail (bist_fail[7])
  );

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // a macro port takes one access a cycle, so no read may meet a write
  grid_bank_single_access: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(read_pending && stat_valid));

endmodule
