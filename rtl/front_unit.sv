// ============================================================================
// front_unit.sv
// West group: ingress, current buffer, lanes, egress
// ============================================================================

module front_unit
  import ardrossan_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic          mbist_en,

  // ingress port
  input  logic [127:0]  in_data,
  input  logic [15:0]   in_side,
  input  logic          in_valid,
  output logic          in_ready,

  // candidate egress port
  output logic [63:0]   cand_data,
  output logic          cand_valid,
  input  logic          cand_ready,

  // header
  output logic          hdr_valid,
  output header_t       hdr,
  output logic          hdr_parity,

  // configuration
  output logic          cfg_req_valid,
  output logic          cfg_req_write,
  output logic          cfg_req_stream,
  output logic [9:0]    cfg_req_addr,
  output logic [31:0]   cfg_req_wdata,
  input  logic          cfg_rsp_valid,
  input  logic [31:0]   cfg_rsp_data,

  // flow control
  input  logic [1:0]    rates_ready,
  input  logic          sb_retired,

  // statistics
  output logic          stat_valid,
  output stat8_t        stat,
  output logic          stat_parity,
  output logic [3:0]    stat_candidate,
  output logic [5:0]    stat_block,

  // list packets
  input  logic          list_beat_valid,
  input  logic [63:0]   list_beat_data,
  output logic          list_credit,

  // MBIST
  input  bist_op_t      bist_op,
  output logic [1:0]    bist_fail
);

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic         reply_valid;
  logic [63:0]  reply_data;
  logic         reply_ready;
  logic         pixel_valid;
  logic [127:0] pixel_data;
  logic [3:0]   pixel_block;
  logic [7:0]   pixel_beat;
  logic         pixel_parity;

  ingress_control u_ingress (
    .clk            (clk),
    .reset          (reset),
    .in_data        (in_data),
    .in_side        (in_side),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .hdr_valid      (hdr_valid),
    .hdr            (hdr),
    .hdr_parity     (hdr_parity),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_stream (cfg_req_stream),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_data   (cfg_rsp_data),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data),
    .reply_ready    (reply_ready),
    .rates_ready    (rates_ready),
    .sb_retired     (sb_retired),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_block    (pixel_block),
    .pixel_beat     (pixel_beat),
    .pixel_parity   (pixel_parity)
  );

  // ==========================================================================
  // Current buffer
  // ==========================================================================

  logic         lane_valid;
  logic [127:0] lane_current;
  logic [127:0] lane_prediction;
  logic [3:0]   lane_candidate;
  logic [7:0]   lane_beat;
  logic         lane_parity;

  current_buffer u_current (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .mbist_en        (mbist_en),
    .pixel_valid     (pixel_valid),
    .pixel_data      (pixel_data),
    .pixel_block     (pixel_block),
    .pixel_beat      (pixel_beat),
    .pixel_parity    (pixel_parity),
    .lane_valid      (lane_valid),
    .lane_current    (lane_current),
    .lane_prediction (lane_prediction),
    .lane_candidate  (lane_candidate),
    .lane_beat       (lane_beat),
    .lane_parity     (lane_parity),
    .bist_op         (bist_op),
    .bist_fail       (bist_fail)
  );

  // ==========================================================================
  // Pixel lanes
  // ==========================================================================

  pixel_lanes u_lanes (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_current    (lane_current),
    .lane_prediction (lane_prediction),
    .lane_candidate  (lane_candidate),
    .lane_beat       (lane_beat),
    .lane_parity     (lane_parity),
    .stat_valid      (stat_valid),
    .stat            (stat),
    .stat_parity     (stat_parity),
    .stat_candidate  (stat_candidate),
    .stat_block      (stat_block)
  );

  // ==========================================================================
  // Candidate egress
  // ==========================================================================

  candidate_egress u_egress (
    .clk             (clk),
    .reset           (reset),
    .reply_valid     (reply_valid),
    .reply_data      (reply_data),
    .reply_ready     (reply_ready),
    .header_taken    (hdr_valid),
    .list_beat_valid (list_beat_valid),
    .list_beat_data  (list_beat_data),
    .list_credit     (list_credit),
    .cand_data       (cand_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready)
  );

endmodule
