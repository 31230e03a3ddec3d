// ============================================================================
// config_registers.sv
// Shadow and active configuration sets, table requests
// ============================================================================

module config_registers
  import ardrossan_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // requests from the ingress
  input  logic          cfg_req_valid,
  input  logic          cfg_req_write,
  input  logic          cfg_req_stream,
  input  logic [9:0]    cfg_req_addr,
  input  logic [31:0]   cfg_req_wdata,

  // header
  input  logic          hdr_valid,
  input  header_t       hdr,
  input  logic          hdr_parity,

  // active sets, by parity
  output cfg_t [1:0]    cfg_active,

  // NEWMV cost table port
  output logic          tbl_valid,
  output logic          tbl_write,
  output logic [7:0]    tbl_addr,
  output logic [11:0]   tbl_wdata,
  input  logic          tbl_ready,
  input  logic          tbl_rdata_valid,
  input  logic [11:0]   tbl_rdata,

  // responses
  output logic          cfg_rsp_valid,
  output logic [31:0]   cfg_rsp_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  // word 0 FRAME_SIZE, 1 LAMBDA, 2..4 VAR_16/32/64, 5..16 PART_COST,
  // 17..23 MODE_COST, 24..26 REF_COST
  localparam int WORDS = 27;

  // A table request takes two stages out, one to register and two back
  // before its effect on tbl_ready is seen, so the next request waits.
  localparam logic [2:0] TABLE_GAP = 3'd6;

  function automatic logic [9:0] word_address(input int r);
    if (r < 5)
      return 10'(r);
    if (r < 17)
      return 10'h010 + 10'(r - 5);
    if (r < 24)
      return 10'h020 + 10'(r - 17);
    return 10'h028 + 10'(r - 24);
  endfunction

  function automatic int word_width(input int r);
    if (r == 0)
      return 26;
    if (r == 1)
      return 12;
    if (r < 24)
      return 32;
    return 24;
  endfunction

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic             req_valid_q;
  logic             req_write_q;
  logic             req_stream_q;
  logic [6:0]       req_index_q;
  logic [31:0]      req_wdata_q;
  logic [WORDS-1:0] hit_q;
  logic             table_q;
  logic             ident_q;

  always_ff @(posedge clk) begin
    if (reset)
      req_valid_q <= 1'b0;
    else
      req_valid_q <= cfg_req_valid;
  end

  always_ff @(posedge clk) begin
    if (cfg_req_valid) begin
      req_write_q  <= cfg_req_write;
      req_stream_q <= cfg_req_stream;
      req_index_q  <= cfg_req_addr[6:0];
      req_wdata_q  <= cfg_req_wdata;
      table_q      <= cfg_req_addr[9:7] == 3'b010;
      ident_q      <= cfg_req_addr == 10'h3FF;
      for (int r = 0; r < WORDS; r++)
        hit_q[r] <= cfg_req_addr == word_address(r);
    end
  end

  // ==========================================================================
  // Shadow sets
  // ==========================================================================

  // one clock gate per word and stream
  logic [1:0][WORDS-1:0][31:0] word_value;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    for (genvar r = 0; r < WORDS; r++) begin : g_word
      localparam int         WIDTH = word_width(r);
      // The variance test is off after reset: high 0xFFFF, low 0.
      localparam logic [WIDTH-1:0] RESET_VALUE =
        (r == 0)           ? WIDTH'({13'd2160, 13'd3840}) :
        (r >= 2 && r <= 4) ? WIDTH'(32'hFFFF_0000)        : '0;

      logic             load;
      logic [WIDTH-1:0] data;
      logic [WIDTH-1:0] value;

      assign load = req_valid_q & req_write_q & (req_stream_q == 1'(s)) & hit_q[r];

      if (r == 0) begin : g_frame
        assign data          = {req_wdata_q[28:16], req_wdata_q[12:0]};
        assign word_value[s][r] = {3'd0, value[25:13], 3'd0, value[12:0]};
      end else begin : g_plain
        assign data          = req_wdata_q[WIDTH-1:0];
        assign word_value[s][r] = 32'(value);
      end

      config_word #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_word (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .load    (load),
        .data    (data),
        .value   (value)
      );
    end
  end

  cfg_t [1:0] shadow;

  for (genvar s = 0; s < 2; s++) begin : g_shadow
    assign shadow[s].width  = word_value[s][0][12:0];
    assign shadow[s].height = word_value[s][0][28:16];
    assign shadow[s].lambda = word_value[s][1][11:0];

    for (genvar i = 0; i < 3; i++) begin : g_variance
      assign shadow[s].var_low[i]  = word_value[s][2 + i][15:0];
      assign shadow[s].var_high[i] = word_value[s][2 + i][31:16];
    end

    for (genvar size = 0; size < 3; size++) begin : g_part_size
      for (genvar ctx = 0; ctx < 4; ctx++) begin : g_part_ctx
        assign shadow[s].part_cost[size][ctx] = word_value[s][5 + 4 * size + ctx];
      end
    end

    for (genvar ctx = 0; ctx < 7; ctx++) begin : g_mode
      assign shadow[s].mode_cost[ctx] = word_value[s][17 + ctx];
    end

    for (genvar ctx = 0; ctx < 3; ctx++) begin : g_ref
      assign shadow[s].ref_cost[ctx] = word_value[s][24 + ctx][23:0];
    end
  end

  // ==========================================================================
  // Active sets
  // ==========================================================================

  for (genvar p = 0; p < 2; p++) begin : g_active
    logic active_clk;
    cfg_t active_set;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (hdr_valid & (hdr_parity == 1'(p))),
      .scan_en (scan_en),
      .gclk    (active_clk)
    );

    always_ff @(posedge active_clk)
      active_set <= shadow[hdr.stream];

    assign cfg_active[p] = active_set;
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // one-hot select from the registered decode, then an AND-OR over the words
  logic        register_read;
  logic [31:0] read_data;

  assign register_read = req_valid_q & !req_write_q & !table_q;

  always_comb begin
    read_data = ident_q ? IDENT_VALUE : 32'd0;
    for (int r = 0; r < WORDS; r++)
      read_data = read_data | ({32{hit_q[r]}} & word_value[req_stream_q][r]);
  end

  // ==========================================================================
  // Table requests
  // ==========================================================================

  // At most one request is in flight. A write is acknowledged on the
  // response port when it leaves, which holds the ingress until then.
  logic       table_pending;
  logic       table_wait_read;
  logic [2:0] table_guard;
  logic       table_issue;
  logic       table_ack;
  logic       table_data;

  assign table_issue = table_pending & tbl_ready & (table_guard == 3'd0);
  assign table_ack   = table_issue & tbl_write;
  assign table_data  = tbl_rdata_valid & table_wait_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_pending   <= 1'b0;
      table_wait_read <= 1'b0;
      table_guard     <= '0;
      tbl_valid       <= 1'b0;
    end else begin
      if (req_valid_q && table_q)
        table_pending <= 1'b1;
      else if (table_issue)
        table_pending <= 1'b0;

      if (table_issue && !tbl_write)
        table_wait_read <= 1'b1;
      else if (tbl_rdata_valid)
        table_wait_read <= 1'b0;

      if (table_issue)
        table_guard <= TABLE_GAP;
      else if (table_guard != 3'd0)
        table_guard <= table_guard - 3'd1;

      tbl_valid <= table_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid_q && table_q) begin
      tbl_write <= req_write_q;
      tbl_addr  <= {req_stream_q, req_index_q};
      tbl_wdata <= req_wdata_q[11:0];
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      cfg_rsp_valid <= 1'b0;
    else
      cfg_rsp_valid <= register_read | table_ack | table_data;
  end

  always_ff @(posedge clk) begin
    if (table_data)
      cfg_rsp_data <= {20'd0, tbl_rdata};
    else if (register_read)
      cfg_rsp_data <= read_data;
    else if (table_ack)
      cfg_rsp_data <= 32'd0;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // one table request at a time
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    req_valid_q && table_q |-> !table_pending && !table_wait_read);

  // response sources never meet
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0({register_read, table_ack, table_data}));

  // table data only when awaited
  assert property (@(posedge clk) disable iff (reset !== 1'b0) tbl_rdata_valid |-> table_wait_read);

endmodule
