// ============================================================================
// rate_estimator.sv
// Candidate rates and the MV cost table
// ============================================================================

module rate_estimator
  import ardrossan_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    mbist_en,

  input  logic                    hdr_valid,
  input  logic                    hdr_parity,
  input  cfg_t      [1:0]         cfg_active,
  input  header_t   [1:0]         parity_header,
  input  sb_list_t  [1:0]         sb_list,
  input  logic      [1:0]         list_ready,

  input  logic                    tbl_valid,
  input  logic                    tbl_write,
  input  logic      [7:0]         tbl_addr,
  input  logic      [11:0]        tbl_wdata,
  output logic                    tbl_ready,
  output logic                    tbl_rdata_valid,
  output logic      [11:0]        tbl_rdata,

  output logic      [1:0][11:0][21:0] lr,
  output logic      [1:0]         rates_ready,

  input  bist_op_t                bist_op,
  output logic                    bist_fail
);

  // bin 0..31 as is, then one bin per octave
  function automatic logic [5:0] mv_bin(input logic [14:0] magnitude);
    logic [5:0] result;
    result = {1'b0, magnitude[4:0]};
    for (int b = 5; b < 15; b++) begin
      if (magnitude[b])
        result = 6'(27 + b);
    end
    return result;
  endfunction

  // ZERO, NEAREST and NEAR go first because they need no table read
  function automatic logic [3:0] step_candidate(input logic [3:0] step);
    case (step)
      4'd0:    return 4'd0;
      4'd1:    return 4'd2;
      4'd2:    return 4'd4;
      4'd9:    return 4'd1;
      4'd10:   return 4'd3;
      4'd11:   return 4'd5;
      default: return step + 4'd3;
    endcase
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       busy;
  logic       active_parity;
  logic [1:0] started;
  logic       start;
  logic       start_parity;
  logic       finish;

  assign start_parity = list_ready[0] && !started[0] ? 1'b0 : 1'b1;
  assign start        = !busy && |(list_ready & ~started);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy        <= 1'b0;
      started     <= 2'b00;
      rates_ready <= 2'b00;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (hdr_valid && hdr_parity == 1'(p)) begin
          started[p]     <= 1'b0;
          rates_ready[p] <= 1'b0;
        end else begin
          if (start && start_parity == 1'(p))
            started[p] <= 1'b1;
          if (finish && active_parity == 1'(p))
            rates_ready[p] <= 1'b1;
        end
      end
    end
  end

  // The data selects take a copy of the parity of their own, because
  // active_parity also fans out to the control and the rate write.
  logic select_parity;

  always_ff @(posedge clk) begin
    if (start) begin
      active_parity <= start_parity;
      select_parity <= start_parity;
    end
  end

  // ==========================================================================
  // Superblock operands
  // ==========================================================================

  // Everything the rates read by parity is registered once, a cycle after
  // start, so that no arithmetic follows the parity select.
  logic                    select_valid;
  mv_t         [2:0]       select_newmv;
  mv_t         [2:0]       select_nearest;
  logic        [3:0][7:0]  select_mode_row;
  logic        [2:0][7:0]  select_ref_row;
  logic                    table_stream;
  logic        [11:0]      lambda;

  always_ff @(posedge clk) begin
    if (reset)
      select_valid <= 1'b0;
    else
      select_valid <= start;
  end

  // Cost tables are padded to powers of two, so mode context 7 and
  // reference context 3 read 0.
  logic [7:0][3:0][7:0] mode_cost_table;
  logic [3:0][2:0][7:0] ref_cost_table;

  assign mode_cost_table = {32'd0, cfg_active[select_parity].mode_cost};
  assign ref_cost_table  = {24'd0, cfg_active[select_parity].ref_cost};

  always_ff @(posedge clk) begin
    if (select_valid) begin
      select_newmv    <= parity_header[select_parity].newmv;
      select_nearest  <= sb_list[select_parity].nearest;
      select_mode_row <= mode_cost_table[sb_list[select_parity].mode_ctx];
      select_ref_row  <= ref_cost_table[sb_list[select_parity].ref_ctx];
      table_stream    <= parity_header[select_parity].stream;
      lambda          <= cfg_active[select_parity].lambda;
    end
  end

  // ==========================================================================
  // NEWMV difference bins
  // ==========================================================================

  logic                   difference_valid;
  logic                   magnitude_valid;
  logic                   bin_valid;
  logic        [5:0][15:0] difference;
  logic        [5:0][14:0] magnitude;
  logic        [5:0][5:0]  bin;
  logic        [7:0][5:0]  bin_table;

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
      magnitude_valid  <= 1'b0;
      bin_valid        <= 1'b0;
    end else begin
      difference_valid <= select_valid;
      magnitude_valid  <= difference_valid;
      bin_valid        <= magnitude_valid;
    end
  end

  // index 2r + c: reference r, c = 0 row, 1 column
  always_ff @(posedge clk) begin
    if (difference_valid) begin
      for (int r = 0; r < 3; r++) begin
        difference[2*r]     <= 16'(select_newmv[r].row) - 16'(select_nearest[r].row);
        difference[2*r + 1] <= 16'(select_newmv[r].col) - 16'(select_nearest[r].col);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      for (int i = 0; i < 6; i++)
        magnitude[i] <= difference[i][15] ? 15'(-difference[i]) : difference[i][14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      for (int i = 0; i < 6; i++)
        bin[i] <= mv_bin(magnitude[i]);
    end
  end

  // padded so that read indices 6 and 7 give a defined address
  assign bin_table = {12'd0, bin};

  // ==========================================================================
  // Table port
  // ==========================================================================

  // A configuration request always wins the port in the cycle after it
  // arrives, so the table takes one request a cycle and tbl_ready only
  // follows reset.
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [11:0] request_wdata;

  // rate reads still to issue
  logic        read_pending;
  logic [2:0]  read_index;

  logic        grant_request;
  logic        grant_read;

  assign grant_request = request_valid;
  assign grant_read    = !request_valid && read_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      tbl_ready     <= 1'b0;
    end else begin
      request_valid <= tbl_valid;
      tbl_ready     <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_valid) begin
      request_write <= tbl_write;
      request_addr  <= tbl_addr;
      request_wdata <= tbl_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_index   <= 3'd0;
    end else if (start) begin
      read_index <= 3'd0;
    end else if (bin_valid) begin
      read_pending <= 1'b1;
    end else if (grant_read) begin
      read_pending <= (read_index != 3'd5);
      read_index   <= read_index + 3'd1;
    end
  end

  // macro request registers
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [11:0] table_wdata;
  logic        table_rate;
  logic [2:0]  table_index;
  // only bits [11:0] of a table word are stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset)
      table_ce <= 1'b0;
    else
      table_ce <= grant_request || grant_read;
  end

  always_ff @(posedge clk) begin
    if (grant_request) begin
      table_we    <= request_write;
      table_addr  <= request_addr;
      table_wdata <= request_wdata;
      table_rate  <= 1'b0;
    end else if (grant_read) begin
      table_we    <= 1'b0;
      table_addr  <= {table_stream, read_index[0], bin_table[read_index]};
      table_rate  <= 1'b1;
      table_index <= read_index;
    end
  end

  sram_256x32 u_table (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (table_ce),
    .func_we    (table_we),
    .func_addr  (table_addr),
    .func_wdata ({20'd0, table_wdata}),
    .rdata      (table_rdata),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail)
  );

  // read returns, two cycles after the request
  logic [1:0]      return_valid;
  logic [1:0]      return_rate;
  logic [1:0][2:0] return_index;

  always_ff @(posedge clk) begin
    if (reset)
      return_valid <= 2'b00;
    else
      return_valid <= {return_valid[0], table_ce && !table_we};
  end

  always_ff @(posedge clk) begin
    return_rate  <= {return_rate[0], table_rate};
    return_index <= {return_index[0], table_index};
  end

  always_ff @(posedge clk) begin
    if (reset)
      tbl_rdata_valid <= 1'b0;
    else
      tbl_rdata_valid <= return_valid[1] && !return_rate[1];
  end

  always_ff @(posedge clk) begin
    if (return_valid[1] && !return_rate[1])
      tbl_rdata <= table_rdata[11:0];
  end

  // MV rate per reference, row cost plus column cost
  logic [2:0][11:0] row_cost;
  logic [2:0][12:0] mv_rate;
  logic [2:0]       mv_rate_valid;
  logic [1:0]       return_ref;

  // reference 3 reads 0 from the padded tables
  logic [3:0][11:0] row_cost_table;
  logic [3:0][12:0] mv_rate_table;
  logic [3:0]       mv_rate_valid_table;

  assign return_ref          = 2'(return_index[1] >> 1);
  assign row_cost_table      = {12'd0, row_cost};
  assign mv_rate_table       = {13'd0, mv_rate};
  assign mv_rate_valid_table = {1'b0, mv_rate_valid};

  always_ff @(posedge clk) begin
    if (return_valid[1] && return_rate[1]) begin
      if (!return_index[1][0])
        row_cost[return_ref] <= table_rdata[11:0];
      else
        mv_rate[return_ref] <= 13'(row_cost_table[return_ref]) + 13'(table_rdata[11:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      mv_rate_valid <= 3'b000;
    else if (start)
      mv_rate_valid <= 3'b000;
    else if (return_valid[1] && return_rate[1] && return_index[1][0])
      mv_rate_valid[return_ref] <= 1'b1;
  end

  // ==========================================================================
  // Rates
  // ==========================================================================

  logic       issue_active;
  logic [3:0] step;
  logic [3:0] issue_candidate;
  logic       issue;

  assign issue = issue_active
              && (candidate_mode(issue_candidate) != MODE_NEW
               || mv_rate_valid_table[candidate_ref(issue_candidate)]);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
      step         <= 4'd0;
    end else if (start) begin
      step         <= 4'd0;
    end else if (select_valid) begin
      issue_active <= 1'b1;
    end else if (issue) begin
      issue_active <= (step != 4'd11);
      step         <= step + 4'd1;
    end
  end

  // the candidate of the next step is decoded a cycle ahead
  always_ff @(posedge clk) begin
    if (start)
      issue_candidate <= step_candidate(4'd0);
    else if (issue)
      issue_candidate <= step_candidate(step + 4'd1);
  end

  // mode, reference and MV costs of the candidate
  logic        base_valid;
  logic        base_last;
  logic [3:0]  base_candidate;
  logic [7:0]  base_mode_rate;
  logic [7:0]  base_ref_rate;
  logic [12:0] base_mv_rate;
  logic [1:0]  issue_mode;
  logic [1:0]  issue_ref;

  assign issue_mode = candidate_mode(issue_candidate);
  assign issue_ref  = candidate_ref(issue_candidate);

  // reference 3 reads 0
  logic [3:0][7:0] ref_row_table;

  assign ref_row_table = {8'd0, select_ref_row};

  always_ff @(posedge clk) begin
    if (reset)
      base_valid <= 1'b0;
    else
      base_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      base_last      <= (step == 4'd11);
      base_candidate <= issue_candidate;
      base_mode_rate <= select_mode_row[issue_mode];
      base_ref_rate  <= ref_row_table[issue_ref];
      base_mv_rate   <= (issue_mode == MODE_NEW) ? mv_rate_table[issue_ref] : 13'd0;
    end
  end

  // whole rate
  logic        rate_valid;
  logic        rate_last;
  logic [3:0]  rate_candidate;
  logic [13:0] rate;

  always_ff @(posedge clk) begin
    if (reset)
      rate_valid <= 1'b0;
    else
      rate_valid <= base_valid;
  end

  always_ff @(posedge clk) begin
    if (base_valid) begin
      rate_last      <= base_last;
      rate_candidate <= base_candidate;
      rate           <= 14'(base_mode_rate) + 14'(base_ref_rate) + 14'(base_mv_rate);
    end
  end

  // LAMBDA times rate, four 12x4 partial products
  logic             product_valid;
  logic             product_last;
  logic [3:0]       product_candidate;
  logic [3:0][15:0] partial;

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= rate_valid;
  end

  always_ff @(posedge clk) begin
    if (rate_valid) begin
      product_last      <= rate_last;
      product_candidate <= rate_candidate;
      partial[0]        <= 16'(lambda) * 16'(rate[3:0]);
      partial[1]        <= 16'(lambda) * 16'(rate[7:4]);
      partial[2]        <= 16'(lambda) * 16'(rate[11:8]);
      partial[3]        <= 16'(lambda) * 16'(rate[13:12]);
    end
  end

  // pair sums
  logic        sum_valid;
  logic        sum_last;
  logic [3:0]  sum_candidate;
  logic [19:0] sum_low;
  logic [17:0] sum_high;

  always_ff @(posedge clk) begin
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_last      <= product_last;
      sum_candidate <= product_candidate;
      sum_low       <= 20'(partial[0]) + {partial[1], 4'd0};
      sum_high      <= 18'(partial[2]) + {partial[3][13:0], 4'd0};
    end
  end

  // final sum, LR = (LAMBDA * R) >> 4
  logic [21:0] scaled;

  assign scaled  = 22'((26'(sum_low) + {sum_high, 8'd0}) >> 4);
  assign finish  = sum_valid && sum_last;

  always_ff @(posedge clk) begin
    if (sum_valid)
      lr[active_parity][sum_candidate] <= scaled;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      // a header never clears a parity whose rates are being made
      assert (!(hdr_valid && busy && hdr_parity == active_parity));
      // LAMBDA * R stays inside 26 bits
      assert (!(rate_valid && rate > 14'd8700));
    end
  end

endmodule
