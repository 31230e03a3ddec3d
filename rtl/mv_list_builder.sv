// ============================================================================
// mv_list_builder.sv
// Reference MV lists, contexts and neighbour stores
// ============================================================================

module mv_list_builder
  import ardrossan_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  mbist_en,

  input  logic                  hdr_valid,
  input  header_t               hdr,
  input  logic                  hdr_parity,
  input  cfg_t        [1:0]     cfg_active,

  input  logic                  wb_valid,
  input  logic                  wb_parity,
  input  edge_entry_t [7:0]     wb_bottom,
  input  edge_entry_t [7:0]     wb_right,

  output sb_list_t    [1:0]     sb_list,
  output logic        [1:0]     list_ready,
  output header_t     [1:0]     parity_header,

  output logic                  list_beat_valid,
  output logic        [63:0]    list_beat_data,
  input  logic                  list_credit,

  input  bist_op_t              bist_op,
  output logic        [3:0]     bist_fail
);

  // neighbour entry as stored, bits [35:0] of a store word
  typedef struct packed {
    logic        [1:0]  size;
    logic        [1:0]  mode;
    logic        [1:0]  ref_code;
    logic signed [14:0] col;
    logic signed [14:0] row;
  } neighbour_t;

  localparam logic [6:0]         STREAM1_BASE = 7'd60;
  localparam logic signed [18:0] MV_LIMIT = 19'sd16383;

  function automatic neighbour_t make_entry(input edge_entry_t entry,
                                            input mv_t [3:0]   newmv,
                                            input mv_t [3:0]   nearest,
                                            input mv_t [3:0]   near);
    neighbour_t result;
    logic [1:0] mode;
    logic [1:0] ref_code;
    mv_t        mv;
    mode     = candidate_mode(entry.candidate);
    ref_code = candidate_ref(entry.candidate);
    case (mode)
      MODE_NEW:     mv = newmv[ref_code];
      MODE_NEAREST: mv = nearest[ref_code];
      MODE_NEAR:    mv = near[ref_code];
      default:      mv = '0;
    endcase
    result.size      = entry.size;
    result.mode      = mode;
    result.ref_code  = ref_code;
    result.col       = mv.col;
    result.row       = mv.row;
    return result;
  endfunction

  function automatic logic signed [14:0] clamp(input logic signed [14:0] value,
                                               input logic signed [14:0] low,
                                               input logic signed [14:0] high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // ==========================================================================
  // Headers
  // ==========================================================================

  header_t [1:0] header_store;
  logic          pending_valid;
  logic          pending_parity;
  logic          build_start;

  always_ff @(posedge clk) begin
    if (hdr_valid)
      header_store[hdr_parity] <= hdr;
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else if (hdr_valid)
      pending_valid <= 1'b1;
    else if (build_start)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (hdr_valid)
      pending_parity <= hdr_parity;
  end

  assign parity_header = header_store;

  // write-back input register
  logic              wb_stage_parity;
  edge_entry_t [7:0] wb_stage_bottom;
  edge_entry_t [7:0] wb_stage_right;
  logic              resolve_active;
  logic [1:0]        resolve_pass;

  always_ff @(posedge clk) begin
    if (wb_valid) begin
      wb_stage_parity <= wb_parity;
      wb_stage_bottom <= wb_bottom;
      wb_stage_right  <= wb_right;
    end
  end

  // ==========================================================================
  // Above-row store port
  // ==========================================================================

  // One request register set drives all four banks. Header reads go first
  // because a write-back waiting two cycles costs nothing: the list build
  // takes the bottom row from its own registers.
  logic            ram_ce;
  logic            ram_we;
  logic [7:0]      ram_addr;
  logic [3:0][63:0] ram_wdata;
  logic            ram_half;
  logic [3:0][63:0] ram_rdata;

  logic            read_second;
  logic [1:0]      write_step;
  logic [6:0]      write_base;
  neighbour_t [7:0] bottom_word;
  logic [7:0]      header_word;

  assign header_word = {hdr.sb_col + (hdr.stream ? STREAM1_BASE : 7'd0), 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce      <= 1'b0;
      read_second <= 1'b0;
      write_step  <= 2'b00;
    end else begin
      ram_ce <= 1'b0;
      if (hdr_valid) begin
        ram_ce      <= 1'b1;
        read_second <= 1'b1;
      end else if (read_second) begin
        ram_ce      <= 1'b1;
        read_second <= 1'b0;
      end else if (write_step != 2'b00) begin
        ram_ce     <= 1'b1;
        write_step <= {write_step[0], 1'b0};
      end
      if (resolve_active && resolve_pass == 2'd3)
        write_step <= 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      ram_we   <= 1'b0;
      ram_addr <= header_word;
      ram_half <= 1'b0;
    end else if (read_second) begin
      ram_we      <= 1'b0;
      ram_addr[0] <= 1'b1;
      ram_half    <= 1'b1;
    end else if (write_step != 2'b00) begin
      ram_we   <= 1'b1;
      ram_addr <= {write_base, write_step[1]};
      for (int b = 0; b < 4; b++)
        ram_wdata[b] <= {28'd0, bottom_word[{write_step[1], 2'(b)}]};
    end
  end

  sram_256x64 u_above0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (ram_ce),
    .func_we    (ram_we),
    .func_addr  (ram_addr),
    .func_wdata (ram_wdata[0]),
    .rdata      (ram_rdata[0]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[0])
  );

  sram_256x64 u_above1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (ram_ce),
    .func_we    (ram_we),
    .func_addr  (ram_addr),
    .func_wdata (ram_wdata[1]),
    .rdata      (ram_rdata[1]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[1])
  );

  sram_256x64 u_above2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (ram_ce),
    .func_we    (ram_we),
    .func_addr  (ram_addr),
    .func_wdata (ram_wdata[2]),
    .rdata      (ram_rdata[2]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[2])
  );

  sram_256x64 u_above3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (ram_ce),
    .func_we    (ram_we),
    .func_addr  (ram_addr),
    .func_wdata (ram_wdata[3]),
    .rdata      (ram_rdata[3]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[3])
  );

  // read data returns two cycles after the request
  logic [1:0]       return_valid;
  logic [1:0]       return_half;
  neighbour_t [7:0] above_raw;
  logic             above_done;

  always_ff @(posedge clk) begin
    if (reset)
      return_valid <= 2'b00;
    else
      return_valid <= {return_valid[0], ram_ce & ~ram_we};
  end

  always_ff @(posedge clk)
    return_half <= {return_half[0], ram_half};

  always_ff @(posedge clk) begin
    if (return_valid[1]) begin
      for (int b = 0; b < 4; b++)
        above_raw[{return_half[1], 2'(b)}] <= ram_rdata[b][35:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      above_done <= 1'b0;
    else if (hdr_valid)
      above_done <= 1'b0;
    else if (return_valid[1] && return_half[1])
      above_done <= 1'b1;
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  logic            wb_stream;
  logic      [6:0] wb_col;
  mv_t       [3:0] wb_newmv;
  mv_t       [3:0] wb_nearest;
  mv_t       [3:0] wb_near;

  assign wb_stream  = header_store[wb_stage_parity].stream;
  assign wb_col     = header_store[wb_stage_parity].sb_col;

  // entry 3 pads the reference index, read only by a candidate past 11
  assign wb_newmv   = {30'd0, header_store[wb_stage_parity].newmv};
  assign wb_nearest = {30'd0, sb_list[wb_stage_parity].nearest};
  assign wb_near    = {30'd0, sb_list[wb_stage_parity].near};

  // Four resolvers turn candidate indices into MVs over four passes. The
  // first two passes cover every entry that the next list reads (left rows
  // 0, 3, 4 and, for a one-column frame, bottom columns 0, 3, 4, 6), so the
  // next build waits two cycles only. Sizes of all entries go in pass 0.
  localparam logic [3:0][3:0][3:0] PASS_SLOT = {
    {4'h7, 4'h5, 4'h2, 4'h1},   // pass 3: bottom 1, 2, 5, 7
    {4'hf, 4'he, 4'hd, 4'ha},   // pass 2: right 2, 5, 6, 7
    {4'h9, 4'h6, 4'h0, 4'h4},   // pass 1: bottom 4, 0, 6, right 1
    {4'h3, 4'h8, 4'hc, 4'hb}    // pass 0: right 3, 4, 0, bottom 3
  };

  // slot code: bit 3 = right column, bits 2:0 = entry index
  edge_entry_t [3:0] resolve_edge;
  neighbour_t  [3:0] resolve_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      resolve_active <= 1'b0;
      resolve_pass   <= 2'd0;
    end else if (wb_valid) begin
      resolve_active <= 1'b1;
      resolve_pass   <= 2'd0;
    end else if (resolve_active) begin
      resolve_active <= (resolve_pass != 2'd3);
      resolve_pass   <= resolve_pass + 2'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] slot;
      slot             = PASS_SLOT[resolve_pass][k];
      resolve_edge[k]  = slot[3] ? wb_stage_right[slot[2:0]] : wb_stage_bottom[slot[2:0]];
      resolve_entry[k] = make_entry(resolve_edge[k], wb_newmv, wb_nearest, wb_near);
    end
  end

  // left column, above-left and bottom row registers
  neighbour_t [1:0][7:0] left_column;
  neighbour_t [1:0]      above_left;
  neighbour_t [1:0]      above_left_pending;
  logic                  last_wb_valid;
  logic                  last_wb_stream;
  logic [6:0]            last_wb_col;
  logic                  previous_written;

  always_ff @(posedge clk) begin
    if (resolve_active) begin
      for (int k = 0; k < 4; k++) begin
        logic [3:0] slot;
        slot = PASS_SLOT[resolve_pass][k];
        if (slot[3])
          left_column[wb_stream][slot[2:0]] <= resolve_entry[k];
        else
          bottom_word[slot[2:0]] <= resolve_entry[k];
      end
      if (resolve_pass == 2'd0) begin
        for (int i = 0; i < 8; i++) begin
          left_column[wb_stream][i].size <= wb_stage_right[i].size;
          bottom_word[i].size            <= wb_stage_bottom[i].size;
        end
      end
    end
  end

  // The old above word at column sb_col*8 + 7 is the SB's own above entry 7,
  // read at its header and kept per parity, so no extra read sits in the loop.
  always_ff @(posedge clk) begin
    if (resolve_active && resolve_pass == 2'd0) begin
      above_left[wb_stream] <= above_left_pending[wb_stage_parity];
      last_wb_stream        <= wb_stream;
      last_wb_col           <= wb_col;
      write_base            <= wb_col + (wb_stream ? STREAM1_BASE : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_wb_valid    <= 1'b0;
      previous_written <= 1'b1;
    end else begin
      if (build_start)
        previous_written <= 1'b0;
      if (resolve_active && resolve_pass == 2'd1) begin
        last_wb_valid    <= 1'b1;
        previous_written <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // List build
  // ==========================================================================

  logic credit;

  assign build_start = pending_valid && above_done && previous_written && credit;

  always_ff @(posedge clk) begin
    if (reset)
      credit <= 1'b1;
    else if (build_start)
      credit <= 1'b0;
    else if (list_credit)
      credit <= 1'b1;
  end

  // -------------------------------------------------------------- select stage
  logic       build_stream;
  logic [6:0] build_col;
  logic [6:0] build_row;
  logic       above_ok;
  logic       left_ok;
  logic       above_merge;
  logic [9:0] cols8;
  logic [9:0] rows8;

  assign build_stream = header_store[pending_parity].stream;
  assign build_col    = header_store[pending_parity].sb_col;
  assign build_row    = header_store[pending_parity].sb_row;
  assign above_ok     = (build_row != 7'd0) && !header_store[pending_parity].frame_start;
  assign left_ok      = !(header_store[pending_parity].row_start
                       || header_store[pending_parity].tile_start
                       || header_store[pending_parity].frame_start);
  assign cols8        = cfg_active[pending_parity].width[12:3];
  assign rows8        = cfg_active[pending_parity].height[12:3];

  // A one-column frame reads the above row before the previous SB has
  // written it, so the previous bottom row is taken from its registers.
  assign above_merge = last_wb_valid
                    && (last_wb_stream == build_stream)
                    && (last_wb_col == build_col);

  neighbour_t [7:0] above_pick;
  neighbour_t [7:0] left_pick;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      above_pick[j] = above_merge ? bottom_word[j] : above_raw[j];
      left_pick[j]  = left_column[build_stream][j];
    end
  end

  logic             select_valid;
  logic             build_parity;
  neighbour_t [7:0] position;
  logic       [7:0] position_avail;
  logic [7:0][1:0]  above_size;
  logic [7:0][1:0]  left_size;
  logic [16:0]      row_high_base;
  logic [16:0]      col_high_base;
  logic [7:0]       above_avail;
  logic [7:0]       left_avail;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      above_avail[j] = above_ok && ({build_col, 3'(j)} < cols8);
      left_avail[j]  = left_ok && ({build_row, 3'(j)} < rows8);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      select_valid <= 1'b0;
    else
      select_valid <= build_start;
  end

  // scan positions P0 to P7
  always_ff @(posedge clk) begin
    if (build_start) begin
      build_parity   <= pending_parity;
      position[0]    <= above_pick[3];
      position[1]    <= left_pick[3];
      position[2]    <= above_pick[4];
      position[3]    <= left_pick[4];
      position[4]    <= above_left[build_stream];
      position[5]    <= above_pick[0];
      position[6]    <= left_pick[0];
      position[7]    <= above_pick[6];
      position_avail <= {above_avail[6], left_avail[0], above_avail[0], above_ok && left_ok,
                         left_avail[4], above_avail[4], left_avail[3], above_avail[3]};
      for (int j = 0; j < 8; j++) begin
        above_size[j] <= above_avail[j] ? above_pick[j].size : 2'd0;
        left_size[j]  <= left_avail[j] ? left_pick[j].size : 2'd0;
      end
      above_left_pending[pending_parity] <= above_pick[7];
      row_high_base <= {1'b0, cfg_active[pending_parity].height, 3'd0} + 17'd128;
      col_high_base <= {1'b0, cfg_active[pending_parity].width, 3'd0} + 17'd128;
    end
  end

  // -------------------------------------------------------------- scan stage
  logic [2:0][7:0] match;
  logic [7:0][7:0] same_mv;
  logic [2:0][7:0] first_hit;
  logic [2:0][7:0] later_hit;
  logic [2:0][7:0] second_hit;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++)
        same_mv[i][j] = {position[i].row, position[i].col} == {position[j].row, position[j].col};
    end
    for (int r = 0; r < 3; r++) begin
      for (int i = 0; i < 8; i++)
        match[r][i] = position_avail[i] && (position[i].ref_code == 2'(r));
      first_hit[r]  = match[r] & ~(match[r] - 8'd1);
      for (int j = 0; j < 8; j++) begin
        later_hit[r][j] = 1'b0;
        for (int i = 0; i < j; i++)
          later_hit[r][j] = later_hit[r][j] | (first_hit[r][i] & ~same_mv[i][j]);
        later_hit[r][j] = later_hit[r][j] & match[r][j];
      end
      second_hit[r] = later_hit[r] & ~(later_hit[r] - 8'd1);
    end
  end

  // contexts from P0 and P1
  logic [1:0] new_count;
  logic [1:0] zero_count;
  logic [1:0] last_count;
  logic [2:0] mode_ctx;

  always_comb begin
    new_count  = 2'd0;
    zero_count = 2'd0;
    last_count = 2'd0;
    for (int i = 0; i < 2; i++) begin
      new_count  = new_count + 2'(position_avail[i] && position[i].mode == MODE_NEW);
      zero_count = zero_count + 2'(position_avail[i] && position[i].mode == MODE_ZERO);
      last_count = last_count + 2'(position_avail[i] && position[i].ref_code == REF_LAST);
    end
    mode_ctx = {1'b0, new_count} + {new_count, 1'b0} + {1'b0, zero_count};
  end

  logic                   scan_valid;
  logic [2:0][7:0]        nearest_select;
  logic [2:0][7:0]        near_select;
  logic [2:0]             scan_mode_ctx;
  logic [1:0]             scan_ref_ctx;
  logic signed [18:0]     row_low;
  logic signed [18:0]     row_high;
  logic signed [18:0]     col_low;
  logic signed [18:0]     col_high;

  always_ff @(posedge clk) begin
    if (reset)
      scan_valid <= 1'b0;
    else
      scan_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      nearest_select <= first_hit;
      near_select    <= second_hit;
      scan_mode_ctx <= mode_ctx;
      scan_ref_ctx  <= last_count;
      row_low  <= -$signed({3'd0, build_row, 9'd0}) - 19'sd640;
      col_low  <= -$signed({3'd0, build_col, 9'd0}) - 19'sd640;
      row_high <= $signed({2'd0, row_high_base}) - $signed({3'd0, build_row, 9'd0});
      col_high <= $signed({2'd0, col_high_base}) - $signed({3'd0, build_col, 9'd0});
    end
  end

  // -------------------------------------------------------------- pick stage
  // position and sizes hold still until the next build
  mv_t [7:0] position_mv;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      position_mv[i].row = position[i].row;
      position_mv[i].col = position[i].col;
    end
  end

  mv_t [2:0]          nearest_raw;
  mv_t [2:0]          near_raw;
  logic signed [14:0] row_low_limit;
  logic signed [14:0] row_high_limit;
  logic signed [14:0] col_low_limit;
  logic signed [14:0] col_high_limit;
  logic               pick_valid;

  always_ff @(posedge clk) begin
    if (reset)
      pick_valid <= 1'b0;
    else
      pick_valid <= scan_valid;
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      for (int r = 0; r < 3; r++) begin
        mv_t nearest_mv;
        mv_t near_mv;
        nearest_mv = '0;
        near_mv    = '0;
        for (int i = 0; i < 8; i++) begin
          nearest_mv = nearest_mv | (nearest_select[r][i] ? position_mv[i] : '0);
          near_mv    = near_mv | (near_select[r][i] ? position_mv[i] : '0);
        end
        nearest_raw[r] <= nearest_mv;
        near_raw[r]    <= near_mv;
      end
      row_low_limit  <= (row_low < -MV_LIMIT) ? -15'sd16383 : row_low[14:0];
      col_low_limit  <= (col_low < -MV_LIMIT) ? -15'sd16383 : col_low[14:0];
      row_high_limit <= (row_high > MV_LIMIT) ? 15'sd16383 : row_high[14:0];
      col_high_limit <= (col_high > MV_LIMIT) ? 15'sd16383 : col_high[14:0];
    end
  end

  // -------------------------------------------------------------- clamp stage
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      for (int r = 0; r < 3; r++) begin
        sb_list[build_parity].nearest[r].row <= clamp(nearest_raw[r].row, row_low_limit, row_high_limit);
        sb_list[build_parity].nearest[r].col <= clamp(nearest_raw[r].col, col_low_limit, col_high_limit);
        sb_list[build_parity].near[r].row    <= clamp(near_raw[r].row, row_low_limit, row_high_limit);
        sb_list[build_parity].near[r].col    <= clamp(near_raw[r].col, col_low_limit, col_high_limit);
      end
      sb_list[build_parity].above_size <= above_size;
      sb_list[build_parity].left_size  <= left_size;
      sb_list[build_parity].mode_ctx   <= scan_mode_ctx;
      sb_list[build_parity].ref_ctx    <= scan_ref_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_ready <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (hdr_valid && hdr_parity == 1'(p))
          list_ready[p] <= 1'b0;
        else if (pick_valid && build_parity == 1'(p))
          list_ready[p] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // List packet
  // ==========================================================================

  logic     [1:0] beat_count;
  logic           sending;
  logic           packet_stream;
  logic     [6:0] packet_col;
  logic     [6:0] packet_row;
  mv_t            packet_nearest;
  mv_t            packet_near;
  mv_t      [3:0] beat_nearest;
  mv_t      [3:0] beat_near;

  assign packet_stream  = header_store[build_parity].stream;
  assign packet_col     = header_store[build_parity].sb_col;
  assign packet_row     = header_store[build_parity].sb_row;

  // MV beats 1..3 by reference, beat 0 (the head) reads a zero entry
  assign beat_nearest   = {sb_list[build_parity].nearest, 30'd0};
  assign beat_near      = {sb_list[build_parity].near, 30'd0};
  assign packet_nearest = beat_nearest[beat_count];
  assign packet_near    = beat_near[beat_count];

  always_ff @(posedge clk) begin
    if (reset) begin
      list_beat_valid <= 1'b0;
      sending         <= 1'b0;
      beat_count      <= 2'd0;
    end else if (pick_valid) begin
      list_beat_valid <= 1'b1;
      sending         <= 1'b1;
      beat_count      <= 2'd1;
    end else if (sending) begin
      list_beat_valid <= 1'b1;
      sending         <= (beat_count != 2'd3);
      beat_count      <= beat_count + 2'd1;
    end else begin
      list_beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      list_beat_data <= {CAND_LIST_HEAD, packet_stream, packet_row, packet_col,
                         scan_mode_ctx, scan_ref_ctx, 40'd0};
    end else if (sending) begin
      list_beat_data <= {CAND_LIST_MV + 4'(beat_count - 2'd1),
                         packet_nearest.row,
                         packet_nearest.col,
                         packet_near.row,
                         packet_near.col};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      // one credit at most: a returned credit finds none held
      assert (!(list_credit && credit));
      // a second header waits for the first one's list
      assert (!(hdr_valid && pending_valid));
      // one write-back per built list
      assert (!(wb_valid && previous_written));
      // no write-back while the previous one is still being resolved
      assert (!(wb_valid && resolve_active));
      // no write-back while a list is being built or sent
      assert (!(wb_valid && (select_valid || scan_valid || pick_valid || sending)));
      // no header while a list is being sent
      assert (!(hdr_valid && (select_valid || scan_valid || pick_valid || sending)));
    end
  end

endmodule
