// ============================================================================
// partition_decision.sv
// Partition choice of one square block
// ============================================================================

module partition_decision
  import ardrossan_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              prepare,         // lambda and part_cost valid, a cycle before start
  input  logic              start,
  input  logic [1:0]        start_size,      // record size code of the square
  input  logic [3:0]        start_index,
  input  logic [25:0]       cost_whole,
  input  logic [25:0]       cost_top,
  input  logic [25:0]       cost_bottom,
  input  logic [25:0]       cost_left,
  input  logic [25:0]       cost_right,
  input  logic              force_split,
  input  logic              forbid_split,
  input  logic [3:0][25:0]  child_cost,      // zero for outside children
  input  logic              outside,
  input  logic              has_rows,
  input  logic              has_cols,
  input  logic [11:0]       lambda,
  input  logic [3:0][7:0]   part_cost,       // none, horz, vert, split

  output logic              done,
  output logic [1:0]        done_size,
  output logic [3:0]        done_index,
  output logic [1:0]        done_partition,
  output logic [25:0]       done_cost
);

  localparam logic [25:0] COST_MAX = '1;

  function automatic logic [25:0] add_sat(input logic [25:0] a, input logic [25:0] b);
    logic [26:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[26] ? COST_MAX : sum[25:0];
  endfunction

  logic [4:1] valid;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[3:1], start};
  end

  // ------------------------------------------------------------------------
  // Stage 0: rate digit products
  // ------------------------------------------------------------------------

  // LAMBDA times each two-bit digit of the partition costs, taken in the
  // cycle before start, while the square's own costs are still arriving.
  logic [3:0][3:0][13:0] digit0;   // [type][digit]

  logic gclk0;

  clock_gate u_gate0 (.clk (clk), .enable (prepare), .scan_en (scan_en), .gclk (gclk0));

  always_ff @(posedge gclk0) begin
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 4; k++)
        digit0[t][k] <= 14'(lambda) * 14'(part_cost[t][2*k +: 2]);
  end

  // ------------------------------------------------------------------------
  // Stage 1: rate nibble products, pair sums, allowed set
  // ------------------------------------------------------------------------

  logic [3:0]        allowed;
  logic [3:0]        allowed1;
  logic [3:0][15:0]  rate_lo1;
  logic [3:0][15:0]  rate_hi1;
  logic [25:0]       whole1;
  logic [25:0]       horz1;
  logic [25:0]       vert1;
  logic [25:0]       split_a1;
  logic [25:0]       split_b1;
  logic              outside1;
  logic [1:0]        size1;
  logic [3:0]        index1;

  // edge set, then the variance rule
  logic [3:0] edge_set;

  assign edge_set = {1'b1, has_rows, has_cols, has_rows && has_cols};

  always_comb begin
    if (force_split)
      allowed = 4'b1000;
    else if (forbid_split && edge_set != 4'b1000)
      allowed = edge_set & 4'b0111;
    else
      allowed = edge_set;
  end

  logic gclk1;

  clock_gate u_gate1 (.clk (clk), .enable (start), .scan_en (scan_en), .gclk (gclk1));

  always_ff @(posedge gclk1) begin
    for (int t = 0; t < 4; t++) begin
      rate_lo1[t] <= 16'(digit0[t][0]) + {digit0[t][1], 2'b00};
      rate_hi1[t] <= 16'(digit0[t][2]) + {digit0[t][3], 2'b00};
    end
    whole1   <= cost_whole;
    horz1    <= add_sat(cost_top, has_rows ? cost_bottom : 26'd0);
    vert1    <= add_sat(cost_left, has_cols ? cost_right : 26'd0);
    split_a1 <= add_sat(child_cost[0], child_cost[1]);
    split_b1 <= add_sat(child_cost[2], child_cost[3]);
    allowed1 <= allowed;
    outside1 <= outside;
    size1    <= start_size;
    index1   <= start_index;
  end

  // ------------------------------------------------------------------------
  // Stage 2: partition rates, children total
  // ------------------------------------------------------------------------

  // (lambda * cost) >> 4 = hi + (lo >> 4), since hi carries a factor of 16
  logic [3:0][15:0] rate2;
  logic [25:0]      whole2;
  logic [25:0]      horz2;
  logic [25:0]      vert2;
  logic [25:0]      split2;
  logic [3:0]       allowed2;
  logic             outside2;
  logic [1:0]       size2;
  logic [3:0]       index2;

  logic gclk2;

  clock_gate u_gate2 (.clk (clk), .enable (valid[1]), .scan_en (scan_en), .gclk (gclk2));

  always_ff @(posedge gclk2) begin
    for (int t = 0; t < 4; t++)
      rate2[t] <= rate_hi1[t] + 16'(rate_lo1[t][15:4]);
    whole2   <= whole1;
    horz2    <= horz1;
    vert2    <= vert1;
    split2   <= add_sat(split_a1, split_b1);
    allowed2 <= allowed1;
    outside2 <= outside1;
    size2    <= size1;
    index2   <= index1;
  end

  // ------------------------------------------------------------------------
  // Stage 3: partition costs
  // ------------------------------------------------------------------------

  logic [3:0][25:0] total3;
  logic [3:0]       allowed3;
  logic             outside3;
  logic [1:0]       size3;
  logic [3:0]       index3;

  logic gclk3;

  clock_gate u_gate3 (.clk (clk), .enable (valid[2]), .scan_en (scan_en), .gclk (gclk3));

  always_ff @(posedge gclk3) begin
    total3[PART_NONE]  <= add_sat(whole2, 26'(rate2[PART_NONE]));
    total3[PART_HORZ]  <= add_sat(horz2, 26'(rate2[PART_HORZ]));
    total3[PART_VERT]  <= add_sat(vert2, 26'(rate2[PART_VERT]));
    total3[PART_SPLIT] <= add_sat(split2, 26'(rate2[PART_SPLIT]));
    allowed3 <= allowed2;
    outside3 <= outside2;
    size3    <= size2;
    index3   <= index2;
  end

  // ------------------------------------------------------------------------
  // Stage 4: least cost, ties to the earlier type
  // ------------------------------------------------------------------------

  logic [3:0][3:0] not_above;   // [i][j]: total i <= total j
  logic [3:0]      wins;
  logic [1:0]      choice;

  always_comb begin
    not_above = '0;
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++) begin
        not_above[i][j] = total3[i] <= total3[j];
        not_above[j][i] = !not_above[i][j];
      end
    for (int i = 0; i < 4; i++) begin
      wins[i] = allowed3[i];
      for (int j = 0; j < 4; j++)
        if (j != i && allowed3[j] && !not_above[i][j])
          wins[i] = 1'b0;
    end
    if (wins[PART_NONE])
      choice = PART_NONE;
    else if (wins[PART_HORZ])
      choice = PART_HORZ;
    else if (wins[PART_VERT])
      choice = PART_VERT;
    else
      choice = PART_SPLIT;
  end

  logic gclk4;

  clock_gate u_gate4 (.clk (clk), .enable (valid[3]), .scan_en (scan_en), .gclk (gclk4));

  // An outside square sends no record and adds nothing to its parent.
  always_ff @(posedge gclk4) begin
    done_size      <= size3;
    done_index     <= index3;
    done_partition <= outside3 ? PART_NONE : choice;
    done_cost      <= outside3 ? 26'd0 : total3[choice];
  end

  assign done = valid[4];

endmodule
