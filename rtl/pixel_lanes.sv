// ============================================================================
// pixel_lanes.sv
// Per-8x8 SAD, sum and sum of squares
// ============================================================================

module pixel_lanes
  import ardrossan_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // aligned beats from the current buffer
  input  logic          lane_valid,
  input  logic [127:0]  lane_current,
  input  logic [127:0]  lane_prediction,
  input  logic [3:0]    lane_candidate,
  input  logic [7:0]    lane_beat,
  input  logic          lane_parity,

  // statistics of one 8x8 block
  output logic          stat_valid,
  output stat8_t        stat,
  output logic          stat_parity,
  output logic [3:0]    stat_candidate,
  output logic [5:0]    stat_block
);

  localparam int LANE_BITS       = $clog2(LANES);
  localparam int SSE_ROWS        = 6 * LANES;
  localparam int SSE_MID_ROWS    = 10;
  localparam int SSE_PIECE_WIDTH = 16 + LANE_BITS;
  localparam int SAD_PIECE_WIDTH = 8 + LANE_BITS;
  localparam int SUM_PIECE_WIDTH = 9 + LANE_BITS;
  localparam int COUNT_WIDTH     = LANE_BITS + 1;
  localparam int SAD_WIDTH       = 14;
  localparam int SUM_WIDTH       = 15;
  localparam int SSE_WIDTH       = 22;

  // The lanes sum s = cur - pred + 255 (unsigned, 9 bits), so the 64 pixels
  // of an 8x8 carry an offset of 255 x 64 that the sum accumulator starts from.
  localparam logic [SUM_WIDTH-1:0] SUM_BIAS = SUM_WIDTH'(-(255 * 64));

  // ==========================================================================
  // Pieces
  // ==========================================================================

  // A piece is what the lanes take in one cycle: a whole beat at 16 lanes,
  // one of its two rows at 8 lanes.
  logic                 piece_valid;
  logic [LANES*8-1:0]   piece_current;
  logic [LANES*8-1:0]   piece_prediction;
  logic                 piece_first;
  logic                 piece_last;
  logic [3:0]           piece_candidate;
  logic [5:0]           piece_block;
  logic                 piece_parity;

  if (LANES == 16) begin : g_whole_beat

    assign piece_valid      = lane_valid;
    assign piece_current    = lane_current;
    assign piece_prediction = lane_prediction;
    assign piece_first      = lane_beat[1:0] == 2'd0;
    assign piece_last       = lane_beat[1:0] == 2'd3;
    assign piece_candidate  = lane_candidate;
    assign piece_block      = lane_beat[7:2];
    assign piece_parity     = lane_parity;

  end else begin : g_half_beat

    // second row held for the next cycle
    logic        second_pending;
    logic        hold_clk;
    logic [63:0] hold_current;
    logic [63:0] hold_prediction;
    logic        hold_last;
    logic [3:0]  hold_candidate;
    logic [5:0]  hold_block;
    logic        hold_parity;

    always_ff @(posedge clk) begin
      if (reset)
        second_pending <= 1'b0;
      else
        second_pending <= lane_valid;
    end

    clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (lane_valid),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_current    <= lane_current[127:64];
      hold_prediction <= lane_prediction[127:64];
      hold_last       <= lane_beat[1:0] == 2'd3;
      hold_candidate  <= lane_candidate;
      hold_block      <= lane_beat[7:2];
      hold_parity     <= lane_parity;
    end

    assign piece_valid      = lane_valid | second_pending;
    assign piece_current    = second_pending ? hold_current : lane_current[63:0];
    assign piece_prediction = second_pending ? hold_prediction : lane_prediction[63:0];
    assign piece_first      = !second_pending & (lane_beat[1:0] == 2'd0);
    assign piece_last       = second_pending & hold_last;
    assign piece_candidate  = second_pending ? hold_candidate : lane_candidate;
    assign piece_block      = second_pending ? hold_block : lane_beat[7:2];
    assign piece_parity     = second_pending ? hold_parity : lane_parity;

    // beats come at most every other cycle
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(lane_valid && second_pending));

  end

  // ==========================================================================
  // Stage 1: absolute difference
  // ==========================================================================

  // Deferred-carry absolute difference, after "Optimization of Propagate
  // Partial SAD and SAD Tree Motion Estimation Hardwired Engine for H.264",
  // section II-A.2: one 8-bit adder forms s = cur + ~pred, then
  // |cur - pred| = (s[7:0] ^ {8{~s[8]}}) + s[8]. The + s[8] is never added
  // here; it goes to the reduction rows as the lane's carry bit.
  logic                  s1_valid;
  logic                  s1_clk;
  logic [LANES-1:0][7:0] s1_magnitude;
  logic [LANES-1:0]      s1_carry;
  logic                  s1_first;
  logic                  s1_last;
  logic [3:0]            s1_candidate;
  logic [5:0]            s1_block;
  logic                  s1_parity;

  always_ff @(posedge clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= piece_valid;
  end

  clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (piece_valid),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [8:0] difference;

    assign difference = {1'b0, piece_current[8*i +: 8]} + {1'b0, ~piece_prediction[8*i +: 8]};

    always_ff @(posedge s1_clk) begin
      s1_magnitude[i] <= difference[7:0] ^ {8{~difference[8]}};
      s1_carry[i]     <= difference[8];
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_first     <= piece_first;
    s1_last      <= piece_last;
    s1_candidate <= piece_candidate;
    s1_block     <= piece_block;
    s1_parity    <= piece_parity;
  end

  // ==========================================================================
  // Stage 2: reduction rows
  // ==========================================================================

  // SAD rows: magnitudes, with the carry bits counted apart
  logic [LANES-1:0][SAD_PIECE_WIDTH-1:0] sad_rows;
  logic [LANES-1:0][COUNT_WIDTH-1:0]     count_rows;

  // SUM rows: s itself, recovered from the magnitude and carry
  logic [LANES-1:0][SUM_PIECE_WIDTH-1:0] sum_rows;

  // SSE rows: |d|^2 = a^2 + c(2a + 1) for magnitude a and carry c. The eight
  // rows of the a^2 squarer term pairs (0, 5), (1, 6) and (2, 7) share rows
  // without overlap, which leaves six rows a lane.
  logic [SSE_ROWS-1:0][SSE_PIECE_WIDTH-1:0] sse_rows;

  function automatic logic [15:0] square_row(input logic [7:0] a, input int k);
    logic [15:0] row;
    row        = '0;
    row[2 * k] = a[k];
    for (int j = k + 1; j < 8; j++)
      row[j + k + 1] = a[k] & a[j];
    return row;
  endfunction

  for (genvar i = 0; i < LANES; i++) begin : g_rows
    logic [7:0] a;
    logic       c;
    logic [15:0] correction;

    assign a = s1_magnitude[i];
    assign c = s1_carry[i];

    assign sad_rows[i]   = SAD_PIECE_WIDTH'(a);
    assign count_rows[i] = COUNT_WIDTH'(c);
    assign sum_rows[i]   = SUM_PIECE_WIDTH'({c, a ^ {8{~c}}});

    assign correction = 16'({a & {8{c}}, c});

    assign sse_rows[6*i + 0] = SSE_PIECE_WIDTH'(square_row(a, 0) | square_row(a, 5));
    assign sse_rows[6*i + 1] = SSE_PIECE_WIDTH'(square_row(a, 1) | square_row(a, 6));
    assign sse_rows[6*i + 2] = SSE_PIECE_WIDTH'(square_row(a, 2) | square_row(a, 7));
    assign sse_rows[6*i + 3] = SSE_PIECE_WIDTH'(square_row(a, 3));
    assign sse_rows[6*i + 4] = SSE_PIECE_WIDTH'(square_row(a, 4));
    assign sse_rows[6*i + 5] = SSE_PIECE_WIDTH'(correction);
  end

  // Carry-save rows as in the same paper, sections II-A.3 and II-B: sum and
  // carry vectors pass the pipeline registers and only the 8x8 result takes a
  // carry-propagate adder.
  logic [1:0][SAD_PIECE_WIDTH-1:0]              sad_pair;
  logic [1:0][COUNT_WIDTH-1:0]                  count_pair;
  logic [1:0][SUM_PIECE_WIDTH-1:0]              sum_pair;
  logic [SSE_MID_ROWS-1:0][SSE_PIECE_WIDTH-1:0] sse_mid;

  carry_save_tree #(.ROWS(LANES), .WIDTH(SAD_PIECE_WIDTH), .OUT_ROWS(2)) u_sad_tree (
    .rows    (sad_rows),
    .reduced (sad_pair)
  );

  carry_save_tree #(.ROWS(LANES), .WIDTH(COUNT_WIDTH), .OUT_ROWS(2)) u_count_tree (
    .rows    (count_rows),
    .reduced (count_pair)
  );

  carry_save_tree #(.ROWS(LANES), .WIDTH(SUM_PIECE_WIDTH), .OUT_ROWS(2)) u_sum_tree (
    .rows    (sum_rows),
    .reduced (sum_pair)
  );

  carry_save_tree #(.ROWS(SSE_ROWS), .WIDTH(SSE_PIECE_WIDTH), .OUT_ROWS(SSE_MID_ROWS)) u_sse_tree (
    .rows    (sse_rows),
    .reduced (sse_mid)
  );

  logic                                         s2_valid;
  logic                                         s2_clk;
  logic [1:0][SAD_PIECE_WIDTH-1:0]              s2_sad;
  logic [1:0][COUNT_WIDTH-1:0]                  s2_count;
  logic [1:0][SUM_PIECE_WIDTH-1:0]              s2_sum;
  logic [SSE_MID_ROWS-1:0][SSE_PIECE_WIDTH-1:0] s2_sse;
  logic                                         s2_first;
  logic                                         s2_last;
  logic [3:0]                                   s2_candidate;
  logic [5:0]                                   s2_block;
  logic                                         s2_parity;

  always_ff @(posedge clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_sad       <= sad_pair;
    s2_count     <= count_pair;
    s2_sum       <= sum_pair;
    s2_sse       <= sse_mid;
    s2_first     <= s1_first;
    s2_last      <= s1_last;
    s2_candidate <= s1_candidate;
    s2_block     <= s1_block;
    s2_parity    <= s1_parity;
  end

  // ==========================================================================
  // Stage 3: 8x8 accumulation
  // ==========================================================================

  logic [1:0][SAD_WIDTH-1:0] acc_sad;
  logic [1:0][SUM_WIDTH-1:0] acc_sum;
  logic [1:0][SSE_WIDTH-1:0] acc_sse;

  // the first piece of a block starts from zero (the bias for SUM)
  logic [1:0][SAD_WIDTH-1:0] prior_sad;
  logic [1:0][SUM_WIDTH-1:0] prior_sum;
  logic [1:0][SSE_WIDTH-1:0] prior_sse;

  assign prior_sad = s2_first ? '0 : acc_sad;
  assign prior_sum = s2_first ? {{SUM_WIDTH{1'b0}}, SUM_BIAS} : acc_sum;
  assign prior_sse = s2_first ? '0 : acc_sse;

  logic [5:0][SAD_WIDTH-1:0]                  sad_acc_rows;
  logic [3:0][SUM_WIDTH-1:0]                  sum_acc_rows;
  logic [SSE_MID_ROWS+1:0][SSE_WIDTH-1:0]     sse_acc_rows;
  logic [1:0][SAD_WIDTH-1:0]                  sad_next;
  logic [1:0][SUM_WIDTH-1:0]                  sum_next;
  logic [1:0][SSE_WIDTH-1:0]                  sse_next;

  assign sad_acc_rows[0] = prior_sad[0];
  assign sad_acc_rows[1] = prior_sad[1];
  assign sad_acc_rows[2] = SAD_WIDTH'(s2_sad[0]);
  assign sad_acc_rows[3] = SAD_WIDTH'(s2_sad[1]);
  assign sad_acc_rows[4] = SAD_WIDTH'(s2_count[0]);
  assign sad_acc_rows[5] = SAD_WIDTH'(s2_count[1]);

  assign sum_acc_rows[0] = prior_sum[0];
  assign sum_acc_rows[1] = prior_sum[1];
  assign sum_acc_rows[2] = SUM_WIDTH'(s2_sum[0]);
  assign sum_acc_rows[3] = SUM_WIDTH'(s2_sum[1]);

  assign sse_acc_rows[0] = prior_sse[0];
  assign sse_acc_rows[1] = prior_sse[1];

  for (genvar r = 0; r < SSE_MID_ROWS; r++) begin : g_sse_extend
    assign sse_acc_rows[r + 2] = SSE_WIDTH'(s2_sse[r]);
  end

  carry_save_tree #(.ROWS(6), .WIDTH(SAD_WIDTH), .OUT_ROWS(2)) u_sad_acc (
    .rows    (sad_acc_rows),
    .reduced (sad_next)
  );

  carry_save_tree #(.ROWS(4), .WIDTH(SUM_WIDTH), .OUT_ROWS(2)) u_sum_acc (
    .rows    (sum_acc_rows),
    .reduced (sum_next)
  );

  carry_save_tree #(.ROWS(SSE_MID_ROWS + 2), .WIDTH(SSE_WIDTH), .OUT_ROWS(2)) u_sse_acc (
    .rows    (sse_acc_rows),
    .reduced (sse_next)
  );

  logic       s3_valid;
  logic       s3_clk;
  logic       s3_last;
  logic [3:0] s3_candidate;
  logic [5:0] s3_block;
  logic       s3_parity;

  always_ff @(posedge clk) begin
    if (reset)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    acc_sad      <= sad_next;
    acc_sum      <= sum_next;
    acc_sse      <= sse_next;
    s3_last      <= s2_last;
    s3_candidate <= s2_candidate;
    s3_block     <= s2_block;
    s3_parity    <= s2_parity;
  end

  // ==========================================================================
  // Stage 4: carry-propagate and output
  // ==========================================================================

  logic done;
  logic stat_clk;

  assign done = s3_valid & s3_last;

  always_ff @(posedge clk) begin
    if (reset)
      stat_valid <= 1'b0;
    else
      stat_valid <= done;
  end

  clock_gate u_stat_gate (
    .clk     (clk),
    .enable  (done),
    .scan_en (scan_en),
    .gclk    (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    stat.sad       <= acc_sad[0] + acc_sad[1];
    stat.sum       <= acc_sum[0] + acc_sum[1];
    stat.sse       <= acc_sse[0] + acc_sse[1];
    stat_candidate <= s3_candidate;
    stat_block     <= s3_block;
    stat_parity    <= s3_parity;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // pieces of one 8x8 arrive in order: a block starts only after the last one ended
  logic open_block;

  always_ff @(posedge clk) begin
    if (reset)
      open_block <= 1'b0;
    else if (piece_valid)
      open_block <= !piece_last;
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    piece_valid |-> (piece_first == !open_block));

endmodule
