// ============================================================================
// tree_unit.sv
// Grid banks, tree selector and decision egress
// ============================================================================

module tree_unit
  import ardrossan_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    mbist_en,

  output logic [63:0]             dec_data,
  output logic                    dec_valid,
  input  logic                    dec_ready,

  input  logic                    stat_valid,
  input  stat8_t                  stat,
  input  logic                    stat_parity,
  input  logic [3:0]              stat_candidate,
  input  logic [5:0]              stat_block,

  input  logic                    hdr_valid,
  input  header_t                 hdr,
  input  logic                    hdr_parity,
  input  cfg_t [1:0]              cfg_active,
  input  logic [1:0][11:0][21:0]  lr,
  input  sb_list_t [1:0]          sb_list,

  output logic                    wb_valid,
  output logic                    wb_parity,
  output edge_entry_t [7:0]       wb_bottom,
  output edge_entry_t [7:0]       wb_right,
  output logic                    sb_retired,

  input  bist_op_t                bist_op_middle,
  output logic [7:0]              bist_fail_middle,
  input  bist_op_t                bist_op_east,
  output logic [1:0]              bist_fail_east
);

  // ==========================================================================
  // Superblock context per parity
  // ==========================================================================

  header_t [1:0]   header;
  logic [1:0][3:0] rows_inside;
  logic [1:0][3:0] cols_inside;

  always_ff @(posedge clk) begin
    if (hdr_valid)
      header[hdr_parity] <= hdr;
  end

  // 8x8 rows and columns of the SB inside the frame, 0 .. 8
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [11:0] rows_left;
      logic signed [11:0] cols_left;
      rows_left = $signed({2'b00, cfg_active[p].height[12:3]}) - $signed({2'b00, header[p].sb_row, 3'b000});
      cols_left = $signed({2'b00, cfg_active[p].width[12:3]}) - $signed({2'b00, header[p].sb_col, 3'b000});
      rows_inside[p] <= rows_left < 0 ? 4'd0 : rows_left > 8 ? 4'd8 : rows_left[3:0];
      cols_inside[p] <= cols_left < 0 ? 4'd0 : cols_left > 8 ? 4'd8 : cols_left[3:0];
    end
  end

  // ==========================================================================
  // Grid banks
  // ==========================================================================

  logic         batch_early;
  logic         batch_parity;
  logic [3:0]   batch_candidate;
  logic [3:0]   batch_index;
  logic             read_valid;
  stat8_t [1:0][3:0] read_stat;

  grid_banks u_grid (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .stat_valid      (stat_valid),
    .stat            (stat),
    .stat_parity     (stat_parity),
    .stat_candidate  (stat_candidate),
    .stat_block      (stat_block),
    .batch_early     (batch_early),
    .batch_parity    (batch_parity),
    .batch_candidate (batch_candidate),
    .batch_index     (batch_index),
    .read_valid      (read_valid),
    .read_stat       (read_stat),
    .bist_op         (bist_op_middle),
    .bist_fail       (bist_fail_middle)
  );

  // ==========================================================================
  // Tree selector
  // ==========================================================================

  logic             tree_valid;
  logic             tree_parity;
  logic [1:0]       part64;
  logic [3:0][1:0]  part32;
  logic [15:0][1:0] part16;
  logic             egress_read_valid;
  logic [7:0]       egress_read_addr;
  logic [29:0]      best1_rdata;

  tree_selector u_selector (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .mbist_en          (mbist_en),
    .batch_early       (batch_early),
    .batch_parity      (batch_parity),
    .batch_candidate   (batch_candidate),
    .batch_index       (batch_index),
    .read_valid        (read_valid),
    .read_stat         (read_stat),
    .cfg_active        (cfg_active),
    .lr                (lr),
    .sb_list           (sb_list),
    .rows_inside       (rows_inside),
    .cols_inside       (cols_inside),
    .tree_valid        (tree_valid),
    .tree_parity       (tree_parity),
    .part64            (part64),
    .part32            (part32),
    .part16            (part16),
    .wb_bottom         (wb_bottom),
    .wb_right          (wb_right),
    .egress_read_valid (egress_read_valid),
    .egress_read_addr  (egress_read_addr),
    .best1_rdata       (best1_rdata),
    .bist_op           (bist_op_east),
    .bist_fail         (bist_fail_east)
  );

  // write-back entries are final with the tree
  assign wb_valid  = tree_valid;
  assign wb_parity = tree_parity;

  // ==========================================================================
  // Decision egress
  // ==========================================================================

  decision_egress u_egress (
    .clk               (clk),
    .reset             (reset),
    .tree_valid        (tree_valid),
    .tree_parity       (tree_parity),
    .part64            (part64),
    .part32            (part32),
    .part16            (part16),
    .rows_inside       (rows_inside),
    .cols_inside       (cols_inside),
    .header            (header),
    .sb_list           (sb_list),
    .egress_read_valid (egress_read_valid),
    .egress_read_addr  (egress_read_addr),
    .best1_rdata       (best1_rdata),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .sb_retired        (sb_retired)
  );

endmodule
