// ============================================================================
// front_tb.sv
// Unit testbench of the front group and configuration
// ============================================================================

module front_tb;
  import ardrossan_pkg::*;

  // ==========================================================================
  // Clock, reset, counters
  // ==========================================================================

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("MISS cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Design and crossings as wired at the top
  // ==========================================================================

  logic [127:0] in_data = '0;
  logic [15:0]  in_side = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [63:0]  cand_data;
  logic         cand_valid;
  logic         cand_ready = 1'b1;

  logic         hdr_valid;
  header_t      hdr;
  logic         hdr_parity;
  logic         cfg_req_valid;
  logic         cfg_req_write;
  logic         cfg_req_stream;
  logic [9:0]   cfg_req_addr;
  logic [31:0]  cfg_req_wdata;
  logic         rsp_valid;
  logic [31:0]  rsp_data;
  logic         front_rsp_valid;
  logic [31:0]  front_rsp_data;
  logic [1:0]   rates_ready = '0;
  logic         sb_retired = 1'b0;
  logic         stat_valid;
  stat8_t       stat;
  logic         stat_parity;
  logic [3:0]   stat_candidate;
  logic [5:0]   stat_block;
  logic         list_beat_valid = 1'b0;
  logic [63:0]  list_beat_data = '0;
  logic         list_credit;
  logic [1:0]   bist_fail;

  front_unit u_front (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .mbist_en        (1'b0),
    .in_data         (in_data),
    .in_side         (in_side),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .cand_data       (cand_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .hdr_valid       (hdr_valid),
    .hdr             (hdr),
    .hdr_parity      (hdr_parity),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_stream  (cfg_req_stream),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_rsp_valid   (front_rsp_valid),
    .cfg_rsp_data    (front_rsp_data),
    .rates_ready     (rates_ready),
    .sb_retired      (sb_retired),
    .stat_valid      (stat_valid),
    .stat            (stat),
    .stat_parity     (stat_parity),
    .stat_candidate  (stat_candidate),
    .stat_block      (stat_block),
    .list_beat_valid (list_beat_valid),
    .list_beat_data  (list_beat_data),
    .list_credit     (list_credit),
    .bist_op         ('0),
    .bist_fail       (bist_fail)
  );

  logic         config_req_valid;
  logic         config_req_write;
  logic         config_req_stream;
  logic [9:0]   config_req_addr;
  logic [31:0]  config_req_wdata;
  logic         config_hdr_valid;
  header_t      config_hdr;
  logic         config_hdr_parity;
  cfg_t [1:0]   cfg_active;
  logic         tbl_valid;
  logic         tbl_write;
  logic [7:0]   tbl_addr;
  logic [11:0]  tbl_wdata;
  logic         tbl_ready;
  logic         tbl_rdata_valid;
  logic [11:0]  tbl_rdata;
  logic         east_tbl_valid;
  logic         east_tbl_write;
  logic [7:0]   east_tbl_addr;
  logic [11:0]  east_tbl_wdata;
  logic         east_tbl_rdata_valid = 1'b0;
  logic [11:0]  east_tbl_rdata = '0;

  register_pipe #(.WIDTH(1 + 1 + 10 + 32), .STAGES(2)) u_req_pipe (
    .clk (clk), .reset (reset),
    .in_valid  (cfg_req_valid),
    .in_data   ({cfg_req_write, cfg_req_stream, cfg_req_addr, cfg_req_wdata}),
    .out_valid (config_req_valid),
    .out_data  ({config_req_write, config_req_stream, config_req_addr, config_req_wdata})
  );

  register_pipe #(.WIDTH($bits(header_t) + 1), .STAGES(2)) u_hdr_pipe (
    .clk (clk), .reset (reset),
    .in_valid  (hdr_valid),
    .in_data   ({hdr, hdr_parity}),
    .out_valid (config_hdr_valid),
    .out_data  ({config_hdr, config_hdr_parity})
  );

  register_pipe #(.WIDTH(32), .STAGES(2)) u_rsp_pipe (
    .clk (clk), .reset (reset),
    .in_valid  (rsp_valid),
    .in_data   (rsp_data),
    .out_valid (front_rsp_valid),
    .out_data  (front_rsp_data)
  );

  register_pipe #(.WIDTH(1 + 8 + 12), .STAGES(2)) u_tbl_out (
    .clk (clk), .reset (reset),
    .in_valid  (tbl_valid),
    .in_data   ({tbl_write, tbl_addr, tbl_wdata}),
    .out_valid (east_tbl_valid),
    .out_data  ({east_tbl_write, east_tbl_addr, east_tbl_wdata})
  );

  register_pipe #(.WIDTH(12), .STAGES(2)) u_tbl_back (
    .clk (clk), .reset (reset),
    .in_valid  (east_tbl_rdata_valid),
    .in_data   (east_tbl_rdata),
    .out_valid (tbl_rdata_valid),
    .out_data  (tbl_rdata)
  );

  register_pipe #(.WIDTH(1), .STAGES(2)) u_tbl_ready (
    .clk (clk), .reset (reset),
    .in_valid  (1'b1),
    .in_data   (1'b0),
    .out_valid (tbl_ready),
    .out_data  ()
  );

  config_registers u_config (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .cfg_req_valid   (config_req_valid),
    .cfg_req_write   (config_req_write),
    .cfg_req_stream  (config_req_stream),
    .cfg_req_addr    (config_req_addr),
    .cfg_req_wdata   (config_req_wdata),
    .hdr_valid       (config_hdr_valid),
    .hdr             (config_hdr),
    .hdr_parity      (config_hdr_parity),
    .cfg_active      (cfg_active),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ready       (tbl_ready),
    .tbl_rdata_valid (tbl_rdata_valid),
    .tbl_rdata       (tbl_rdata),
    .cfg_rsp_valid   (rsp_valid),
    .cfg_rsp_data    (rsp_data)
  );

  // ==========================================================================
  // NEWMV cost table stand-in
  // ==========================================================================

  logic [11:0] table_words [256];
  int          table_writes = 0;

  always @(posedge clk) begin
    east_tbl_rdata_valid <= 1'b0;
    if (east_tbl_valid) begin
      if (east_tbl_write) begin
        table_words[east_tbl_addr] <= east_tbl_wdata;
        table_writes++;
      end else begin
        east_tbl_rdata_valid <= 1'b1;
        east_tbl_rdata       <= table_words[east_tbl_addr];
      end
    end
  end

  // ==========================================================================
  // Candidate egress monitor
  // ==========================================================================

  logic [63:0] cand_seen [$];
  logic [63:0] cand_expect [$];
  int          credits = 0;
  logic        random_ready = 1'b0;

  always @(posedge clk) begin
    if (!reset && cand_valid && cand_ready)
      cand_seen.push_back(cand_data);
    if (list_credit)
      credits++;
    if (reset && cand_valid)
      fail("cand_valid high in reset");
    if (reset && in_ready)
      fail("in_ready high in reset");
  end

  always @(negedge clk) begin
    if (random_ready)
      cand_ready = ($urandom_range(0, 3) != 0);
  end

  function automatic logic [63:0] reply_beat(input logic stream, input logic [7:0] tag,
                                             input logic [9:0] address, input logic [31:0] data);
    return {4'h2, stream, tag, address, 9'd0, data};
  endfunction

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  int last_accept;

  // Inputs change at the falling edge only, so every simulator sees them
  // settled at the rising edge. A task returns at the falling edge after its
  // beat moved, with last_accept holding the count of the accepting edge.
  task automatic send(input logic [15:0] side, input logic [127:0] data);
    in_side  = side;
    in_data  = data;
    in_valid = 1'b1;
    while (!in_ready)
      @(negedge clk);
    @(negedge clk);
    last_accept = cycle - 1;
    in_valid    = 1'b0;
  endtask

  task automatic write_cfg(input logic stream, input logic [9:0] address, input logic [31:0] data);
    send({8'd0, 5'd0, stream, KIND_WRITE}, {64'd0, data, 22'd0, address});
  endtask

  task automatic read_cfg(input logic stream, input logic [9:0] address, input logic [7:0] tag,
                          input logic [31:0] expect_data);
    send({tag, 5'd0, stream, KIND_READ}, {118'd0, address});
    cand_expect.push_back(reply_beat(stream, tag, address, expect_data));
  endtask

  // ==========================================================================
  // Superblock pixels and expected statistics
  // ==========================================================================

  logic [127:0] beats [2][13][256];

  task automatic make_pixels(input int sb);
    for (int b = 0; b < 13; b++)
      for (int i = 0; i < 256; i++)
        for (int w = 0; w < 4; w++)
          beats[sb][b][i][32*w +: 32] = $urandom();
    // extreme blocks: all 255 against 0 and the reverse
    for (int i = 0; i < 4; i++) begin
      beats[sb][0][i] = {128{1'b1}};
      beats[sb][1][i] = '0;
      beats[sb][0][4 + i] = '0;
      beats[sb][1][4 + i] = {128{1'b1}};
    end
  endtask

  function automatic stat8_t expected_stat(input int sb, input int candidate, input int block);
    int sad;
    int sum;
    int sse;
    sad = 0;
    sum = 0;
    sse = 0;
    for (int q = 0; q < 4; q++)
      for (int p = 0; p < 16; p++) begin
        int current;
        int prediction;
        int d;
        current    = int'(beats[sb][0][4*block + q][8*p +: 8]);
        prediction = int'(beats[sb][candidate + 1][4*block + q][8*p +: 8]);
        d   = current - prediction;
        sad += (d < 0) ? -d : d;
        sum += d;
        sse += d * d;
      end
    return '{sad: 14'(sad), sum: 15'(sum), sse: 22'(sse)};
  endfunction

  int stats_seen = 0;
  int first_stat_beat = -1;
  int stats_bad  = 0;
  int stat_sb    = 0;

  always @(posedge clk) begin
    if (!reset && stat_valid) begin
      stat8_t want;
      want = expected_stat(stat_sb, int'(stat_candidate), int'(stat_block));
      if (stat !== want) begin
        stats_bad++;
        if (stats_bad <= 5)
          fail($sformatf("stat sb %0d cand %0d block %0d: sad %0d sum %0d sse %0d, want %0d %0d %0d",
                         stat_sb, stat_candidate, stat_block, stat.sad, $signed(stat.sum), stat.sse,
                         want.sad, $signed(want.sum), want.sse));
      end
      if (stat_parity != 1'(stat_sb))
        fail("stat parity");
      if (stats_seen == 0)
        $display("FIGURE beat_to_stat_valid_cycles %0d", cycle - first_stat_beat);
      stats_seen++;
      if (stats_seen % 768 == 0)
        stat_sb++;
    end
  end

  // ==========================================================================
  // Header
  // ==========================================================================

  function automatic logic [127:0] header_beat(input int sb);
    logic [127:0] data;
    data          = '0;
    data[15:0]    = 16'(-3 - sb);
    data[31:16]   = 16'(5 + sb);
    data[47:32]   = 16'(100);
    data[63:48]   = 16'(-200);
    data[79:64]   = 16'(16383);
    data[95:80]   = 16'(-16383);
    data[102:96]  = 7'(3 + sb);
    data[110:104] = 7'(9);
    data[112]     = 1'(sb == 0);
    data[113]     = 1'b1;
    data[114]     = 1'b0;
    return data;
  endfunction

  int header_accept [2];
  int hdr_seen = 0;

  always @(posedge clk) begin
    if (!reset && hdr_valid) begin
      logic [127:0] data;
      data = header_beat(hdr_seen);
      if (hdr_parity != 1'(hdr_seen))
        fail("header parity");
      if (hdr.stream != 1'(hdr_seen) || hdr.sb_col != data[102:96] || hdr.sb_row != data[110:104]
          || hdr.frame_start != data[112] || hdr.row_start != data[113] || hdr.tile_start != data[114]
          || hdr.newmv[0].row != data[14:0] || hdr.newmv[0].col != data[30:16]
          || hdr.newmv[1].row != data[46:32] || hdr.newmv[1].col != data[62:48]
          || hdr.newmv[2].row != data[78:64] || hdr.newmv[2].col != data[94:80])
        fail("header fields");
      $display("FIGURE header_to_hdr_valid_cycles %0d", cycle - header_accept[hdr_seen]);
      hdr_seen++;
    end
  end

  // ==========================================================================
  // Superblock sender with the stall checks
  // ==========================================================================

  int stall_release [2];

  task automatic send_superblock(input int sb);
    send({13'd0, 1'(sb), KIND_HEADER}, header_beat(sb));
    header_accept[sb] = last_accept;
    for (int b = 0; b < 13; b++)
      for (int i = 0; i < 256; i++) begin
        send(16'hFFFF, beats[sb][b][i]);
        if (b == 2 && i == 0 && last_accept <= stall_release[sb])
          fail($sformatf("sb %0d: first beat of block 2 taken at %0d before release at %0d",
                         sb, last_accept, stall_release[sb]));
      end
  endtask

  task automatic send_list(input int sb);
    while (credits == 0)
      @(negedge clk);
    credits--;
    for (int i = 0; i < 4; i++) begin
      logic [63:0] beat;
      beat = {4'(i == 0 ? 1 : 3 + i), 60'(64'h0123_4567_89AB_CDEF * (sb + 1) + i)};
      cand_expect.push_back(beat);
      list_beat_valid = 1'b1;
      list_beat_data  = beat;
      @(negedge clk);
    end
    list_beat_valid = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    make_pixels(0);
    make_pixels(1);
    credits          = 1;
    stall_release[0] = 0;
    stall_release[1] = 0;

    repeat (5) @(negedge clk);
    reset = 1'b0;

    // configuration reads of reset values and IDENT, at the first cycle after reset
    read_cfg(1'b0, 10'h3FF, 8'h11, IDENT_VALUE);
    read_cfg(1'b1, 10'h000, 8'h12, {3'd0, 13'd2160, 3'd0, 13'd3840});
    read_cfg(1'b0, 10'h015, 8'h13, 32'd0);

    // writes and read-back on both streams
    write_cfg(1'b0, 10'h001, 32'hFFFF_F123);
    write_cfg(1'b0, 10'h015, 32'hDEAD_BEEF);
    write_cfg(1'b1, 10'h015, 32'h1234_5678);
    write_cfg(1'b1, 10'h000, 32'hFFFF_FFFF);
    write_cfg(1'b0, 10'h02A, 32'hAABB_CCDD);
    write_cfg(1'b0, 10'h3FF, 32'h0);
    write_cfg(1'b0, 10'h0FF, 32'h5555_5555);
    read_cfg(1'b0, 10'h001, 8'h21, 32'h123);
    read_cfg(1'b0, 10'h015, 8'h22, 32'hDEAD_BEEF);
    read_cfg(1'b1, 10'h015, 8'h23, 32'h1234_5678);
    read_cfg(1'b1, 10'h000, 8'h24, 32'h1FFF_1FFF);
    read_cfg(1'b0, 10'h02A, 8'h25, 32'h00BB_CCDD);
    read_cfg(1'b0, 10'h3FF, 8'h26, IDENT_VALUE);
    read_cfg(1'b0, 10'h0FF, 8'h27, 32'd0);

    // NEWMV cost table through the table port
    write_cfg(1'b1, 10'h105, 32'h0000_0ABC);
    write_cfg(1'b0, 10'h17F, 32'h0000_0123);
    read_cfg(1'b1, 10'h105, 8'h31, 32'h0000_0ABC);
    read_cfg(1'b0, 10'h17F, 8'h32, 32'h0000_0123);
    if (table_words[8'h85] !== 12'hABC || table_words[8'h7F] !== 12'h123)
      fail("table writes");

    // superblock 0: rates come late, so the ingress must stall at block 2
    fork
      send_superblock(0);
      begin
        wait (hdr_seen == 1);
        repeat (10) @(negedge clk);
        send_list(0);
      end
      begin
        wait (u_front.u_ingress.beat_count == 12'd512 && u_front.u_ingress.in_superblock);
        repeat (40) @(negedge clk);
        stall_release[0] = cycle;
        rates_ready[0]   = 1'b1;
      end
    join

    if (cfg_active[0].lambda != 12'h123 || cfg_active[0].part_cost[1][1] != 32'hDEAD_BEEF
        || cfg_active[0].ref_cost[2] != 24'hBB_CCDD || cfg_active[0].width != 13'd3840)
      fail("active set of parity 0");

    // superblock 1 on stream 1: rates ready, but SB 0 is still outstanding
    rates_ready[1] = 1'b1;
    random_ready   = 1'b1;
    fork
      send_superblock(1);
      begin
        wait (u_front.u_ingress.beat_count == 12'd512 && u_front.u_ingress.in_superblock);
        repeat (30) @(negedge clk);
        stall_release[1] = cycle;
        sb_retired       = 1'b1;
        @(negedge clk);
        sb_retired       = 1'b0;
      end
    join

    if (cfg_active[1].width != 13'h1FFF || cfg_active[1].height != 13'h1FFF
        || cfg_active[1].part_cost[1][1] != 32'h1234_5678)
      fail("active set of parity 1");

    // SB 1's list is held back, so the reply to this read must wait for it
    random_ready = 1'b0;
    cand_ready   = 1'b1;
    fork
      read_cfg(1'b0, 10'h001, 8'h41, 32'h123);
      begin
        repeat (60) @(negedge clk);
        // the list was owed before the read, so it leaves first
        cand_expect.delete(cand_expect.size() - 1);
        send_list(1);
        cand_expect.push_back(reply_beat(1'b0, 8'h41, 10'h001, 32'h123));
      end
    join

    repeat (100) @(negedge clk);

    // ----------------------------------------------------------------- checks
    if (cand_seen.size() != cand_expect.size())
      fail($sformatf("cand beats %0d, want %0d", cand_seen.size(), cand_expect.size()));
    for (int i = 0; i < cand_seen.size() && i < cand_expect.size(); i++)
      if (cand_seen[i] !== cand_expect[i])
        fail($sformatf("cand beat %0d: %h, want %h", i, cand_seen[i], cand_expect[i]));
    if (stats_seen != 2 * 768)
      fail($sformatf("statistics %0d, want %0d", stats_seen, 2 * 768));
    if (credits != 1)
      fail("list credits not returned");

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE statistics_checked %0d", stats_seen);
    $display("FIGURE cand_beats_checked %0d", cand_seen.size());
    if (errors == 0 && stats_bad == 0)
      $display("PASS front unit bench");
    else
      $error("FAIL front unit bench: %0d misses, %0d bad statistics", errors, stats_bad);
    $finish;
  end

  // ==========================================================================
  // Latency figure: last beat of the first 8x8 of candidate 0 to stat_valid
  // ==========================================================================

  always @(posedge clk) begin
    if (!reset && u_front.u_ingress.take_pixel && u_front.u_ingress.beat_count == 12'd259
        && first_stat_beat < 0)
      first_stat_beat = cycle - 1;
  end

  initial begin
    #200000;
    $error("FAIL timeout");
    $finish;
  end

endmodule
