// ============================================================================
// ingress_control.sv
// Ingress capture, superblock framing and configuration requests
// ============================================================================

module ingress_control
  import ardrossan_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  // ingress port
  input  logic [127:0]  in_data,
  input  logic [15:0]   in_side,
  input  logic          in_valid,
  output logic          in_ready,

  // header
  output logic          hdr_valid,
  output header_t       hdr,
  output logic          hdr_parity,

  // configuration requests and responses
  output logic          cfg_req_valid,
  output logic          cfg_req_write,
  output logic          cfg_req_stream,
  output logic [9:0]    cfg_req_addr,
  output logic [31:0]   cfg_req_wdata,
  input  logic          cfg_rsp_valid,
  input  logic [31:0]   cfg_rsp_data,

  // reply beat to the candidate egress
  output logic          reply_valid,
  output logic [63:0]   reply_data,
  input  logic          reply_ready,

  // flow control
  input  logic [1:0]    rates_ready,
  input  logic          sb_retired,

  // pixel beat, decoded from the port registers
  output logic          pixel_valid,
  output logic [127:0]  pixel_data,
  output logic [3:0]    pixel_block,
  output logic [7:0]    pixel_beat,
  output logic          pixel_parity
);

  localparam int          SB_BEATS      = BLOCKS * BEATS_PER_BLOCK;
  localparam logic [11:0] LAST_BEAT     = 12'(SB_BEATS - 1);
  localparam logic [11:0] STALL_BEAT    = 12'(2 * BEATS_PER_BLOCK);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Captured every cycle with no logic in front. A beat in these registers
  // moved when the ready of that edge (ready_seen) was high.
  logic [127:0] data_q;
  logic [15:0]  side_q;
  logic         valid_q;
  logic         ready_q;
  logic         ready_seen;

  always_ff @(posedge clk) begin
    data_q <= in_data;
    side_q <= in_side;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q    <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q    <= in_valid;
      ready_seen <= ready_q;
    end
  end

  assign in_ready = ready_q;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic       take;
  logic       in_superblock;
  logic [11:0] beat_count;
  logic       sb_parity;
  logic [1:0] kind;
  logic       take_pixel;
  logic       take_header;
  logic       take_request;
  logic       take_read;
  logic       take_table_write;
  logic       table_address;

  assign take             = valid_q & ready_seen;
  assign kind             = side_q[1:0];
  assign take_pixel       = take & in_superblock;
  assign take_header      = take & !in_superblock & (kind == KIND_HEADER);
  assign take_request     = take & !in_superblock & kind[1];
  assign take_read        = take_request & (kind == KIND_READ);
  assign table_address    = data_q[9:7] == 3'b010;
  assign take_table_write = take_request & (kind == KIND_WRITE) & table_address;

  // ==========================================================================
  // Superblock framing
  // ==========================================================================

  logic header_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_superblock <= 1'b0;
      beat_count    <= '0;
      header_odd    <= 1'b0;
      sb_parity     <= 1'b0;
    end else if (take_header) begin
      in_superblock <= 1'b1;
      beat_count    <= '0;
      header_odd    <= !header_odd;
      sb_parity     <= header_odd;
    end else if (take_pixel) begin
      in_superblock <= beat_count != LAST_BEAT;
      beat_count    <= beat_count + 12'd1;
    end
  end

  assign pixel_valid  = take_pixel;
  assign pixel_data   = data_q;
  assign pixel_block  = beat_count[11:8];
  assign pixel_beat   = beat_count[7:0];
  assign pixel_parity = sb_parity;

  // ==========================================================================
  // Header
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      hdr_valid <= 1'b0;
    else
      hdr_valid <= take_header;
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      hdr_parity            <= header_odd;
      hdr.stream            <= side_q[2];
      hdr.sb_col            <= data_q[102:96];
      hdr.sb_row            <= data_q[110:104];
      hdr.frame_start       <= data_q[112];
      hdr.row_start         <= data_q[113];
      hdr.tile_start        <= data_q[114];
      hdr.newmv[REF_LAST]   <= '{row: data_q[14:0],  col: data_q[30:16]};
      hdr.newmv[REF_GOLDEN] <= '{row: data_q[46:32], col: data_q[62:48]};
      hdr.newmv[REF_ALTREF] <= '{row: data_q[78:64], col: data_q[94:80]};
    end
  end

  // ==========================================================================
  // Configuration requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      cfg_req_valid <= 1'b0;
    else
      cfg_req_valid <= take_request;
  end

  always_ff @(posedge clk) begin
    if (take_request) begin
      cfg_req_write  <= kind == KIND_WRITE;
      cfg_req_stream <= side_q[2];
      cfg_req_addr   <= data_q[9:0];
      cfg_req_wdata  <= data_q[63:32];
    end
  end

  // ==========================================================================
  // Replies
  // ==========================================================================

  // A read waits for its data and then for the egress to take the reply. A
  // write to the NEWMV cost table waits for the acknowledge that the table
  // request has gone out, so that it reaches the table ahead of the next
  // header's rate reads.
  logic       wait_read;
  logic       wait_table;
  logic       reply_stream;
  logic [7:0] reply_tag;
  logic [9:0] reply_addr;
  logic [31:0] reply_word;
  logic       reply_push;

  assign reply_push = reply_valid & reply_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_read   <= 1'b0;
      wait_table  <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      if (take_read)
        wait_read <= 1'b1;
      else if (reply_push)
        wait_read <= 1'b0;

      if (take_table_write)
        wait_table <= 1'b1;
      else if (cfg_rsp_valid)
        wait_table <= 1'b0;

      if (cfg_rsp_valid && wait_read)
        reply_valid <= 1'b1;
      else if (reply_push)
        reply_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      reply_stream <= side_q[2];
      reply_tag    <= side_q[15:8];
      reply_addr   <= data_q[9:0];
    end
    if (cfg_rsp_valid)
      reply_word <= cfg_rsp_data;
  end

  assign reply_data = {CAND_REPLY, reply_stream, reply_tag, reply_addr, 9'd0, reply_word};

  // ==========================================================================
  // Outstanding superblocks
  // ==========================================================================

  logic [1:0] outstanding;

  always_ff @(posedge clk) begin
    if (reset)
      outstanding <= '0;
    else if (take_header && !sb_retired)
      outstanding <= outstanding + 2'd1;
    else if (sb_retired && !take_header)
      outstanding <= outstanding - 2'd1;
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // in_ready is decided one edge ahead. A beat may move at the current edge
  // while ready_q is high, and its kind is known only when the superblock
  // still expects a pixel beat; otherwise ready drops for a cycle so that a
  // read or header is decoded before the next beat can move.
  logic        next_in_superblock;
  logic [11:0] next_count;
  logic        next_waiting;
  logic        moving_is_pixel;
  logic        near_stall_beat;
  logic        stall;
  logic        pace;
  logic        ready_next;

  assign next_in_superblock = take_header | (in_superblock & !(take_pixel & beat_count == LAST_BEAT));
  assign next_count         = take_header ? 12'd0 : beat_count + 12'(take_pixel);
  assign next_waiting       = take_read | take_table_write | (wait_read & !reply_push)
                              | (wait_table & !cfg_rsp_valid);
  assign moving_is_pixel    = next_in_superblock;

  // The next beat is the first of block 2 either now or after the beat that
  // may be moving; both cases hold ready low until the rule is met.
  assign near_stall_beat = next_in_superblock
                           & ((next_count == STALL_BEAT) | (ready_q & next_count == STALL_BEAT - 12'd1));
  assign stall           = near_stall_beat & (!rates_ready[sb_parity] | outstanding > 2'd1);

  if (LANES == 16) begin : g_pace_full
    assign pace = !ready_q | moving_is_pixel;
  end else begin : g_pace_half
    assign pace = !ready_q;
  end

  assign ready_next = pace & !next_waiting & !stall;

  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // responses only while one is awaited
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    cfg_rsp_valid |-> (wait_read & !reply_valid) | wait_table);

  // at most two superblocks outstanding, no retire without one
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(sb_retired && outstanding == 2'd0 && !take_header));
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    outstanding != 2'd3);

  // nothing moves while a reply or table acknowledge is awaited
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (wait_read | wait_table) |-> !take);

  // the first beat of block 2 moves only under the flow-control rule
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    take_pixel && beat_count == STALL_BEAT |-> rates_ready[sb_parity] && outstanding <= 2'd1);

endmodule
