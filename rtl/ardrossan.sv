// ============================================================================
// ardrossan.sv
// Inter partition decision engine, top level
// ============================================================================

module ardrossan
  import ardrossan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] in_data,
  input  logic [15:0]  in_side,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [63:0]  cand_data,
  output logic         cand_valid,
  input  logic         cand_ready,

  output logic [63:0]  dec_data,
  output logic         dec_valid,
  input  logic         dec_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         mbist_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  output logic         mbist_done,
  output logic [16:0]  mbist_fail
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic reset_west;
  logic reset_middle;
  logic reset_east;
  logic reset_bist;

  reset_pipeline u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_en     (mbist_en),
    .reset_west   (reset_west),
    .reset_middle (reset_middle),
    .reset_east   (reset_east),
    .reset_bist   (reset_bist)
  );

  // Chains are stitched after placement; the RTL only reserves the ports.
  assign scan_out = '0;

  // ==========================================================================
  // MBIST
  // ==========================================================================

  bist_op_t    bist_op_west;
  bist_op_t    bist_op_middle;
  bist_op_t    bist_op_east;
  logic [1:0]  fail_west;
  logic [7:0]  fail_grid;
  logic [1:0]  fail_best;
  logic [4:0]  fail_context;

  mbist_unit u_mbist (
    .clk            (clk),
    .reset          (reset_bist),
    .mbist_en       (mbist_en),
    .scan_en        (scan_en),
    .bist_op_west   (bist_op_west),
    .bist_op_middle (bist_op_middle),
    .bist_op_east   (bist_op_east),
    .fail_bits      ({fail_context[4:1], fail_context[0], fail_best, fail_grid, fail_west}),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ==========================================================================
  // Front: ingress, current buffer, lanes, candidate egress
  // ==========================================================================

  logic        hdr_valid;
  header_t     hdr;
  logic        hdr_parity;

  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic        cfg_req_stream;
  logic [9:0]  cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic        cfg_rsp_valid;
  logic [31:0] cfg_rsp_data;

  logic        stat_valid;
  stat8_t      stat;
  logic        stat_parity;
  logic [3:0]  stat_candidate;
  logic [5:0]  stat_block;

  logic        list_beat_valid;
  logic [63:0] list_beat_data;
  logic        list_credit;

  logic [1:0]  rates_ready;
  logic        sb_retired;

  logic        front_cfg_rsp_valid;
  logic [31:0] front_cfg_rsp_data;
  logic        front_list_valid;
  logic [63:0] front_list_data;
  logic [1:0]  front_rates_ready;
  logic        front_sb_retired;

  front_unit u_front (
    .clk             (clk),
    .reset           (reset_west),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .in_data         (in_data),
    .in_side         (in_side),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .cand_data       (cand_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .hdr_valid       (hdr_valid),
    .hdr             (hdr),
    .hdr_parity      (hdr_parity),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_stream  (cfg_req_stream),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (front_cfg_rsp_valid),
    .cfg_rsp_data    (front_cfg_rsp_data),
    .rates_ready     (front_rates_ready),
    .sb_retired      (front_sb_retired),
    .stat_valid      (stat_valid),
    .stat            (stat),
    .stat_parity     (stat_parity),
    .stat_candidate  (stat_candidate),
    .stat_block      (stat_block),
    .list_beat_valid (front_list_valid),
    .list_beat_data  (front_list_data),
    .list_credit     (list_credit),
    .bist_op         (bist_op_west),
    .bist_fail       (fail_west)
  );

  // ==========================================================================
  // West to east crossings
  // ==========================================================================

  localparam int HDR_BITS  = $bits(header_t) + 1;
  localparam int STAT_BITS = $bits(stat8_t) + 1 + 4 + 6;
  localparam int REQ_BITS  = 1 + 1 + 10 + 32;

  // header to the configuration registers
  logic        config_hdr_valid;
  header_t     config_hdr;
  logic        config_hdr_parity;

  register_pipe #(.WIDTH(HDR_BITS), .STAGES(2)) u_hdr_to_config (
    .clk       (clk),
    .reset     (reset_middle),
    .in_valid  (hdr_valid),
    .in_data   ({hdr, hdr_parity}),
    .out_valid (config_hdr_valid),
    .out_data  ({config_hdr, config_hdr_parity})
  );

  // header to the tree and context groups
  logic        east_hdr_valid;
  header_t     east_hdr;
  logic        east_hdr_parity;

  register_pipe #(.WIDTH(HDR_BITS), .STAGES(4)) u_hdr_to_east (
    .clk       (clk),
    .reset     (reset_east),
    .in_valid  (hdr_valid),
    .in_data   ({hdr, hdr_parity}),
    .out_valid (east_hdr_valid),
    .out_data  ({east_hdr, east_hdr_parity})
  );

  // per-8x8 statistics
  logic        tree_stat_valid;
  stat8_t      tree_stat;
  logic        tree_stat_parity;
  logic [3:0]  tree_stat_candidate;
  logic [5:0]  tree_stat_block;

  register_pipe #(.WIDTH(STAT_BITS), .STAGES(4)) u_stat_to_tree (
    .clk       (clk),
    .reset     (reset_middle),
    .in_valid  (stat_valid),
    .in_data   ({stat, stat_parity, stat_candidate, stat_block}),
    .out_valid (tree_stat_valid),
    .out_data  ({tree_stat, tree_stat_parity, tree_stat_candidate, tree_stat_block})
  );

  // configuration requests
  logic        config_req_valid;
  logic        config_req_write;
  logic        config_req_stream;
  logic [9:0]  config_req_addr;
  logic [31:0] config_req_wdata;

  register_pipe #(.WIDTH(REQ_BITS), .STAGES(2)) u_req_to_config (
    .clk       (clk),
    .reset     (reset_middle),
    .in_valid  (cfg_req_valid),
    .in_data   ({cfg_req_write, cfg_req_stream, cfg_req_addr, cfg_req_wdata}),
    .out_valid (config_req_valid),
    .out_data  ({config_req_write, config_req_stream, config_req_addr, config_req_wdata})
  );

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  cfg_t [1:0]  cfg_active;
  cfg_t [1:0]  east_cfg_active;

  logic        tbl_valid;
  logic        tbl_write;
  logic [7:0]  tbl_addr;
  logic [11:0] tbl_wdata;
  logic        tbl_ready;
  logic        tbl_rdata_valid;
  logic [11:0] tbl_rdata;

  logic        east_tbl_valid;
  logic        east_tbl_write;
  logic [7:0]  east_tbl_addr;
  logic [11:0] east_tbl_wdata;
  logic        east_tbl_ready;
  logic        east_tbl_rdata_valid;
  logic [11:0] east_tbl_rdata;

  config_registers u_config (
    .clk             (clk),
    .reset           (reset_middle),
    .scan_en         (scan_en),
    .cfg_req_valid   (config_req_valid),
    .cfg_req_write   (config_req_write),
    .cfg_req_stream  (config_req_stream),
    .cfg_req_addr    (config_req_addr),
    .cfg_req_wdata   (config_req_wdata),
    .hdr_valid       (config_hdr_valid),
    .hdr             (config_hdr),
    .hdr_parity      (config_hdr_parity),
    .cfg_active      (cfg_active),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ready       (tbl_ready),
    .tbl_rdata_valid (tbl_rdata_valid),
    .tbl_rdata       (tbl_rdata),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_data    (cfg_rsp_data)
  );

  // The active sets change only at a header, well ahead of their readers, so
  // they go east without a register stage.
  assign east_cfg_active = cfg_active;

  register_pipe #(.WIDTH(32), .STAGES(2)) u_rsp_to_front (
    .clk       (clk),
    .reset     (reset_west),
    .in_valid  (cfg_rsp_valid),
    .in_data   (cfg_rsp_data),
    .out_valid (front_cfg_rsp_valid),
    .out_data  (front_cfg_rsp_data)
  );

  // table port, two stages each way
  register_pipe #(.WIDTH(1 + 8 + 12), .STAGES(2)) u_tbl_to_east (
    .clk       (clk),
    .reset     (reset_east),
    .in_valid  (tbl_valid),
    .in_data   ({tbl_write, tbl_addr, tbl_wdata}),
    .out_valid (east_tbl_valid),
    .out_data  ({east_tbl_write, east_tbl_addr, east_tbl_wdata})
  );

  register_pipe #(.WIDTH(12), .STAGES(2)) u_tbl_to_config (
    .clk       (clk),
    .reset     (reset_middle),
    .in_valid  (east_tbl_rdata_valid),
    .in_data   (east_tbl_rdata),
    .out_valid (tbl_rdata_valid),
    .out_data  (tbl_rdata)
  );

  register_pipe #(.WIDTH(1), .STAGES(2)) u_tbl_ready (
    .clk       (clk),
    .reset     (reset_middle),
    .in_valid  (east_tbl_ready),
    .in_data   (1'b0),
    .out_valid (tbl_ready),
    .out_data  ()
  );

  // ==========================================================================
  // Context: MV list builder and rate estimator
  // ==========================================================================

  logic              wb_valid;
  logic              wb_parity;
  edge_entry_t [7:0] wb_bottom;
  edge_entry_t [7:0] wb_right;
  sb_list_t [1:0]    sb_list;
  logic [1:0]        list_ready;
  logic [1:0][11:0][21:0] lr;
  logic              east_list_credit;

  context_unit u_context (
    .clk             (clk),
    .reset           (reset_east),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .hdr_valid       (east_hdr_valid),
    .hdr             (east_hdr),
    .hdr_parity      (east_hdr_parity),
    .cfg_active      (east_cfg_active),
    .tbl_valid       (east_tbl_valid),
    .tbl_write       (east_tbl_write),
    .tbl_addr        (east_tbl_addr),
    .tbl_wdata       (east_tbl_wdata),
    .tbl_ready       (east_tbl_ready),
    .tbl_rdata_valid (east_tbl_rdata_valid),
    .tbl_rdata       (east_tbl_rdata),
    .wb_valid        (wb_valid),
    .wb_parity       (wb_parity),
    .wb_bottom       (wb_bottom),
    .wb_right        (wb_right),
    .sb_list         (sb_list),
    .list_ready      (list_ready),
    .lr              (lr),
    .rates_ready     (rates_ready),
    .list_beat_valid (list_beat_valid),
    .list_beat_data  (list_beat_data),
    .list_credit     (east_list_credit),
    .bist_op         (bist_op_east),
    .bist_fail       (fail_context)
  );

  // ==========================================================================
  // Tree: grid banks, tree selector, decision egress
  // ==========================================================================

  tree_unit u_tree (
    .clk              (clk),
    .reset            (reset_middle),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .mbist_en         (mbist_en),
    .dec_data         (dec_data),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .stat_valid       (tree_stat_valid),
    .stat             (tree_stat),
    .stat_parity      (tree_stat_parity),
    .stat_candidate   (tree_stat_candidate),
    .stat_block       (tree_stat_block),
    .hdr_valid        (east_hdr_valid),
    .hdr              (east_hdr),
    .hdr_parity       (east_hdr_parity),
    .cfg_active       (east_cfg_active),
    .lr               (lr),
    .sb_list          (sb_list),
    .wb_valid         (wb_valid),
    .wb_parity        (wb_parity),
    .wb_bottom        (wb_bottom),
    .wb_right         (wb_right),
    .sb_retired       (sb_retired),
    .bist_op_middle   (bist_op_middle),
    .bist_fail_middle (fail_grid),
    .bist_op_east     (bist_op_east),
    .bist_fail_east   (fail_best)
  );

  // ==========================================================================
  // East to west crossings
  // ==========================================================================

  register_pipe #(.WIDTH(64), .STAGES(4)) u_list_to_front (
    .clk       (clk),
    .reset     (reset_west),
    .in_valid  (list_beat_valid),
    .in_data   (list_beat_data),
    .out_valid (front_list_valid),
    .out_data  (front_list_data)
  );

  register_pipe #(.WIDTH(1), .STAGES(4)) u_credit_to_east (
    .clk       (clk),
    .reset     (reset_east),
    .in_valid  (list_credit),
    .in_data   (1'b0),
    .out_valid (east_list_credit),
    .out_data  ()
  );

  register_pipe #(.WIDTH(1), .STAGES(4)) u_retired_to_front (
    .clk       (clk),
    .reset     (reset_west),
    .in_valid  (sb_retired),
    .in_data   (1'b0),
    .out_valid (front_sb_retired),
    .out_data  ()
  );

  for (genvar p = 0; p < 2; p++) begin : g_rates_to_front
    register_pipe #(.WIDTH(1), .STAGES(4)) u_rates (
      .clk       (clk),
      .reset     (reset_west),
      .in_valid  (rates_ready[p]),
      .in_data   (1'b0),
      .out_valid (front_rates_ready[p]),
      .out_data  ()
    );
  end

endmodule
