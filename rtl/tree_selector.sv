// ============================================================================
// tree_selector.sv
// Best candidate per block part and partition decision
// ============================================================================

// Best-store address of each block part (169 parts, t = whole 0, top 1,
// bottom 2, left 3, right 4):
//
//   Part                     Address
//   8x8 block k (Z order)    k                  0 .. 63
//   16x16 i16, type t        64 + 5 * i16 + t   64 .. 143
//   32x32 j, type t          144 + 5 * j + t    144 .. 163
//   64x64, type t            164 + t            164 .. 168
//
// Update slots of one 16x16 batch, in issue order:
//
//   Slot      Part                         Present when
//   0 .. 3    8x8 blocks, quadrant order   always
//   4 .. 7    16x16 halves, t = 1 .. 4     always
//   8         16x16 whole                  always
//   9 .. 12   32x32 halves                 16x16 index = 3 mod 4
//   13        32x32 whole                  16x16 index = 3 mod 4
//   14 .. 17  64x64 halves                 16x16 index = 15
//   18        64x64 whole                  16x16 index = 15

module tree_selector
  import ardrossan_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    mbist_en,

  input  logic                    batch_early,
  input  logic                    batch_parity,
  input  logic [3:0]              batch_candidate,
  input  logic [3:0]              batch_index,
  input  logic                    read_valid,
  input  stat8_t [1:0][3:0]       read_stat,

  input  cfg_t [1:0]              cfg_active,
  input  logic [1:0][11:0][21:0]  lr,
  input  sb_list_t [1:0]          sb_list,
  input  logic [1:0][3:0]         rows_inside,
  input  logic [1:0][3:0]         cols_inside,

  output logic                    tree_valid,
  output logic                    tree_parity,
  output logic [1:0]              part64,
  output logic [3:0][1:0]         part32,
  output logic [15:0][1:0]        part16,
  output edge_entry_t [7:0]       wb_bottom,
  output edge_entry_t [7:0]       wb_right,

  input  logic                    egress_read_valid,
  input  logic [7:0]              egress_read_addr,
  output logic [29:0]             best1_rdata,

  input  bist_op_t                bist_op,
  output logic [1:0]              bist_fail
);

  typedef struct packed {
    logic        force_split;
    logic        forbid_split;
    logic [3:0]  candidate;
    logic [25:0] cost;
  } best_t;

  function automatic logic [7:0] part_address(input logic [4:0] slot, input logic [3:0] index);
    logic [7:0] base16;
    logic [7:0] base32;
    base16 = 8'd64 + 8'(index) * 8'd5;
    base32 = 8'd144 + 8'(index[3:2]) * 8'd5;
    if (slot < 5'd4)
      return {2'b00, index, slot[1:0]};
    else if (slot < 5'd8)
      return base16 + 8'(slot - 5'd3);
    else if (slot == 5'd8)
      return base16;
    else if (slot < 5'd13)
      return base32 + 8'(slot - 5'd8);
    else if (slot == 5'd13)
      return base32;
    else if (slot < 5'd18)
      return 8'd164 + 8'(slot - 5'd13);
    return 8'd164;
  endfunction

  // ==========================================================================
  // Batch set-up
  // ==========================================================================

  logic [8:0]       early_tag;
  logic [8:0]       batch_tag;
  logic [21:0]      batch_lr;
  logic [1:0][3:0]  batch_select;
  logic [2:0][15:0] batch_var_low;
  logic [2:0][15:0] batch_var_high;

  assign early_tag = {batch_parity, batch_candidate, batch_index};

  always_ff @(posedge clk) begin
    if (batch_early) begin
      batch_tag      <= early_tag;
      batch_lr       <= '0;
      for (int c = 1; c < CANDIDATES; c++)
        if (batch_candidate == c[3:0])
          batch_lr <= lr[batch_parity][c];
      for (int s = 0; s < 2; s++)
        for (int q = 0; q < 4; q++)
          batch_select[s][q] <= batch_parity == s[0]
                                && 4'({batch_index[3], batch_index[1], q[1]}) < rows_inside[batch_parity]
                                && 4'({batch_index[2], batch_index[0], q[0]}) < cols_inside[batch_parity];
      batch_var_low  <= cfg_active[batch_parity].var_low;
      batch_var_high <= cfg_active[batch_parity].var_high;
    end
  end

  // ==========================================================================
  // Part costs and variance flags
  // ==========================================================================

  logic [3:0][25:0]   cost8;
  logic [4:1][25:0]   cost16_half;
  logic [8:0]         tag_local;
  logic [25:0]        cost16_whole;
  logic [8:0]         tag16_whole;
  logic               square16_valid;
  logic signed [16:0] sum16;
  logic        [23:0] sse16;
  logic               square32_valid;
  logic signed [18:0] sum32;
  logic        [25:0] sse32;
  logic               square64_valid;
  logic signed [20:0] sum64;
  logic        [27:0] sse64;
  logic [4:0][25:0]   cost32;
  logic [8:0]         tag32;
  logic [4:0][25:0]   cost64;
  logic [8:0]         tag64;

  part_builder u_builder (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (read_valid),
    .in_stat        (read_stat),
    .in_select      (batch_select),
    .in_lr          (batch_lr),
    .in_tag         (batch_tag),
    .cost8          (cost8),
    .cost16_half    (cost16_half),
    .tag_local      (tag_local),
    .cost16_whole   (cost16_whole),
    .tag16_whole    (tag16_whole),
    .square16_valid (square16_valid),
    .sum16          (sum16),
    .sse16          (sse16),
    .square32_valid (square32_valid),
    .sum32          (sum32),
    .sse32          (sse32),
    .square64_valid (square64_valid),
    .sum64          (sum64),
    .sse64          (sse64),
    .cost32         (cost32),
    .tag32          (tag32),
    .cost64         (cost64),
    .tag64          (tag64)
  );

  logic [2:0]      flags_force;
  logic [2:0]      flags_forbid;
  logic [2:0][8:0] flags_tag;

  variance_check #(.LOG2N (8), .SUM_W (17), .SSE_W (24), .TAG_W (9)) u_variance16 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (square16_valid),
    .in_sum       (sum16),
    .in_sse       (sse16),
    .var_low      (batch_var_low[0]),
    .var_high     (batch_var_high[0]),
    .in_tag       (tag_local),
    .force_split  (flags_force[0]),
    .forbid_split (flags_forbid[0]),
    .out_tag      (flags_tag[0])
  );

  variance_check #(.LOG2N (10), .SUM_W (19), .SSE_W (26), .TAG_W (9)) u_variance32 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (square32_valid),
    .in_sum       (sum32),
    .in_sse       (sse32),
    .var_low      (batch_var_low[1]),
    .var_high     (batch_var_high[1]),
    .in_tag       (tag16_whole),
    .force_split  (flags_force[1]),
    .forbid_split (flags_forbid[1]),
    .out_tag      (flags_tag[1])
  );

  variance_check #(.LOG2N (12), .SUM_W (21), .SSE_W (28), .TAG_W (9)) u_variance64 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (square64_valid),
    .in_sum       (sum64),
    .in_sse       (sse64),
    .var_low      (batch_var_low[2]),
    .var_high     (batch_var_high[2]),
    .in_tag       (tag32),
    .force_split  (flags_force[2]),
    .forbid_split (flags_forbid[2]),
    .out_tag      (flags_tag[2])
  );

  // ==========================================================================
  // Update sequencer
  // ==========================================================================

  // Batches are taken in order, one slot a cycle. A batch can wait behind the
  // one being issued, so one more is kept pending.
  logic       pend_valid;
  logic [8:0] pend_tag;
  logic       cur_active;
  logic [8:0] cur_tag;
  logic [4:0] cur_slot;

  logic       head_valid;
  logic [8:0] head_tag;
  logic [4:0] head_slot;
  logic [3:0] head_candidate;
  logic       head_reads;
  logic       head_read_store;
  logic [4:0] head_last_slot;
  logic [7:0] head_addr;
  logic       hazard;
  logic       issue;

  always_comb begin
    if (cur_active) begin
      head_valid = 1'b1;
      head_tag   = cur_tag;
      head_slot  = cur_slot;
    end else if (pend_valid) begin
      head_valid = 1'b1;
      head_tag   = pend_tag;
      head_slot  = '0;
    end else begin
      head_valid = batch_early;
      head_tag   = early_tag;
      head_slot  = '0;
    end
  end

  assign head_candidate  = head_tag[7:4];
  assign head_reads      = head_candidate != 4'd0;
  assign head_read_store = !head_candidate[0];
  assign head_addr       = part_address(head_slot, head_tag[3:0]);
  assign head_last_slot  = head_tag[3:0] == 4'd15 ? 5'd18
                         : head_tag[1:0] == 2'd3  ? 5'd13
                         : 5'd8;

  // A slot writes its store four cycles after issue. Candidate c + 1 reads
  // the store that candidate c writes, so its first read waits until no
  // write to that store is in flight, or it would see an old best or meet
  // the write in one cycle.
  logic [4:1] history_valid;
  logic [4:1] history_store;

  assign hazard = head_reads && |(history_valid & ~(history_store ^ {4{head_read_store}}));
  assign issue  = head_valid && !hazard;

  always_ff @(posedge clk) begin
    if (reset) begin
      cur_active    <= 1'b0;
      pend_valid    <= 1'b0;
      history_valid <= '0;
    end else begin
      if (issue)
        cur_active <= head_slot != head_last_slot;
      if (batch_early && !(issue && !cur_active && !pend_valid))
        pend_valid <= 1'b1;
      else if (issue && !cur_active)
        pend_valid <= 1'b0;
      history_valid <= {history_valid[3:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cur_tag  <= head_tag;
      cur_slot <= head_slot + 5'd1;
    end
    if (batch_early)
      pend_tag <= early_tag;
    history_store <= {history_store[3:1], head_candidate[0]};
  end

  // ==========================================================================
  // Read, compare and write pipeline
  // ==========================================================================

  logic [4:1]       slot_valid;
  logic [4:1][8:0]  slot_tag;
  logic [4:1][4:0]  slot_index;
  logic [4:1][7:0]  slot_addr;

  always_ff @(posedge clk) begin
    if (reset)
      slot_valid <= '0;
    else
      slot_valid <= {slot_valid[3:1], issue};
  end

  always_ff @(posedge clk) begin
    slot_tag[1]   <= head_tag;
    slot_index[1] <= head_slot;
    slot_addr[1]  <= head_addr;
    for (int s = 2; s < 5; s++) begin
      slot_tag[s]   <= slot_tag[s-1];
      slot_index[s] <= slot_index[s-1];
      slot_addr[s]  <= slot_addr[s-1];
    end
  end

  // store requests, registered next to the wrappers
  logic [1:0]       read_request;
  logic [1:0]       write_request;
  logic [1:0]       best_ce;
  logic [1:0]       best_we;
  logic [1:0][7:0]  best_addr;
  logic [31:0]      best_wdata;
  logic [1:0][31:0] best_rdata;
  best_t            result;

  assign read_request[0]  = issue && head_reads && !head_read_store;
  assign read_request[1]  = issue && head_reads && head_read_store;
  assign write_request[0] = slot_valid[4] && !slot_tag[4][4];
  assign write_request[1] = slot_valid[4] && slot_tag[4][4];

  always_ff @(posedge clk) begin
    if (reset) begin
      best_ce <= '0;
      best_we <= '0;
    end else begin
      best_ce[0] <= read_request[0] || write_request[0];
      best_ce[1] <= read_request[1] || write_request[1] || egress_read_valid;
      best_we    <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (write_request[s])
        best_addr[s] <= slot_addr[4];
      else if (read_request[s])
        best_addr[s] <= head_addr;
      else if (s == 1 && egress_read_valid)
        best_addr[s] <= egress_read_addr;
    end
    if (slot_valid[4])
      best_wdata <= result;
  end

  // Stage 3: stored best arrives, this candidate's part is selected. The
  // best of candidate 0 is stored without LR(0), because rates need only be
  // ready at candidate 1; candidate 1 adds LR(0) to it here.
  best_t       stored;
  logic [3:0]  candidate3;
  logic [25:0] select_cost;
  logic        select_force;
  logic        select_forbid;

  assign candidate3 = slot_tag[3][7:4];
  assign stored     = best_t'(candidate3[0] ? best_rdata[0] : best_rdata[1]);

  // LR(0) is selected by parity a stage ahead of its add
  logic [21:0] lr_zero3;

  always_ff @(posedge clk) begin
    lr_zero3 <= slot_tag[2][7:4] == 4'd1 ? lr[slot_tag[2][8]][0] : 22'd0;
  end

  always_comb begin
    select_force  = 1'b0;
    select_forbid = 1'b0;
    case (slot_index[3])
      5'd0, 5'd1, 5'd2, 5'd3:
        select_cost = cost8[slot_index[3][1:0]];
      5'd4, 5'd5, 5'd6, 5'd7:
        select_cost = cost16_half[3'(slot_index[3][1:0]) + 3'd1];
      5'd8: begin
        select_cost   = cost16_whole;
        select_force  = flags_force[0];
        select_forbid = flags_forbid[0];
      end
      5'd9:    select_cost = cost32[1];
      5'd10:   select_cost = cost32[2];
      5'd11:   select_cost = cost32[3];
      5'd12:   select_cost = cost32[4];
      5'd13: begin
        select_cost   = cost32[0];
        select_force  = flags_force[1];
        select_forbid = flags_forbid[1];
      end
      5'd14:   select_cost = cost64[1];
      5'd15:   select_cost = cost64[2];
      5'd16:   select_cost = cost64[3];
      5'd17:   select_cost = cost64[4];
      default: begin
        select_cost   = cost64[0];
        select_force  = flags_force[2];
        select_forbid = flags_forbid[2];
      end
    endcase
  end

  best_t new4;
  best_t old4;

  always_ff @(posedge clk) begin
    new4.force_split  <= select_force;
    new4.forbid_split <= select_forbid;
    new4.candidate    <= candidate3;
    new4.cost         <= select_cost;
    old4.force_split  <= stored.force_split;
    old4.forbid_split <= stored.forbid_split;
    old4.candidate    <= stored.candidate;
    old4.cost         <= stored.cost + 26'(lr_zero3);
  end

  // Stage 4: strictly less replaces, candidate 0 initialises
  assign result = (new4.candidate == 4'd0 || new4.cost < old4.cost) ? new4 : old4;

  // ==========================================================================
  // Best stores
  // ==========================================================================

  sram_256x32 u_best0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (best_ce[0]),
    .func_we    (best_we[0]),
    .func_addr  (best_addr[0]),
    .func_wdata (best_wdata),
    .rdata      (best_rdata[0]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[0])
  );

  sram_256x32 u_best1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (best_ce[1]),
    .func_we    (best_we[1]),
    .func_addr  (best_addr[1]),
    .func_wdata (best_wdata),
    .rdata      (best_rdata[1]),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[1])
  );

  assign best1_rdata = best_rdata[1][29:0];

  // ==========================================================================
  // Final bests of candidate 11
  // ==========================================================================

  logic        capture;
  logic [4:0]  capture_slot;
  logic [3:0]  capture_index;
  logic        capture_parity;

  assign capture        = slot_valid[4] && slot_tag[4][7:4] == 4'd11;
  assign capture_slot   = slot_index[4];
  assign capture_index  = slot_tag[4][3:0];
  assign capture_parity = slot_tag[4][8];

  logic [3:0][25:0]      cap8_cost;
  logic [3:0][3:0]       cap8_candidate;
  logic [2:0][4:0][25:0] cap_cost;         // [16, 32, 64][t]
  logic [2:0][4:0][3:0]  cap_candidate;
  logic [2:0]            cap_force;
  logic [2:0]            cap_forbid;

  logic capture_clk;

  clock_gate u_capture_gate (.clk (clk), .enable (capture), .scan_en (scan_en), .gclk (capture_clk));

  always_ff @(posedge capture_clk) begin
    if (capture_slot < 5'd4) begin
      cap8_cost[capture_slot[1:0]]      <= result.cost;
      cap8_candidate[capture_slot[1:0]] <= result.candidate;
    end
    for (int level = 0; level < 3; level++) begin
      for (int t = 0; t < 5; t++) begin
        if (capture_slot == 5'(4 + 5 * level + (t == 0 ? 4 : t - 1))) begin
          cap_cost[level][t]      <= result.cost;
          cap_candidate[level][t] <= result.candidate;
          if (t == 0) begin
            cap_force[level]  <= result.force_split;
            cap_forbid[level] <= result.forbid_split;
          end
        end
      end
    end
  end

  // Level 3 never starts. It repeats the 64x64 captures rather than reading
  // 0, so the select stays two levels deep ahead of the stage 1 adders.
  logic [3:0][4:0][25:0] level_cost;
  logic [3:0][4:0][3:0]  level_candidate;
  logic [3:0]            level_force;
  logic [3:0]            level_forbid;

  assign level_cost      = {cap_cost[2], cap_cost};
  assign level_candidate = {cap_candidate[2], cap_candidate};
  assign level_force     = {cap_force[2], cap_force};
  assign level_forbid    = {cap_forbid[2], cap_forbid};

  // ==========================================================================
  // Bottom-up decision
  // ==========================================================================

  // Square set-up. The geometry and partition context of a whole-square
  // slot are found in stage 2, its partition costs and LAMBDA are selected
  // in stage 3 and the square starts after stage 4, so no stage holds both
  // the context and the wide select.
  logic [1:0] level_now;
  logic [2:0] y8_now;
  logic [2:0] x8_now;
  logic [3:0] half_now;
  logic [7:0][1:0] above_now;
  logic [7:0][1:0] left_now;
  logic       above_smaller;
  logic       left_smaller;
  logic [1:0] size_code_now;
  logic [3:0] index2;
  logic       parity2;

  assign index2  = slot_tag[2][3:0];
  assign parity2 = slot_tag[2][8];

  always_comb begin
    level_now = slot_index[2] == 5'd8 ? 2'd0 : slot_index[2] == 5'd13 ? 2'd1 : 2'd2;
    case (level_now)
      2'd0: begin
        y8_now   = {index2[3], index2[1], 1'b0};
        x8_now   = {index2[2], index2[0], 1'b0};
        half_now = 4'd1;
      end
      2'd1: begin
        y8_now   = {index2[3], 2'b00};
        x8_now   = {index2[2], 2'b00};
        half_now = 4'd2;
      end
      default: begin
        y8_now   = 3'd0;
        x8_now   = 3'd0;
        half_now = 4'd4;
      end
    endcase
    above_now     = sb_list[parity2].above_size;
    left_now      = sb_list[parity2].left_size;
    size_code_now = 2'd2 - level_now;
    above_smaller = 1'b0;
    left_smaller  = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (3'(i) >= x8_now && 4'(i) < 4'(x8_now) + 2 * half_now
          && above_now[i] > size_code_now)
        above_smaller = 1'b1;
      if (3'(i) >= y8_now && 4'(i) < 4'(y8_now) + 2 * half_now
          && left_now[i] > size_code_now)
        left_smaller = 1'b1;
    end
  end

  // stage 3 and 4 copies
  logic [1:0] setup3_level;
  logic [2:0] setup3_y8;
  logic [2:0] setup3_x8;
  logic [3:0] setup3_half;
  logic [1:0] setup3_context;
  logic [1:0] setup4_level;
  logic [2:0] setup4_y8;
  logic [2:0] setup4_x8;
  logic [3:0] setup4_half;

  always_ff @(posedge clk) begin
    if (slot_valid[2]) begin
      setup3_level   <= level_now;
      setup3_y8      <= y8_now;
      setup3_x8      <= x8_now;
      setup3_half    <= half_now;
      setup3_context <= {left_smaller, above_smaller};
    end
    if (slot_valid[3]) begin
      setup4_level <= setup3_level;
      setup4_y8    <= setup3_y8;
      setup4_x8    <= setup3_x8;
      setup4_half  <= setup3_half;
    end
  end

  logic setup_select;

  assign setup_select = slot_valid[3] && slot_tag[3][7:4] == 4'd11
                        && (slot_index[3] == 5'd8 || slot_index[3] == 5'd13 || slot_index[3] == 5'd18);

  // padded to four sizes, so that a level register of 3 reads 0
  logic [3:0][3:0][3:0][7:0] part_cost_table;

  assign part_cost_table = {128'd0, cfg_active[slot_tag[3][8]].part_cost};

  logic [11:0]     square_lambda;
  logic [3:0][7:0] square_part_cost;

  always_ff @(posedge clk) begin
    if (setup_select) begin
      square_lambda    <= cfg_active[slot_tag[3][8]].lambda;
      square_part_cost <= part_cost_table[setup3_level][setup3_context];
    end
  end

  // Square start, taken with the whole part of each square: position and
  // frame edges.
  logic       square_start;
  logic [1:0] square_level;     // 0 = 16x16, 1 = 32x32, 2 = 64x64
  logic [3:0] square_index;
  logic       square_parity;
  logic       square_outside;
  logic       square_has_rows;
  logic       square_has_cols;
  logic [3:0] square_child_inside;

  logic       start_now;
  logic [3:0] rows_now;
  logic [3:0] cols_now;

  assign start_now = capture && (capture_slot == 5'd8 || capture_slot == 5'd13 || capture_slot == 5'd18);
  assign rows_now  = rows_inside[capture_parity];
  assign cols_now  = cols_inside[capture_parity];

  always_ff @(posedge clk) begin
    if (reset)
      square_start <= 1'b0;
    else
      square_start <= start_now;
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      square_level     <= setup4_level;
      square_index     <= setup4_level == 2'd0 ? capture_index
                        : setup4_level == 2'd1 ? {2'b00, capture_index[3:2]}
                        : 4'd0;
      square_parity    <= capture_parity;
      square_outside   <= 4'(setup4_y8) >= rows_now || 4'(setup4_x8) >= cols_now;
      square_has_rows  <= 4'(setup4_y8) + setup4_half < rows_now;
      square_has_cols  <= 4'(setup4_x8) + setup4_half < cols_now;
      for (int q = 0; q < 4; q++)
        square_child_inside[q] <= 4'(setup4_y8) + 4'(q / 2) < rows_now
                                  && 4'(setup4_x8) + 4'(q % 2) < cols_now;
    end
  end

  // decided costs of the squares below the one in progress
  logic [3:0][25:0] decided16_cost;
  logic [3:0][25:0] decided32_cost;
  logic [3:0][25:0] child_cost;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      case (square_level)
        2'd0:    child_cost[q] = square_child_inside[q] ? cap8_cost[q] : 26'd0;
        2'd1:    child_cost[q] = decided16_cost[q];
        default: child_cost[q] = decided32_cost[q];
      endcase
    end
  end

  logic       done;
  logic [1:0] done_size;
  logic [3:0] done_index;
  logic [1:0] done_partition;
  logic [25:0] done_cost;

  partition_decision u_decision (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .prepare        (start_now),
    .start          (square_start),
    .start_size     (2'd2 - square_level),
    .start_index    (square_index),
    .cost_whole     (level_cost[square_level][0]),
    .cost_top       (level_cost[square_level][1]),
    .cost_bottom    (level_cost[square_level][2]),
    .cost_left      (level_cost[square_level][3]),
    .cost_right     (level_cost[square_level][4]),
    .force_split    (level_force[square_level]),
    .forbid_split   (level_forbid[square_level]),
    .child_cost     (child_cost),
    .outside        (square_outside),
    .has_rows       (square_has_rows),
    .has_cols       (square_has_cols),
    .lambda         (square_lambda),
    .part_cost      (square_part_cost),
    .done           (done),
    .done_size      (done_size),
    .done_index     (done_index),
    .done_partition (done_partition),
    .done_cost      (done_cost)
  );

  // The candidates of a square's parts are copied at its start, because the
  // next batch may overwrite the 8x8 captures before the decision is done.
  logic [4:0][3:0] edge_candidate;
  logic [3:0][3:0] edge_child;

  always_ff @(posedge clk) begin
    if (square_start) begin
      edge_candidate <= level_candidate[square_level];
      edge_child     <= cap8_candidate;
    end
  end

  // ==========================================================================
  // Decided tree and write-back entries
  // ==========================================================================

  logic tree_clk;

  clock_gate u_tree_gate (.clk (clk), .enable (done), .scan_en (scan_en), .gclk (tree_clk));

  function automatic edge_entry_t entry(input logic [3:0] candidate, input logic [1:0] size);
    return '{candidate: candidate, size: size};
  endfunction

  always_ff @(posedge tree_clk) begin
    case (done_size)
      2'd2: begin
        part16[done_index]              <= done_partition;
        decided16_cost[done_index[1:0]] <= done_cost;
        for (int b = 0; b < 2; b++) begin
          if (done_index[3] && done_index[1]) begin
            case (done_partition)
              PART_NONE: wb_bottom[{done_index[2], done_index[0], b[0]}] <= entry(edge_candidate[0], 2'd2);
              PART_HORZ: wb_bottom[{done_index[2], done_index[0], b[0]}] <= entry(edge_candidate[2], 2'd2);
              PART_VERT: wb_bottom[{done_index[2], done_index[0], b[0]}] <= entry(edge_candidate[b == 0 ? 3 : 4], 2'd2);
              default:   wb_bottom[{done_index[2], done_index[0], b[0]}] <= entry(edge_child[2 + b], 2'd3);
            endcase
          end
          if (done_index[2] && done_index[0]) begin
            case (done_partition)
              PART_NONE: wb_right[{done_index[3], done_index[1], b[0]}] <= entry(edge_candidate[0], 2'd2);
              PART_HORZ: wb_right[{done_index[3], done_index[1], b[0]}] <= entry(edge_candidate[b == 0 ? 1 : 2], 2'd2);
              PART_VERT: wb_right[{done_index[3], done_index[1], b[0]}] <= entry(edge_candidate[4], 2'd2);
              default:   wb_right[{done_index[3], done_index[1], b[0]}] <= entry(edge_child[1 + 2 * b], 2'd3);
            endcase
          end
        end
      end
      2'd1: begin
        part32[done_index[1:0]]         <= done_partition;
        decided32_cost[done_index[1:0]] <= done_cost;
        for (int b = 0; b < 4; b++) begin
          if (done_index[1] && done_partition != PART_SPLIT) begin
            case (done_partition)
              PART_NONE: wb_bottom[{done_index[0], b[1:0]}] <= entry(edge_candidate[0], 2'd1);
              PART_HORZ: wb_bottom[{done_index[0], b[1:0]}] <= entry(edge_candidate[2], 2'd1);
              default:   wb_bottom[{done_index[0], b[1:0]}] <= entry(edge_candidate[b < 2 ? 3 : 4], 2'd1);
            endcase
          end
          if (done_index[0] && done_partition != PART_SPLIT) begin
            case (done_partition)
              PART_NONE: wb_right[{done_index[1], b[1:0]}] <= entry(edge_candidate[0], 2'd1);
              PART_HORZ: wb_right[{done_index[1], b[1:0]}] <= entry(edge_candidate[b < 2 ? 1 : 2], 2'd1);
              default:   wb_right[{done_index[1], b[1:0]}] <= entry(edge_candidate[4], 2'd1);
            endcase
          end
        end
      end
      default: begin
        part64 <= done_partition;
        for (int b = 0; b < 8; b++) begin
          if (done_partition != PART_SPLIT) begin
            case (done_partition)
              PART_NONE: begin
                wb_bottom[b] <= entry(edge_candidate[0], 2'd0);
                wb_right[b]  <= entry(edge_candidate[0], 2'd0);
              end
              PART_HORZ: begin
                wb_bottom[b] <= entry(edge_candidate[2], 2'd0);
                wb_right[b]  <= entry(edge_candidate[b < 4 ? 1 : 2], 2'd0);
              end
              default: begin
                wb_bottom[b] <= entry(edge_candidate[b < 4 ? 3 : 4], 2'd0);
                wb_right[b]  <= entry(edge_candidate[4], 2'd0);
              end
            endcase
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      tree_valid <= 1'b0;
    else
      tree_valid <= done && done_size == 2'd0;
  end

  always_ff @(posedge clk) begin
    if (square_start && square_level == 2'd2)
      tree_parity <= square_parity;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // one access a cycle on each single-port best store
  best_store_single_access: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(read_request[0] && write_request[0])
    && !(read_request[1] && write_request[1])
    && !(egress_read_valid && (read_request[1] || write_request[1])));

  // a batch may wait behind one other, never two
  batch_queue_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !batch_early || !pend_valid || (issue && !cur_active));

  // the selected costs and flags still belong to the slot's batch
  slot_values_current: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !slot_valid[3] ||
      (slot_index[3] < 5'd8  ? tag_local == slot_tag[3]
     : slot_index[3] == 5'd8 ? tag16_whole == slot_tag[3] && flags_tag[0] == slot_tag[3]
     : slot_index[3] < 5'd14 ? tag32 == slot_tag[3] && (slot_index[3] != 5'd13 || flags_tag[1] == slot_tag[3])
     : tag64 == slot_tag[3] && (slot_index[3] != 5'd18 || flags_tag[2] == slot_tag[3])));

  // children are decided before their parent starts
  logic [4:1] start_history;

  always_ff @(posedge clk) begin
    if (reset)
      start_history <= '0;
    else
      start_history <= {start_history[3:1], square_start};
  end

  decision_order: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !square_start || start_history == '0);

endmodule
