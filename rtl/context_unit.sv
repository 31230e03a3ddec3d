// ============================================================================
// context_unit.sv
// MV list builder and rate estimator group
// ============================================================================

module context_unit
  import ardrossan_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic                        mbist_en,

  input  logic                        hdr_valid,
  input  header_t                     hdr,
  input  logic                        hdr_parity,
  input  cfg_t        [1:0]           cfg_active,

  input  logic                        tbl_valid,
  input  logic                        tbl_write,
  input  logic        [7:0]           tbl_addr,
  input  logic        [11:0]          tbl_wdata,
  output logic                        tbl_ready,
  output logic                        tbl_rdata_valid,
  output logic        [11:0]          tbl_rdata,

  input  logic                        wb_valid,
  input  logic                        wb_parity,
  input  edge_entry_t [7:0]           wb_bottom,
  input  edge_entry_t [7:0]           wb_right,

  output sb_list_t    [1:0]           sb_list,
  output logic        [1:0]           list_ready,
  output logic        [1:0][11:0][21:0] lr,
  output logic        [1:0]           rates_ready,

  output logic                        list_beat_valid,
  output logic        [63:0]          list_beat_data,
  input  logic                        list_credit,

  input  bist_op_t                    bist_op,
  output logic        [4:0]           bist_fail
);

  header_t [1:0] parity_header;

  mv_list_builder u_mvlist (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .hdr_valid       (hdr_valid),
    .hdr             (hdr),
    .hdr_parity      (hdr_parity),
    .cfg_active      (cfg_active),
    .wb_valid        (wb_valid),
    .wb_parity       (wb_parity),
    .wb_bottom       (wb_bottom),
    .wb_right        (wb_right),
    .sb_list         (sb_list),
    .list_ready      (list_ready),
    .parity_header   (parity_header),
    .list_beat_valid (list_beat_valid),
    .list_beat_data  (list_beat_data),
    .list_credit     (list_credit),
    .bist_op         (bist_op),
    .bist_fail       (bist_fail[4:1])
  );

  rate_estimator u_rate (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .hdr_valid       (hdr_valid),
    .hdr_parity      (hdr_parity),
    .cfg_active      (cfg_active),
    .parity_header   (parity_header),
    .sb_list         (sb_list),
    .list_ready      (list_ready),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ready       (tbl_ready),
    .tbl_rdata_valid (tbl_rdata_valid),
    .tbl_rdata       (tbl_rdata),
    .lr              (lr),
    .rates_ready     (rates_ready),
    .bist_op         (bist_op),
    .bist_fail       (bist_fail[0])
  );

endmodule
