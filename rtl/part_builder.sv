// ============================================================================
// part_builder.sv
// Block part sums and costs from one 16x16
// ============================================================================

module part_builder
  import ardrossan_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                in_valid,
  input  stat8_t [1:0][3:0]   in_stat,      // [set][quadrant]
  input  logic [1:0][3:0]     in_select,    // set of the batch, 8x8 inside the frame
  input  logic [21:0]         in_lr,
  input  logic [8:0]          in_tag,       // {parity, candidate, 16x16 index}

  // 8x8 and 16x16 halves (top, bottom, left, right), two cycles after input
  output logic [3:0][25:0]    cost8,
  output logic [4:1][25:0]    cost16_half,
  output logic [8:0]          tag_local,

  // 16x16 whole, three cycles after input
  output logic [25:0]         cost16_whole,
  output logic [8:0]          tag16_whole,

  // whole-square sums for the variance flags
  output logic                square16_valid,
  output logic signed [16:0]  sum16,
  output logic        [23:0]  sse16,
  output logic                square32_valid,
  output logic signed [18:0]  sum32,
  output logic        [25:0]  sse32,
  output logic                square64_valid,
  output logic signed [20:0]  sum64,
  output logic        [27:0]  sse64,

  // 32x32 and 64x64 parts (whole, top, bottom, left, right)
  output logic [4:0][25:0]    cost32,
  output logic [8:0]          tag32,
  output logic [4:0][25:0]    cost64,
  output logic [8:0]          tag64
);

  // SAD sums stay below 2^20 and LR below 2^22, so a part cost never reaches
  // the 26-bit saturation limit and the cost adders carry no clamp. LR
  // travels down the stages with its batch, so that no one register feeds
  // every cost adder.

  logic [4:1] valid;
  logic       last32_2;
  logic       last32_3;
  logic       last64_3;
  logic       last64_4;

  // ------------------------------------------------------------------------
  // Stage 1: set selected and outside blocks zeroed in one AND-OR, pair sums
  // ------------------------------------------------------------------------

  stat8_t [3:0] masked;

  for (genvar q = 0; q < 4; q++) begin : g_mask
    assign masked[q] = (in_stat[0][q] & {$bits(stat8_t){in_select[0][q]}})
                     | (in_stat[1][q] & {$bits(stat8_t){in_select[1][q]}});
  end

  // The four signed sums go through two rows of full adders, and only the
  // low byte of the two rows that remain is added here, so the sum's carry
  // chain is split between stages 1 and 2. The total fits in 17 bits, so
  // the carries dropped at the top leave it exact.
  logic [3:0][16:0]    sum_wide;
  logic [16:0]         sum_row_a;
  logic [16:0]         carry_row_a;
  logic [16:0]         sum_row_b;
  logic [16:0]         carry_row_b;

  for (genvar q = 0; q < 4; q++) begin : g_sum_wide
    assign sum_wide[q] = 17'(masked[q].sum);
  end

  assign sum_row_a   = sum_wide[0] ^ sum_wide[1] ^ sum_wide[2];
  assign carry_row_a = {(sum_wide[0][15:0] & sum_wide[1][15:0])
                        | (sum_wide[0][15:0] & sum_wide[2][15:0])
                        | (sum_wide[1][15:0] & sum_wide[2][15:0]), 1'b0};
  assign sum_row_b   = sum_row_a ^ carry_row_a ^ sum_wide[3];
  assign carry_row_b = {(sum_row_a[15:0] & carry_row_a[15:0])
                        | (sum_row_a[15:0] & sum_wide[3][15:0])
                        | (carry_row_a[15:0] & sum_wide[3][15:0]), 1'b0};

  logic [3:0][13:0]    sad8_1;
  logic [8:0]          sum_low_1;
  logic [16:8]         sum_high_1;
  logic [16:8]         carry_high_1;
  logic [22:0]         top_sse_1;
  logic [22:0]         bottom_sse_1;
  logic [4:1][14:0]    half_sad_1;
  logic [21:0]         lr_1;
  logic [8:0]          tag_1;

  logic gclk1;

  clock_gate u_gate1 (.clk (clk), .enable (in_valid), .scan_en (scan_en), .gclk (gclk1));

  always_ff @(posedge gclk1) begin
    for (int q = 0; q < 4; q++)
      sad8_1[q] <= masked[q].sad;
    half_sad_1[1] <= 15'(masked[0].sad) + 15'(masked[1].sad);
    half_sad_1[2] <= 15'(masked[2].sad) + 15'(masked[3].sad);
    half_sad_1[3] <= 15'(masked[0].sad) + 15'(masked[2].sad);
    half_sad_1[4] <= 15'(masked[1].sad) + 15'(masked[3].sad);
    sum_low_1     <= 9'(sum_row_b[7:0]) + 9'(carry_row_b[7:0]);
    sum_high_1    <= sum_row_b[16:8];
    carry_high_1  <= carry_row_b[16:8];
    top_sse_1     <= 23'(masked[0].sse) + 23'(masked[1].sse);
    bottom_sse_1  <= 23'(masked[2].sse) + 23'(masked[3].sse);
    lr_1          <= in_lr;
    tag_1         <= in_tag;
  end

  // ------------------------------------------------------------------------
  // Stage 2: 8x8 and half costs, 16x16 whole
  // ------------------------------------------------------------------------

  logic [15:0] whole16_sad;
  logic [21:0] lr_2;
  logic [8:0]  tag_2;

  logic gclk2;

  clock_gate u_gate2 (.clk (clk), .enable (valid[1]), .scan_en (scan_en), .gclk (gclk2));

  always_ff @(posedge gclk2) begin
    for (int q = 0; q < 4; q++)
      cost8[q] <= 26'(sad8_1[q]) + 26'(lr_1);
    for (int t = 1; t < 5; t++)
      cost16_half[t] <= 26'(half_sad_1[t]) + 26'(lr_1);
    whole16_sad <= 16'(half_sad_1[1]) + 16'(half_sad_1[2]);
    sum16       <= {sum_high_1 + carry_high_1 + 9'(sum_low_1[8]), sum_low_1[7:0]};
    sse16       <= 24'(top_sse_1) + 24'(bottom_sse_1);
    lr_2        <= lr_1;
    tag_2       <= tag_1;
  end

  assign tag_local      = tag_2;
  assign square16_valid = valid[2];

  // ------------------------------------------------------------------------
  // Stage 3: 16x16 whole cost, 32x32 accumulation
  // ------------------------------------------------------------------------

  // The running sums keep the first three 16x16 blocks of a 32x32, so the
  // fourth completes every 32x32 part with one add.
  logic [1:0]         sub32;
  logic [17:0]        run32_sad;
  logic signed [18:0] run32_sum;
  logic [25:0]        run32_sse;
  logic [15:0]        first32_sad;
  logic [15:0]        second32_sad;
  logic [15:0]        third32_sad;
  logic [16:0]        top32_sad;
  logic [16:0]        left32_sad;

  logic [17:0]        run32_sad_next;
  logic signed [18:0] run32_sum_next;
  logic [25:0]        run32_sse_next;

  assign sub32          = tag_2[1:0];
  assign run32_sad_next = (sub32 == 2'd0 ? 18'd0 : run32_sad) + 18'(whole16_sad);
  assign run32_sum_next = (sub32 == 2'd0 ? 19'sd0 : run32_sum) + 19'(sum16);
  assign run32_sse_next = (sub32 == 2'd0 ? 26'd0 : run32_sse) + 26'(sse16);

  logic [4:0][17:0] part32_sad;
  logic [21:0]      lr_3;
  logic [8:0]       tag_3;

  logic gclk3;

  clock_gate u_gate3 (.clk (clk), .enable (valid[2]), .scan_en (scan_en), .gclk (gclk3));

  always_ff @(posedge gclk3) begin
    cost16_whole <= 26'(whole16_sad) + 26'(lr_2);
    lr_3         <= lr_2;
    tag_3        <= tag_2;
    run32_sad    <= run32_sad_next;
    run32_sum    <= run32_sum_next;
    run32_sse    <= run32_sse_next;
    case (sub32)
      2'd0: first32_sad <= whole16_sad;
      2'd1: begin
        second32_sad <= whole16_sad;
        top32_sad    <= 17'(run32_sad_next);
      end
      2'd2: begin
        third32_sad <= whole16_sad;
        left32_sad  <= 17'(first32_sad) + 17'(whole16_sad);
      end
      default: begin
        part32_sad[0] <= run32_sad_next;
        part32_sad[1] <= 18'(top32_sad);
        part32_sad[2] <= 18'(third32_sad) + 18'(whole16_sad);
        part32_sad[3] <= 18'(left32_sad);
        part32_sad[4] <= 18'(second32_sad) + 18'(whole16_sad);
        sum32         <= run32_sum_next;
        sse32         <= run32_sse_next;
      end
    endcase
  end

  assign tag16_whole    = tag_3;
  assign square32_valid = valid[3] && last32_3;

  // ------------------------------------------------------------------------
  // Stage 4: 32x32 costs, 64x64 accumulation
  // ------------------------------------------------------------------------

  logic [1:0]         sub64;
  logic [19:0]        run64_sad;
  logic signed [20:0] run64_sum;
  logic [27:0]        run64_sse;
  logic [17:0]        first64_sad;
  logic [17:0]        second64_sad;
  logic [17:0]        third64_sad;
  logic [18:0]        top64_sad;
  logic [18:0]        left64_sad;

  logic [19:0]        run64_sad_next;
  logic signed [20:0] run64_sum_next;
  logic [27:0]        run64_sse_next;

  assign sub64          = tag_3[3:2];
  assign run64_sad_next = (sub64 == 2'd0 ? 20'd0 : run64_sad) + 20'(part32_sad[0]);
  assign run64_sum_next = (sub64 == 2'd0 ? 21'sd0 : run64_sum) + 21'(sum32);
  assign run64_sse_next = (sub64 == 2'd0 ? 28'd0 : run64_sse) + 28'(sse32);

  logic [4:0][19:0] part64_sad;
  logic [21:0]      lr_4;

  logic gclk4;

  clock_gate u_gate4 (.clk (clk), .enable (valid[3] && last32_3), .scan_en (scan_en), .gclk (gclk4));

  always_ff @(posedge gclk4) begin
    for (int t = 0; t < 5; t++)
      cost32[t] <= 26'(part32_sad[t]) + 26'(lr_3);
    lr_4      <= lr_3;
    tag32     <= tag_3;
    run64_sad <= run64_sad_next;
    run64_sum <= run64_sum_next;
    run64_sse <= run64_sse_next;
    case (sub64)
      2'd0: first64_sad <= part32_sad[0];
      2'd1: begin
        second64_sad <= part32_sad[0];
        top64_sad    <= 19'(run64_sad_next);
      end
      2'd2: begin
        third64_sad <= part32_sad[0];
        left64_sad  <= 19'(first64_sad) + 19'(part32_sad[0]);
      end
      default: begin
        part64_sad[0] <= run64_sad_next;
        part64_sad[1] <= 20'(top64_sad);
        part64_sad[2] <= 20'(third64_sad) + 20'(part32_sad[0]);
        part64_sad[3] <= 20'(left64_sad);
        part64_sad[4] <= 20'(second64_sad) + 20'(part32_sad[0]);
        sum64         <= run64_sum_next;
        sse64         <= run64_sse_next;
      end
    endcase
  end

  assign square64_valid = valid[4] && last64_4;

  // ------------------------------------------------------------------------
  // Stage 5: 64x64 costs
  // ------------------------------------------------------------------------

  logic gclk5;

  clock_gate u_gate5 (.clk (clk), .enable (valid[4] && last64_4), .scan_en (scan_en), .gclk (gclk5));

  always_ff @(posedge gclk5) begin
    for (int t = 0; t < 5; t++)
      cost64[t] <= 26'(part64_sad[t]) + 26'(lr_4);
    tag64 <= tag32;
  end

  // ------------------------------------------------------------------------
  // Stage valids
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      valid    <= '0;
      last32_3 <= 1'b0;
      last64_3 <= 1'b0;
      last64_4 <= 1'b0;
    end else begin
      valid    <= {valid[3:1], in_valid};
      last32_3 <= valid[2] && last32_2;
      last64_3 <= valid[2] && tag_2[3:0] == 4'd15;
      last64_4 <= valid[3] && last64_3;
    end
  end

  assign last32_2 = tag_2[1:0] == 2'd3;

endmodule
