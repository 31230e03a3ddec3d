// ============================================================================
// tree_unit_tb.sv
// Tree unit bench: statistics in, decision records out
// ============================================================================

module tree_unit_tb;

  import ardrossan_pkg::*;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  logic [63:0]             dec_data;
  logic                    dec_valid;
  logic                    dec_ready = 1'b1;
  logic                    stat_valid = 1'b0;
  stat8_t                  stat = '0;
  logic                    stat_parity = 1'b0;
  logic [3:0]              stat_candidate = '0;
  logic [5:0]              stat_block = '0;
  logic                    hdr_valid = 1'b0;
  header_t                 hdr = '0;
  logic                    hdr_parity = 1'b0;
  cfg_t [1:0]              cfg_active = '0;
  logic [1:0][11:0][21:0]  lr = '0;
  sb_list_t [1:0]          sb_list = '0;
  logic                    wb_valid;
  logic                    wb_parity;
  edge_entry_t [7:0]       wb_bottom;
  edge_entry_t [7:0]       wb_right;
  logic                    sb_retired;
  logic [7:0]              bist_fail_middle;
  logic [1:0]              bist_fail_east;

  tree_unit dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .mbist_en         (1'b0),
    .dec_data         (dec_data),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .stat_valid       (stat_valid),
    .stat             (stat),
    .stat_parity      (stat_parity),
    .stat_candidate   (stat_candidate),
    .stat_block       (stat_block),
    .hdr_valid        (hdr_valid),
    .hdr              (hdr),
    .hdr_parity       (hdr_parity),
    .cfg_active       (cfg_active),
    .lr               (lr),
    .sb_list          (sb_list),
    .wb_valid         (wb_valid),
    .wb_parity        (wb_parity),
    .wb_bottom        (wb_bottom),
    .wb_right         (wb_right),
    .sb_retired       (sb_retired),
    .bist_op_middle   ('0),
    .bist_fail_middle (bist_fail_middle),
    .bist_op_east     ('0),
    .bist_fail_east   (bist_fail_east)
  );

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Case 0: all inside, candidate 5 best everywhere -> one 64x64 none.
  // Case 1: 4 rows of 8x8 inside, candidate 3 best -> 64x64 horizontal, top only.
  // Case 2: one winner per 32x32 -> 64x64 split into four 32x32 none.
  // Case 3: 3 columns of 8x8 inside, a winner per 8x8 -> every inside 8x8.
  // Case 4: as case 0 with a low 64x64 variance threshold -> forced split.
  // Case 5: as case 2 with split forbidden at 64x64 -> vertical, the cheaper
  //         of horizontal (3315) and vertical (3295).
  localparam int CASES = 6;

  int case_parity [CASES] = '{0, 1, 0, 1, 0, 1};
  int case_width  [CASES] = '{3840, 3840, 3840, 88, 3840, 3840};
  int case_height [CASES] = '{2160, 96, 2160, 2160, 2160, 2160};
  int case_sb_row [CASES] = '{0, 1, 3, 5, 2, 6};
  int case_sb_col [CASES] = '{0, 2, 4, 1, 7, 9};
  int case_ready  [CASES] = '{100, 100, 50, 40, 100, 70};    // dec_ready percentage

  int lr_of [12] = '{7, 10, 20, 30, 40, 50, 60, 70, 80, 90, 100, 110};

  function automatic mv_t make_mv(input int row, input int col);
    mv_t mv;
    mv.row = 15'(row);
    mv.col = 15'(col);
    return mv;
  endfunction

  function automatic header_t case_header(input int n);
    header_t h;
    h = '0;
    h.stream = 1'(n % 2);
    h.sb_row = 7'(case_sb_row[n]);
    h.sb_col = 7'(case_sb_col[n]);
    for (int r = 0; r < 3; r++)
      h.newmv[r] = make_mv(100 * (n + 1) + r, -200 - 10 * n - r);
    return h;
  endfunction

  function automatic sb_list_t case_list(input int n);
    sb_list_t l;
    l = '0;
    for (int r = 0; r < 3; r++) begin
      l.nearest[r] = make_mv(10 + r + n, -20 - r);
      l.near[r]    = make_mv(-30 - r, 40 + r + n);
    end
    return l;
  endfunction

  function automatic cfg_t case_cfg(input int n);
    cfg_t c;
    c = '0;
    c.width  = 13'(case_width[n]);
    c.height = 13'(case_height[n]);
    c.lambda = n == 0 ? 12'd0 : 12'd16;
    for (int s = 0; s < 3; s++) begin
      c.var_low[s]  = 16'd0;
      c.var_high[s] = 16'hFFFF;
      for (int ctx = 0; ctx < 4; ctx++)
        c.part_cost[s][ctx] = {8'd9, 8'd5, 8'd5, 8'd0};
    end
    if (n == 4)
      c.var_high[2] = 16'd10;
    if (n == 5)
      c.var_low[2] = 16'd1;
    return c;
  endfunction

  function automatic int winner(input int n, input int k);
    case (n)
      0, 4:    return 5;
      1:       return 3;
      2, 5:    return k / 16 == 0 ? 2 : k / 16 == 1 ? 7 : k / 16 == 2 ? 9 : 10;
      default: return k % 12;
    endcase
  endfunction

  function automatic stat8_t case_stat(input int n, input int c, input int k);
    stat8_t s;
    s = '0;
    if (c != winner(n, k))
      s.sad = n == 3 ? 14'd1000 : 14'd100;
    if (n == 4) begin
      // variance per 8x8 of 16 * 64 = 1024, so V = N*SSE - SUM^2 > N^2 * 10
      s.sse = 22'(64 * 16);
    end
    return s;
  endfunction

  // ==========================================================================
  // Expected records
  // ==========================================================================

  function automatic logic [63:0] record(input int n, input bit last, input int y8, input int x8,
                                         input int size, input int partition, input int candidate,
                                         input int cost);
    logic [1:0] mode;
    logic [1:0] reference;
    mv_t        mv;
    header_t    h;
    sb_list_t   l;
    h         = case_header(n);
    l         = case_list(n);
    mode      = candidate_mode(4'(candidate));
    reference = candidate_ref(4'(candidate));
    case (mode)
      MODE_ZERO:    mv = '0;
      MODE_NEW:     mv = h.newmv[reference];
      MODE_NEAREST: mv = l.nearest[reference];
      default:      mv = l.near[reference];
    endcase
    return {last, h.stream, 3'(y8), 3'(x8), 2'(size), 2'(partition), reference, mode,
            mv.row, mv.col, 18'(cost)};
  endfunction

  logic [63:0] expected [$];
  int          expected_count [CASES];

  task automatic expect_case(input int n);
    int first_index;
    first_index = expected.size();
    case (n)
      0: expected.push_back(record(0, 1, 0, 0, 0, 0, 5, lr_of[5]));
      1: expected.push_back(record(1, 1, 0, 0, 0, 1, 3, lr_of[3]));
      2: begin
        expected.push_back(record(2, 0, 0, 0, 1, 0, 2, lr_of[2]));
        expected.push_back(record(2, 0, 0, 4, 1, 0, 7, lr_of[7]));
        expected.push_back(record(2, 0, 4, 0, 1, 0, 9, lr_of[9]));
        expected.push_back(record(2, 1, 4, 4, 1, 0, 10, lr_of[10]));
      end
      3: begin
        int inside_blocks [$];
        for (int k = 0; k < 64; k++)
          if ({k[4], k[2], k[0]} < 3)
            inside_blocks.push_back(k);
        foreach (inside_blocks[i])
          expected.push_back(record(3, i == inside_blocks.size() - 1,
                                    {inside_blocks[i][5], inside_blocks[i][3], inside_blocks[i][1]},
                                    {inside_blocks[i][4], inside_blocks[i][2], inside_blocks[i][0]},
                                    3, 0, inside_blocks[i] % 12, lr_of[inside_blocks[i] % 12]));
      end
      4: begin
        for (int j = 0; j < 4; j++)
          expected.push_back(record(4, j == 3, 4 * (j / 2), 4 * (j % 2), 1, 0, 5, lr_of[5]));
      end
      default: begin
        expected.push_back(record(5, 0, 0, 0, 0, 2, 2, 1600 + lr_of[2]));
        expected.push_back(record(5, 1, 0, 4, 0, 2, 7, 1600 + lr_of[7]));
      end
    endcase
    expected_count[n] = expected.size() - first_index;
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int   errors = 0;
  int   cycle = 0;
  int   retired = 0;
  int   records = 0;
  int   last_stat_cycle [CASES];
  int   first_record_cycle [CASES];
  int   wb_cycle [CASES];
  int   record_case = 0;
  int   records_in_case = 0;
  int   wb_case = 0;
  int   ready_percent = 100;
  bit   first_seen = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk)
    dec_ready <= $urandom_range(99) < ready_percent;

  always @(posedge clk) begin
    if (!reset && sb_retired)
      retired <= retired + 1;
    if (!reset && dec_valid && records_in_case == 0 && !first_seen) begin
      first_record_cycle[record_case] = cycle;
      first_seen = 1'b1;
    end
    if (!reset && dec_valid && dec_ready) begin
      first_seen = !dec_data[63];
      if (expected.size() == 0) begin
        $display("ERROR unexpected record %h", dec_data);
        errors++;
      end else begin
        if (dec_data !== expected[0]) begin
          $display("ERROR case %0d record %0d: got %h expected %h", record_case, records_in_case,
                   dec_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      records <= records + 1;
      records_in_case++;
      if (dec_data[63]) begin
        record_case++;
        records_in_case = 0;
      end
    end
    if (!reset && wb_valid) begin
      wb_cycle[wb_case] = cycle;
      check_write_back(wb_case);
      wb_case++;
    end
  end

  task automatic check_write_back(input int n);
    for (int i = 0; i < 8; i++) begin
      edge_entry_t bottom;
      edge_entry_t right;
      case (n)
        0: begin
          bottom = '{candidate: 4'd5, size: 2'd0};
          right  = '{candidate: 4'd5, size: 2'd0};
        end
        1: begin
          bottom = '{candidate: 4'd3, size: 2'd0};
          right  = '{candidate: 4'd3, size: 2'd0};
        end
        2: begin
          bottom = '{candidate: i < 4 ? 4'd9 : 4'd10, size: 2'd1};
          right  = '{candidate: i < 4 ? 4'd7 : 4'd10, size: 2'd1};
        end
        3: begin
          bottom = '{candidate: 4'(winner(3, {1'b1, i[2], 1'b1, i[1], 1'b1, i[0]}) ), size: 2'd3};
          right  = '{candidate: 4'(winner(3, {i[2], 1'b1, i[1], 1'b1, i[0], 1'b1}) ), size: 2'd3};
        end
        4: begin
          bottom = '{candidate: 4'd5, size: 2'd1};
          right  = '{candidate: 4'd5, size: 2'd1};
        end
        default: begin
          bottom = '{candidate: i < 4 ? 4'd2 : 4'd7, size: 2'd0};
          right  = '{candidate: 4'd7, size: 2'd0};
        end
      endcase
      // entries of 8x8 positions outside the frame are never read
      if ((n != 1 || i < 4) && wb_bottom[i] !== bottom && !(n == 3 && i >= 3) && n != 1) begin
        $display("ERROR case %0d wb_bottom[%0d] = %h expected %h", n, i, wb_bottom[i], bottom);
        errors++;
      end
      if ((n != 1 || i < 4) && wb_right[i] !== right && n != 3) begin
        $display("ERROR case %0d wb_right[%0d] = %h expected %h", n, i, wb_right[i], right);
        errors++;
      end
    end
    if (wb_parity !== 1'(case_parity[n])) begin
      $display("ERROR case %0d wb_parity %0d", n, wb_parity);
      errors++;
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_header(input int n);
    int p;
    p = case_parity[n];
    @(negedge clk);
    hdr_valid       = 1'b1;
    hdr_parity      = 1'(p);
    hdr             = case_header(n);
    cfg_active[p]   = case_cfg(n);
    sb_list[p]      = case_list(n);
    for (int c = 0; c < 12; c++)
      lr[p][c] = 22'(lr_of[c]);
    @(negedge clk);
    hdr_valid = 1'b0;
  endtask

  // statistics spacing: 4 cycles at 16 lanes, 8 at 8 lanes, plus random gaps
  int spacing = 4;
  int jitter = 0;

  initial begin
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("jitter=%d", jitter));
  end

  task automatic send_candidate(input int n, input int c);
    for (int k = 0; k < 64; k++) begin
      @(negedge clk);
      stat_valid     = 1'b1;
      stat           = case_stat(n, c, k);
      stat_parity    = 1'(case_parity[n]);
      stat_candidate = 4'(c);
      stat_block     = 6'(k);
      if (c == 11 && k == 63)
        last_stat_cycle[n] = cycle;
      @(negedge clk);
      stat_valid = 1'b0;
      repeat (spacing - 2 + $urandom_range(jitter)) @(negedge clk);
    end
  endtask

  initial begin
    for (int n = 0; n < CASES; n++)
      expect_case(n);
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    // The next SB starts right after the last statistics of the previous
    // one; its candidate 1 waits until the previous SB has retired.
    for (int n = 0; n < CASES; n++) begin
      send_header(n);
      send_candidate(n, 0);
      while (retired < n)
        @(negedge clk);
      ready_percent = case_ready[n];
      for (int c = 1; c < 12; c++)
        send_candidate(n, c);
    end

    while (retired < CASES)
      @(negedge clk);
    repeat (20) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR %0d records missing", expected.size());
      errors++;
    end
    $display("spacing %0d cycles, jitter %0d", spacing, jitter);
    for (int n = 0; n < CASES; n++)
      $display("FIGURE case %0d records %0d, last stat to first record %0d cycles, to wb_valid %0d cycles",
               n, expected_count[n], first_record_cycle[n] - last_stat_cycle[n],
               wb_cycle[n] - last_stat_cycle[n]);
    if (errors == 0)
      $display("PASS tree_unit_tb");
    else
      $display("FAIL tree_unit_tb, %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL tree_unit_tb, timeout");
    $finish;
  end

endmodule
