// ============================================================================
// context_unit_tb.sv
// Unit testbench for lists, contexts and rates
// ============================================================================

module context_unit_tb;

  import ardrossan_pkg::*;

  // ==========================================================================
  // Reference model types
  // ==========================================================================

  typedef struct packed {
    logic        [1:0]  size;
    logic        [1:0]  mode;
    logic        [1:0]  ref_code;
    logic signed [14:0] col;
    logic signed [14:0] row;
  } entry_t;

  typedef struct {
    header_t         header;
    edge_entry_t [7:0] bottom;
    edge_entry_t [7:0] right;
  } sb_case_t;

  // ==========================================================================
  // Clock, reset and unit
  // ==========================================================================

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #500ps clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic                   hdr_valid = 1'b0;
  header_t                hdr = '0;
  logic                   hdr_parity = 1'b0;
  cfg_t        [1:0]      cfg_active = '0;
  logic                   tbl_valid = 1'b0;
  logic                   tbl_write = 1'b0;
  logic        [7:0]      tbl_addr = '0;
  logic        [11:0]     tbl_wdata = '0;
  logic                   tbl_ready;
  logic                   tbl_rdata_valid;
  logic        [11:0]     tbl_rdata;
  logic                   wb_valid = 1'b0;
  logic                   wb_parity = 1'b0;
  edge_entry_t [7:0]      wb_bottom = '0;
  edge_entry_t [7:0]      wb_right = '0;
  sb_list_t    [1:0]      sb_list;
  logic        [1:0]      list_ready;
  logic        [1:0][11:0][21:0] lr;
  logic        [1:0]      rates_ready;
  logic                   list_beat_valid;
  logic        [63:0]     list_beat_data;
  logic                   list_credit = 1'b0;
  bist_op_t               bist_op = '0;
  logic        [4:0]      bist_fail;

  context_unit u_context (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .mbist_en        (1'b0),
    .hdr_valid       (hdr_valid),
    .hdr             (hdr),
    .hdr_parity      (hdr_parity),
    .cfg_active      (cfg_active),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ready       (tbl_ready),
    .tbl_rdata_valid (tbl_rdata_valid),
    .tbl_rdata       (tbl_rdata),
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
    .list_credit     (list_credit),
    .bist_op         (bist_op),
    .bist_fail       (bist_fail)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  cfg_t         [1:0]        stream_cfg;
  logic         [11:0]       cost_table [256];
  entry_t                    above_store [2][1024];
  entry_t                    left_store [2][8];
  entry_t                    corner_store [2];
  sb_list_t     [1:0]        model_list;
  header_t      [1:0]        model_header;
  int                        errors = 0;

  function automatic logic signed [14:0] clamp(input int value, input int low, input int high);
    int result;
    result = value < low ? low : (value > high ? high : value);
    result = result < -16383 ? -16383 : (result > 16383 ? 16383 : result);
    return 15'(result);
  endfunction

  function automatic int mv_bin(input int value);
    int bits;
    if (value < 32)
      return value;
    bits = $clog2(value + 1) - 1;
    return 32 + bits - 5;
  endfunction

  function automatic entry_t make_entry(input edge_entry_t entry, input header_t header, input sb_list_t list);
    entry_t result;
    mv_t    mv;
    result.size     = entry.size;
    result.mode     = candidate_mode(entry.candidate);
    result.ref_code = candidate_ref(entry.candidate);
    case (result.mode)
      MODE_NEW:     mv = header.newmv[result.ref_code];
      MODE_NEAREST: mv = list.nearest[result.ref_code];
      MODE_NEAR:    mv = list.near[result.ref_code];
      default:      mv = '0;
    endcase
    result.row = mv.row;
    result.col = mv.col;
    return result;
  endfunction

  function automatic sb_list_t model_build(input header_t header, input cfg_t cfg);
    sb_list_t list;
    entry_t   position [8];
    logic     avail [8];
    logic     above_ok;
    logic     left_ok;
    int       cols8;
    int       rows8;
    int       stream;
    int       base;
    int       x0;
    int       y0;
    int       above_index [4] = '{3, 4, 0, 6};
    int       left_index [3] = '{3, 4, 0};
    int       count_new;
    int       count_zero;
    int       count_last;

    stream   = header.stream;
    cols8    = cfg.width / 8;
    rows8    = cfg.height / 8;
    base     = stream * 480 + header.sb_col * 8;
    above_ok = header.sb_row != 0 && !header.frame_start;
    left_ok  = !(header.row_start || header.tile_start || header.frame_start);
    x0       = 64 * header.sb_col;
    y0       = 64 * header.sb_row;

    position[0] = above_store[stream][base + 3];
    position[1] = left_store[stream][3];
    position[2] = above_store[stream][base + 4];
    position[3] = left_store[stream][4];
    position[4] = corner_store[stream];
    position[5] = above_store[stream][base + 0];
    position[6] = left_store[stream][0];
    position[7] = above_store[stream][base + 6];
    avail[0] = above_ok && header.sb_col * 8 + 3 < cols8;
    avail[1] = left_ok && header.sb_row * 8 + 3 < rows8;
    avail[2] = above_ok && header.sb_col * 8 + 4 < cols8;
    avail[3] = left_ok && header.sb_row * 8 + 4 < rows8;
    avail[4] = above_ok && left_ok;
    avail[5] = above_ok && header.sb_col * 8 + 0 < cols8;
    avail[6] = left_ok && header.sb_row * 8 + 0 < rows8;
    avail[7] = above_ok && header.sb_col * 8 + 6 < cols8;

    for (int r = 0; r < 3; r++) begin
      int   found;
      mv_t  nearest;
      mv_t  near;
      found   = 0;
      nearest = '0;
      near    = '0;
      for (int i = 0; i < 8; i++) begin
        if (avail[i] && position[i].ref_code == 2'(r)) begin
          if (found == 0) begin
            nearest.row = position[i].row;
            nearest.col = position[i].col;
            found = 1;
          end else if (found == 1 && (position[i].row != nearest.row || position[i].col != nearest.col)) begin
            near.row = position[i].row;
            near.col = position[i].col;
            found = 2;
          end
        end
      end
      list.nearest[r].row = clamp(nearest.row, -8 * (y0 + 80), 8 * (cfg.height - y0 + 16));
      list.nearest[r].col = clamp(nearest.col, -8 * (x0 + 80), 8 * (cfg.width - x0 + 16));
      list.near[r].row    = clamp(near.row, -8 * (y0 + 80), 8 * (cfg.height - y0 + 16));
      list.near[r].col    = clamp(near.col, -8 * (x0 + 80), 8 * (cfg.width - x0 + 16));
    end

    count_new  = 0;
    count_zero = 0;
    count_last = 0;
    for (int i = 0; i < 2; i++) begin
      if (avail[i]) begin
        count_new  += position[i].mode == MODE_NEW;
        count_zero += position[i].mode == MODE_ZERO;
        count_last += position[i].ref_code == REF_LAST;
      end
    end
    list.mode_ctx = 3'(3 * count_new + count_zero);
    list.ref_ctx  = 2'(count_last);

    for (int j = 0; j < 8; j++) begin
      list.above_size[j] = (above_ok && header.sb_col * 8 + j < cols8) ? above_store[stream][base + j].size : 2'd0;
      list.left_size[j]  = (left_ok && header.sb_row * 8 + j < rows8) ? left_store[stream][j].size : 2'd0;
    end
    return list;
  endfunction

  task automatic model_write_back(input header_t header, input sb_list_t list,
                                  input edge_entry_t [7:0] bottom, input edge_entry_t [7:0] right);
    int stream;
    int base;
    stream = header.stream;
    base   = stream * 480 + header.sb_col * 8;
    corner_store[stream] = above_store[stream][base + 7];
    for (int i = 0; i < 8; i++) begin
      above_store[stream][base + i] = make_entry(bottom[i], header, list);
      left_store[stream][i]         = make_entry(right[i], header, list);
    end
  endtask

  function automatic logic [21:0] model_lr(input int candidate, input header_t header,
                                           input sb_list_t list, input cfg_t cfg);
    int mode;
    int ref_code;
    int rate;
    int row_difference;
    int col_difference;
    mode     = candidate_mode(4'(candidate));
    ref_code = candidate_ref(4'(candidate));
    rate     = cfg.mode_cost[list.mode_ctx][mode] + cfg.ref_cost[list.ref_ctx][ref_code];
    if (mode == MODE_NEW) begin
      row_difference = int'(header.newmv[ref_code].row) - int'(list.nearest[ref_code].row);
      col_difference = int'(header.newmv[ref_code].col) - int'(list.nearest[ref_code].col);
      if (row_difference < 0)
        row_difference = -row_difference;
      if (col_difference < 0)
        col_difference = -col_difference;
      rate += cost_table[{header.stream, 1'b0, 6'(mv_bin(row_difference))}];
      rate += cost_table[{header.stream, 1'b1, 6'(mv_bin(col_difference))}];
    end
    return 22'((longint'(cfg.lambda) * rate) >> 4);
  endfunction

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic header_t make_header(input int stream, input int row, input int col,
                                          input int starts, input mv_t [2:0] newmv);
    header_t header;
    header             = '0;
    header.stream      = 1'(stream);
    header.sb_row      = 7'(row);
    header.sb_col      = 7'(col);
    header.frame_start = starts[2];
    header.row_start   = starts[1];
    header.tile_start  = starts[0];
    header.newmv       = newmv;
    return header;
  endfunction

  function automatic mv_t mv(input int row, input int col);
    mv_t result;
    result.row = 15'(row);
    result.col = 15'(col);
    return result;
  endfunction

  function automatic edge_entry_t edge_entry(input int candidate, input int size);
    edge_entry_t result;
    result.candidate = 4'(candidate);
    result.size      = 2'(size);
    return result;
  endfunction

  task automatic table_request(input logic write, input int addr, input int data);
    @(negedge clk);
    tbl_valid = 1'b1;
    tbl_write = write;
    tbl_addr  = 8'(addr);
    tbl_wdata = 12'(data);
    @(negedge clk);
    tbl_valid = 1'b0;
  endtask

  task automatic check_reply(input string what, input int expected);
    int waited;
    waited = 0;
    while (table_replies.size() == 0 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (table_replies.size() == 0) begin
      $display("MISMATCH %s: no reply", what);
      errors++;
    end else begin
      check(what, 64'(table_replies.pop_front()), 64'(expected));
    end
  endtask

  task automatic check(input string what, input logic [63:0] actual, input logic [63:0] expected);
    if (actual !== expected) begin
      $display("MISMATCH %s: got %h, expected %h", what, actual, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic [63:0] beats [$];
  int          first_beat_cycle;
  int          last_beat_cycle;
  int          table_replies [$];
  int          port_collisions = 0;
  int          merged_builds = 0;

  always @(posedge clk) begin
    if (!reset && list_beat_valid) begin
      if (beats.size() % 4 == 0)
        first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      beats.push_back(list_beat_data);
    end
    if (!reset && tbl_rdata_valid)
      table_replies.push_back(int'(tbl_rdata));
    if (!reset && u_context.u_rate.request_valid && u_context.u_rate.read_pending)
      port_collisions++;
    if (!reset && u_context.u_mvlist.build_start && u_context.u_mvlist.above_merge)
      merged_builds++;
  end

  // the candidate egress frees its list buffer a few cycles after the packet
  initial begin
    forever begin
      @(posedge clk);
      if (!reset && list_beat_valid && beats.size() % 4 == 3) begin
        repeat (5) @(negedge clk);
        list_credit = 1'b1;
        @(negedge clk);
        list_credit = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  sb_case_t    sb [7];
  int          header_cycle;
  int          wb_cycle;
  int          list_ready_cycle;
  int          rates_ready_cycle;
  int          worst_header_to_list = 0;
  int          worst_wb_to_beat = 0;
  int          worst_list_to_rates = 0;

  task automatic set_config();
    for (int s = 0; s < 2; s++) begin
      stream_cfg[s]        = '0;
      stream_cfg[s].width  = (s == 0) ? 13'd120 : 13'd64;
      stream_cfg[s].height = 13'd128;
      stream_cfg[s].lambda = (s == 0) ? 12'h123 : 12'hfff;
      for (int c = 0; c < 7; c++)
        for (int m = 0; m < 4; m++)
          stream_cfg[s].mode_cost[c][m] = 8'(10 * c + m + 1 + 100 * s);
      for (int c = 0; c < 3; c++)
        for (int r = 0; r < 3; r++)
          stream_cfg[s].ref_cost[c][r] = 8'(20 + 3 * c + r + 50 * s);
    end
  endtask

  // Stream 1 has one SB column, so SB 4 reads its above row before SB 3
  // has written it back and must take SB 3's bottom row instead.
  task automatic make_cases();
    // stream 0 frame 120x128, stream 1 frame 64x128
    sb[0].header = make_header(0, 0, 0, 3'b111, {mv(50, -60), mv(-30, 40), mv(10, 20)});
    sb[1].header = make_header(1, 0, 0, 3'b111, {mv(5, 5), mv(-400, 300), mv(16000, -16000)});
    sb[2].header = make_header(0, 0, 1, 3'b000, {mv(7, 7), mv(1000, -2000), mv(100, 200)});
    sb[3].header = make_header(1, 1, 0, 3'b010, {mv(1, 2), mv(3, 4), mv(5, 6)});
    sb[4].header = make_header(1, 2, 0, 3'b010, {mv(-1, -2), mv(-3, -4), mv(-5, -6)});
    sb[5].header = make_header(0, 1, 0, 3'b010, {mv(3000, 3000), mv(-8, 16), mv(100, 200)});
    sb[6].header = make_header(0, 1, 1, 3'b000, {mv(0, 1), mv(650, -1000), mv(99, 99)});

    for (int k = 0; k < 7; k++) begin
      for (int i = 0; i < 8; i++) begin
        sb[k].bottom[i] = edge_entry((k + i) % 12, (k + 2 * i) % 4);
        sb[k].right[i]  = edge_entry((k + 5 * i) % 12, (k + i) % 4);
      end
    end

    // neighbours of SB 6, worked by hand below
    sb[0].bottom[7] = edge_entry(3, 1);
    sb[2].bottom    = {edge_entry(0, 0), edge_entry(0, 3), edge_entry(0, 0), edge_entry(1, 2),
                       edge_entry(3, 1), edge_entry(0, 0), edge_entry(0, 0), edge_entry(1, 3)};
    sb[5].right     = {edge_entry(0, 0), edge_entry(0, 0), edge_entry(0, 0), edge_entry(3, 2),
                       edge_entry(1, 3), edge_entry(0, 0), edge_entry(0, 0), edge_entry(5, 2)};
  endtask

  task automatic run_sb(input int k);
    int       parity;
    sb_list_t expected;
    parity = k % 2;

    // header; the parity's active set follows two cycles later, as from
    // the configuration registers
    @(negedge clk);
    hdr_valid          = 1'b1;
    hdr                = sb[k].header;
    hdr_parity         = 1'(parity);
    header_cycle       = cycle;
    @(negedge clk);
    hdr_valid = 1'b0;
    model_header[parity] = sb[k].header;
    @(negedge clk);
    cfg_active[parity] = stream_cfg[sb[k].header.stream];

    // write-back of the previous SB after the header
    if (k > 0) begin
      repeat (3) @(negedge clk);
      wb_valid  = 1'b1;
      wb_parity = 1'((k - 1) % 2);
      wb_bottom = sb[k - 1].bottom;
      wb_right  = sb[k - 1].right;
      wb_cycle  = cycle;
      @(negedge clk);
      wb_valid = 1'b0;
      model_write_back(sb[k - 1].header, model_list[(k - 1) % 2], sb[k - 1].bottom, sb[k - 1].right);
    end

    expected           = model_build(sb[k].header, stream_cfg[sb[k].header.stream]);
    model_list[parity] = expected;

    // list
    wait (list_ready[parity]);
    list_ready_cycle = cycle;
    wait (beats.size() == 4 * (k + 1));
    @(negedge clk);
    check($sformatf("SB %0d list", k), 64'(sb_list[parity]), 64'(expected));
    if (sb_list[parity] !== expected) begin
      $display("  got      %p", sb_list[parity]);
      $display("  expected %p", expected);
    end
    check($sformatf("SB %0d beat 0", k), beats[4 * k],
          {CAND_LIST_HEAD, sb[k].header.stream, sb[k].header.sb_row, sb[k].header.sb_col,
           expected.mode_ctx, expected.ref_ctx, 40'd0});
    for (int r = 0; r < 3; r++)
      check($sformatf("SB %0d beat %0d", k, r + 1), beats[4 * k + 1 + r],
            {CAND_LIST_MV + 4'(r), expected.nearest[r].row, expected.nearest[r].col,
             expected.near[r].row, expected.near[r].col});

    // rates
    wait (rates_ready[parity]);
    rates_ready_cycle = cycle;
    for (int c = 0; c < 12; c++)
      check($sformatf("SB %0d LR(%0d)", k, c), 64'(lr[parity][c]),
            64'(model_lr(c, sb[k].header, expected, stream_cfg[sb[k].header.stream])));

    $display("SB %0d: header to list_ready %0d, write-back to first beat %0d, list_ready to rates_ready %0d",
             k, list_ready_cycle - header_cycle, k > 0 ? first_beat_cycle - wb_cycle : 0,
             rates_ready_cycle - list_ready_cycle);
    if (list_ready_cycle - header_cycle > worst_header_to_list)
      worst_header_to_list = list_ready_cycle - header_cycle;
    if (k > 0 && first_beat_cycle - wb_cycle > worst_wb_to_beat)
      worst_wb_to_beat = first_beat_cycle - wb_cycle;
    if (rates_ready_cycle - list_ready_cycle > worst_list_to_rates)
      worst_list_to_rates = rates_ready_cycle - list_ready_cycle;
  endtask

  initial begin
    set_config();
    make_cases();
    repeat (4) @(negedge clk);
    reset = 1'b0;
    wait (tbl_ready);

    // MV cost table for both streams
    for (int a = 0; a < 256; a++) begin
      cost_table[a] = 12'((a * 37 + 5) & 12'hfff);
      table_request(1'b1, a, int'(cost_table[a]));
    end
    table_request(1'b0, 98, 0);
    check_reply("table read 98", 3631);

    for (int k = 0; k < 7; k++) begin
      // a table read lands in the middle of the rate reads of SB 3
      if (k == 3) begin
        fork
          begin
            wait (!list_ready[1]);
            wait (list_ready[1]);
            repeat (5) @(negedge clk);
            table_request(1'b0, 10, 0);
          end
        join_none
      end
      run_sb(k);
      if (k == 3)
        check_reply("table read 10 during rates", 375);
    end

    // SB 6 by hand: LAST (100, 200) then (0, 0); GOLDEN (1000, -2000)
    // clamped to (640, -1152) then (-8, 16); ALTREF (3000, 3000) clamped to
    // (640, 576); P0 and P1 are NEW GOLDEN and NEW LAST.
    check("SB 6 nearest LAST",   64'(sb_list[0].nearest[0]), 64'(mv(100, 200)));
    check("SB 6 near LAST",      64'(sb_list[0].near[0]),    64'(mv(0, 0)));
    check("SB 6 nearest GOLDEN", 64'(sb_list[0].nearest[1]), 64'(mv(640, -1152)));
    check("SB 6 near GOLDEN",    64'(sb_list[0].near[1]),    64'(mv(-8, 16)));
    check("SB 6 nearest ALTREF", 64'(sb_list[0].nearest[2]), 64'(mv(640, 576)));
    check("SB 6 near ALTREF",    64'(sb_list[0].near[2]),    64'(mv(0, 0)));
    check("SB 6 mode_ctx",       64'(sb_list[0].mode_ctx),   64'd6);
    check("SB 6 ref_ctx",        64'(sb_list[0].ref_ctx),    64'd1);
    check("SB 6 above sizes",    64'(sb_list[0].above_size), 64'({2'd0, 2'd3, 2'd0, 2'd2, 2'd1, 2'd0, 2'd0, 2'd3}));
    check("SB 6 left sizes",     64'(sb_list[0].left_size),  64'({2'd0, 2'd0, 2'd0, 2'd2, 2'd3, 2'd0, 2'd0, 2'd2}));

    // LR(3) of SB 6: dr = 650 - 640 = 10 (bin 10), dc = -1000 + 1152 = 152
    // (bin 34); R = MODE_COST[6][NEW] 62 + REF_COST[1][GOLDEN] 24 + table
    // words 10 (375) and 98 (3631) = 4092; LR = 291 * 4092 >> 4 = 74423.
    check("SB 6 LR(3)", 64'(lr[0][3]), 64'd74423);

    // coverage of the two hazards
    check("table requests met by rate reads", 64'(port_collisions > 0), 64'd1);
    check("lists with the above row from the previous write-back", 64'(merged_builds), 64'd1);

    $display("FIGURE header_to_list_ready_cycles %0d", worst_header_to_list);
    $display("FIGURE wb_to_first_list_beat_cycles %0d", worst_wb_to_beat);
    $display("FIGURE list_ready_to_rates_ready_cycles %0d", worst_list_to_rates);
    if (errors == 0)
      $display("PASS context_unit_tb");
    else
      $display("FAIL context_unit_tb: %0d mismatches", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL context_unit_tb: timeout");
    $finish;
  end

endmodule
