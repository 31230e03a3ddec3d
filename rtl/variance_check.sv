// ============================================================================
// variance_check.sv
// Split flags from N*SSE - SUM^2 against thresholds
// ============================================================================

module variance_check #(
  parameter int LOG2N = 8,
  parameter int SUM_W = 17,
  parameter int SSE_W = 24,
  parameter int TAG_W = 9
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic signed [SUM_W-1:0] in_sum,
  input  logic        [SSE_W-1:0] in_sse,
  input  logic [15:0]             var_low,
  input  logic [15:0]             var_high,
  input  logic [TAG_W-1:0]        in_tag,

  output logic                    force_split,
  output logic                    forbid_split,
  output logic [TAG_W-1:0]        out_tag
);

  // |SUM| stays below N * 255 < 2^(SUM_W-1), so the magnitude needs one bit
  // less than the signed sum. It is squared in three chunks.
  localparam int MAG_W   = SUM_W - 1;
  localparam int CHUNK   = (MAG_W + 2) / 3;
  localparam int SQ_W    = 6 * CHUNK;
  localparam int SQ_LO   = SQ_W / 2;
  localparam int DIFF_W  = SSE_W + 1;
  localparam int VAR_LO  = 8;
  localparam int SSE_HI  = LOG2N + VAR_LO;
  localparam int CMP_W   = (SSE_W + LOG2N > SQ_W) ? SSE_W + LOG2N : SQ_W;
  localparam int CMP_LO  = CMP_W / 2;

  // The flags use V > N^2 * HIGH  <=>  N * (SSE - N * HIGH) > SUM^2 (and
  // likewise for LOW), which keeps every term below 2^CMP_W. N * HIGH is a
  // shift, so SSE - N * HIGH only subtracts at bits LOG2N and up. That
  // subtraction runs beside the square, one byte in stage 2 and the rest
  // in stage 3.

  logic [5:1] valid;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[4:1], in_valid};
  end

  // ------------------------------------------------------------------------
  // Stage 1: magnitude
  // ------------------------------------------------------------------------

  logic [MAG_W-1:0]  mag1;
  logic [SSE_W-1:0]  sse1;
  logic [TAG_W-1:0]  tag1;

  logic [MAG_W-1:0]  sum_abs;

  assign sum_abs = in_sum[SUM_W-1] ? MAG_W'(-in_sum) : MAG_W'(in_sum);

  logic gclk1;

  clock_gate u_gate1 (.clk (clk), .enable (in_valid), .scan_en (scan_en), .gclk (gclk1));

  always_ff @(posedge gclk1) begin
    mag1 <= sum_abs;
    sse1 <= in_sse;
    tag1 <= in_tag;
  end

  // ------------------------------------------------------------------------
  // Stage 2: chunk products
  // ------------------------------------------------------------------------

  logic [CHUNK-1:0]   chunk0;
  logic [CHUNK-1:0]   chunk1;
  logic [CHUNK-1:0]   chunk2;
  logic [3*CHUNK-1:0] mag_wide;

  assign mag_wide = (3*CHUNK)'(mag1);
  assign chunk0   = mag_wide[CHUNK-1:0];
  assign chunk1   = mag_wide[2*CHUNK-1:CHUNK];
  assign chunk2   = mag_wide[3*CHUNK-1:2*CHUNK];

  logic [2*CHUNK-1:0] p00;
  logic [2*CHUNK-1:0] p01;
  logic [2*CHUNK-1:0] p02;
  logic [2*CHUNK-1:0] p11;
  logic [2*CHUNK-1:0] p12;
  logic [2*CHUNK-1:0] p22;
  logic [LOG2N-1:0]     sse_lo2;
  logic [SSE_W-1:SSE_HI] sse_hi2;
  logic [TAG_W-1:0]   tag2;
  logic [VAR_LO:0]    high_lo2;
  logic [VAR_LO:0]    low_lo2;

  // The thresholds come from batch registers that hold for at least 15
  // cycles after the sums arrive, so stages 2 and 3 read them rather than
  // carry them.
  logic gclk2;

  clock_gate u_gate2 (.clk (clk), .enable (valid[1]), .scan_en (scan_en), .gclk (gclk2));

  always_ff @(posedge gclk2) begin
    p00        <= (2*CHUNK)'(chunk0) * (2*CHUNK)'(chunk0);
    p01        <= (2*CHUNK)'(chunk0) * (2*CHUNK)'(chunk1);
    p02        <= (2*CHUNK)'(chunk0) * (2*CHUNK)'(chunk2);
    p11        <= (2*CHUNK)'(chunk1) * (2*CHUNK)'(chunk1);
    p12        <= (2*CHUNK)'(chunk1) * (2*CHUNK)'(chunk2);
    p22        <= (2*CHUNK)'(chunk2) * (2*CHUNK)'(chunk2);
    high_lo2   <= {1'b0, sse1[SSE_HI-1:LOG2N]} - {1'b0, var_high[VAR_LO-1:0]};
    low_lo2    <= {1'b0, sse1[SSE_HI-1:LOG2N]} - {1'b0, var_low[VAR_LO-1:0]};
    sse_lo2    <= sse1[LOG2N-1:0];
    sse_hi2    <= sse1[SSE_W-1:SSE_HI];
    tag2       <= tag1;
  end

  // ------------------------------------------------------------------------
  // Stage 3: three rows to two, low half added
  // ------------------------------------------------------------------------

  // The square is p00 + p11<<2C + p22<<4C (no overlap, one row), plus
  // p01<<(C+1) + p12<<(3C+1) (one row), plus p02<<(2C+1).
  logic [SQ_W-1:0] row1;
  logic [SQ_W-1:0] row2;
  logic [SQ_W-1:0] row3;
  logic [SQ_W-1:0] save_sum;
  logic [SQ_W-1:0] save_carry;

  assign row1       = {p22, p11, p00};
  assign row2       = SQ_W'({p12, p01, (CHUNK+1)'(0)});
  assign row3       = SQ_W'({p02, (2*CHUNK+1)'(0)});
  assign save_sum   = row1 ^ row2 ^ row3;
  assign save_carry = SQ_W'({(row1 & row2) | (row1 & row3) | (row2 & row3), 1'b0});

  // upper threshold bytes, less the borrow of the lower ones
  localparam int UP_W = SSE_W - SSE_HI;

  logic [UP_W:0]       high_up;
  logic [UP_W:0]       low_up;

  assign high_up = {1'b0, sse_hi2} - (UP_W+1)'(var_high[15:VAR_LO])
                 - (UP_W+1)'(high_lo2[VAR_LO]);
  assign low_up  = {1'b0, sse_hi2} - (UP_W+1)'(var_low[15:VAR_LO])
                 - (UP_W+1)'(low_lo2[VAR_LO]);

  logic [SQ_LO:0]      square_lo3;
  logic [SQ_W-1:SQ_LO] sum_hi3;
  logic [SQ_W-1:SQ_LO] carry_hi3;
  logic [DIFF_W-1:0]   diff_high3;
  logic [DIFF_W-1:0]   diff_low3;
  logic [TAG_W-1:0]    tag3;

  logic gclk3;

  clock_gate u_gate3 (.clk (clk), .enable (valid[2]), .scan_en (scan_en), .gclk (gclk3));

  always_ff @(posedge gclk3) begin
    square_lo3 <= (SQ_LO+1)'(save_sum[SQ_LO-1:0]) + (SQ_LO+1)'(save_carry[SQ_LO-1:0]);
    sum_hi3    <= save_sum[SQ_W-1:SQ_LO];
    carry_hi3  <= save_carry[SQ_W-1:SQ_LO];
    diff_high3 <= {high_up, high_lo2[VAR_LO-1:0], sse_lo2};
    diff_low3  <= {low_up, low_lo2[VAR_LO-1:0], sse_lo2};
    tag3       <= tag2;
  end

  // ------------------------------------------------------------------------
  // Stage 4: high half added
  // ------------------------------------------------------------------------

  logic [SQ_W-1:0]   square4;
  logic [DIFF_W-1:0] diff_high4;
  logic [DIFF_W-1:0] diff_low4;
  logic [TAG_W-1:0]  tag4;

  logic gclk4;

  clock_gate u_gate4 (.clk (clk), .enable (valid[3]), .scan_en (scan_en), .gclk (gclk4));

  always_ff @(posedge gclk4) begin
    square4[SQ_LO-1:0]    <= square_lo3[SQ_LO-1:0];
    square4[SQ_W-1:SQ_LO] <= sum_hi3 + carry_hi3 + (SQ_W-SQ_LO)'(square_lo3[SQ_LO]);
    diff_high4            <= diff_high3;
    diff_low4             <= diff_low3;
    tag4                  <= tag3;
  end

  // ------------------------------------------------------------------------
  // Stage 5: half-word compares
  // ------------------------------------------------------------------------

  logic [CMP_W-1:0] square_wide;
  logic [CMP_W-1:0] high_term;
  logic [CMP_W-1:0] low_term;

  assign square_wide = CMP_W'(square4);
  assign high_term   = CMP_W'({diff_high4[SSE_W-1:0], LOG2N'(0)});
  assign low_term    = CMP_W'({diff_low4[SSE_W-1:0], LOG2N'(0)});

  logic              high_positive5;
  logic              low_negative5;
  logic              high_gt_hi5;
  logic              high_eq_hi5;
  logic              high_gt_lo5;
  logic              low_lt_hi5;
  logic              low_eq_hi5;
  logic              low_lt_lo5;
  logic [TAG_W-1:0]  tag5;

  logic gclk5;

  clock_gate u_gate5 (.clk (clk), .enable (valid[4]), .scan_en (scan_en), .gclk (gclk5));

  always_ff @(posedge gclk5) begin
    high_positive5 <= !diff_high4[DIFF_W-1] && diff_high4 != '0;
    low_negative5  <= diff_low4[DIFF_W-1];
    high_gt_hi5    <= high_term[CMP_W-1:CMP_LO] > square_wide[CMP_W-1:CMP_LO];
    high_eq_hi5    <= high_term[CMP_W-1:CMP_LO] == square_wide[CMP_W-1:CMP_LO];
    high_gt_lo5    <= high_term[CMP_LO-1:0] > square_wide[CMP_LO-1:0];
    low_lt_hi5     <= low_term[CMP_W-1:CMP_LO] < square_wide[CMP_W-1:CMP_LO];
    low_eq_hi5     <= low_term[CMP_W-1:CMP_LO] == square_wide[CMP_W-1:CMP_LO];
    low_lt_lo5     <= low_term[CMP_LO-1:0] < square_wide[CMP_LO-1:0];
    tag5           <= tag4;
  end

  // ------------------------------------------------------------------------
  // Stage 6: flags
  // ------------------------------------------------------------------------

  logic gclk6;

  clock_gate u_gate6 (.clk (clk), .enable (valid[5]), .scan_en (scan_en), .gclk (gclk6));

  always_ff @(posedge gclk6) begin
    force_split  <= high_positive5 && (high_gt_hi5 || (high_eq_hi5 && high_gt_lo5));
    forbid_split <= low_negative5 || low_lt_hi5 || (low_eq_hi5 && low_lt_lo5);
    out_tag      <= tag5;
  end

endmodule
