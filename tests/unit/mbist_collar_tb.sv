// ============================================================================
// mbist_collar_tb.sv
// Unit bench for the SRAM collars and the MBIST unit
// ============================================================================

module mbist_collar_tb;

  import ardrossan_pkg::*;

  // Reset release to mbist_done, from the group depths and collar latency
  localparam int EXPECTED_MBIST_CYCLES = 2569;
  localparam int READS_PER_RUN         = 1280;
  localparam int WEST_BIT              = 0;
  localparam int MIDDLE_BIT            = 2;
  localparam int EAST_BIT              = 12;

  // ------------------------------------------------------------------------
  // Clock and static pins
  // ------------------------------------------------------------------------

  logic clk;

  initial clk = 1'b0;

  always #5 clk = !clk;

  logic rst_n;
  logic mbist_en;
  logic test_mode;
  logic scan_en;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic reset_west;
  logic reset_middle;
  logic reset_east;
  logic reset_bist;

  reset_pipeline u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_en     (mbist_en),
    .reset_west   (reset_west),
    .reset_middle (reset_middle),
    .reset_east   (reset_east),
    .reset_bist   (reset_bist)
  );

  bist_op_t    bist_op_west;
  bist_op_t    bist_op_middle;
  bist_op_t    bist_op_east;
  logic [16:0] fail_bits;
  logic        mbist_done;
  logic [16:0] mbist_fail;

  mbist_unit u_mbist (
    .clk            (clk),
    .reset          (reset_bist),
    .mbist_en       (mbist_en),
    .scan_en        (scan_en),
    .bist_op_west   (bist_op_west),
    .bist_op_middle (bist_op_middle),
    .bist_op_east   (bist_op_east),
    .fail_bits      (fail_bits),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  logic         func_ce;
  logic         func_we;
  logic [7:0]   func_addr;
  logic [127:0] func_wdata;
  logic [127:0] rdata_west;
  logic [63:0]  rdata_middle;
  logic [31:0]  rdata_east;
  logic         fail_west;
  logic         fail_middle;
  logic         fail_east;

  sram_256x128 u_west (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (func_ce),
    .func_we    (func_we),
    .func_addr  (func_addr),
    .func_wdata (func_wdata),
    .rdata      (rdata_west),
    .bist_op    (bist_op_west),
    .bist_fail  (fail_west)
  );

  sram_256x64 u_middle (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (func_ce),
    .func_we    (func_we),
    .func_addr  (func_addr),
    .func_wdata (func_wdata[63:0]),
    .rdata      (rdata_middle),
    .bist_op    (bist_op_middle),
    .bist_fail  (fail_middle)
  );

  sram_256x32 u_east (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (func_ce),
    .func_we    (func_we),
    .func_addr  (func_addr),
    .func_wdata (func_wdata[31:0]),
    .rdata      (rdata_east),
    .bist_op    (bist_op_east),
    .bist_fail  (fail_east)
  );

  always_comb begin
    fail_bits             = '0;
    fail_bits[WEST_BIT]   = fail_west;
    fail_bits[MIDDLE_BIT] = fail_middle;
    fail_bits[EAST_BIT]   = fail_east;
  end

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------

  int errors = 0;

  function automatic bit path_ends_with(string path, string name);
    int offset;
    if (name.len() == 0 || name.len() > path.len())
      return 1'b0;
    offset = path.len() - name.len();
    if (path.substr(offset, path.len() - 1) != name)
      return 1'b0;
    return offset == 0 || path[offset - 1] == ".";
  endfunction

  function automatic logic [127:0] fold(logic ce, logic we, logic [7:0] addr, logic [127:0] data);
    logic [9:0]   control;
    logic [127:0] result;
    control = {we, ce, addr};
    result  = '0;
    for (int i = 0; i < 128; i++)
      result[i] = data[i] ^ control[i % 10];
    return result;
  endfunction

  task automatic idle_inputs();
    func_ce    = 1'b0;
    func_we    = 1'b0;
    func_addr  = '0;
    func_wdata = '0;
  endtask

  task automatic hold_reset(logic bist_mode);
    rst_n    = 1'b0;
    mbist_en = bist_mode;
    repeat (6) @(negedge clk);
    if (bist_op_west != '0 || bist_op_middle != '0 || bist_op_east != '0) begin
      $error("operation not idle during reset");
      errors++;
    end
    if (mbist_done !== 1'b0 || mbist_fail !== '0) begin
      $error("MBIST ports not cleared during reset: done %b fail %h", mbist_done, mbist_fail);
      errors++;
    end
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if ({reset_west, reset_middle, reset_east, reset_bist} != {3'b000, !bist_mode}) begin
      $error("group resets %b%b%b, MBIST reset %b after release", reset_west, reset_middle,
             reset_east, reset_bist);
      errors++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Functional port: pipelined accesses, data checked two cycles later
  // ------------------------------------------------------------------------

  logic [127:0] shadow [256];

  task automatic functional_run();
    logic         request_read [2];
    logic [127:0] request_data [2];
    int           reads;

    request_read[0] = 1'b0;
    request_read[1] = 1'b0;
    reads           = 0;

    for (int c = 0; c < 64 + 2; c++) begin
      logic [7:0] addr;
      logic       is_read;

      // Word 37 carries the planted fault, so it stays out of this run.
      addr    = 8'(c < 16 ? c : (c % 16) + 200);
      is_read = c >= 16 && c < 64 && c % 3 != 1;

      request_read[1] = request_read[0];
      request_data[1] = request_data[0];
      request_read[0] = 1'b0;

      if (c < 64) begin
        func_ce   = 1'b1;
        func_we   = !is_read;
        func_addr = addr;
        if (is_read) begin
          func_wdata      = {4{$urandom()}};
          request_read[0] = 1'b1;
          request_data[0] = shadow[addr];
        end else begin
          func_wdata   = {$urandom(), $urandom(), $urandom(), $urandom()};
          shadow[addr] = func_wdata;
        end
      end else begin
        idle_inputs();
      end

      @(negedge clk);

      if (request_read[1]) begin
        reads++;
        if (rdata_west !== request_data[1] || rdata_middle !== request_data[1][63:0]
            || rdata_east !== request_data[1][31:0]) begin
          $error("functional read mismatch at step %0d: %h %h %h, expected %h", c, rdata_west,
                 rdata_middle, rdata_east, request_data[1]);
          errors++;
        end
      end
    end

    $display("functional run: %0d reads checked", reads);
  endtask

  // ------------------------------------------------------------------------
  // Test mode: read register shows the folded macro inputs
  // ------------------------------------------------------------------------

  task automatic bypass_run();
    logic [127:0] expected [2];
    int           checks;

    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    checks = 0;

    for (int c = 0; c < 40; c++) begin
      func_ce    = 1'($urandom());
      func_we    = 1'($urandom());
      func_addr  = 8'($urandom());
      func_wdata = {$urandom(), $urandom(), $urandom(), $urandom()};

      expected[1] = expected[0];
      expected[0] = fold(func_ce, func_we, func_addr, func_wdata);

      @(negedge clk);

      if (c >= 1) begin
        checks++;
        // Bit i folds data bit i with the same control bit in every width.
        if (rdata_west !== expected[1] || rdata_middle !== expected[1][63:0]
            || rdata_east !== expected[1][31:0]) begin
          $error("bypass mismatch at step %0d: %h, expected %h", c, rdata_west, expected[1]);
          errors++;
        end
      end
    end

    idle_inputs();
    test_mode = 1'b0;
    repeat (2) @(negedge clk);
    $display("bypass run: %0d cycles checked", checks);
  endtask

  // ------------------------------------------------------------------------
  // MBIST run
  // ------------------------------------------------------------------------

  int west_reads;
  int middle_reads;
  int east_reads;
  int cycle;
  int last_east_compare;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_west.compare_q[1])
      west_reads <= west_reads + 1;
    if (u_middle.compare_q[1])
      middle_reads <= middle_reads + 1;
    if (u_east.compare_q[1]) begin
      east_reads        <= east_reads + 1;
      last_east_compare <= cycle;
    end
  end

  task automatic mbist_run(logic [16:0] expected_fail);
    int release_cycle;
    int done_cycle;
    logic [16:0] final_fail;

    west_reads   = 0;
    middle_reads = 0;
    east_reads   = 0;

    rst_n    = 1'b0;
    mbist_en = 1'b1;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    while (reset_bist)
      @(negedge clk);
    release_cycle = cycle;
    if (!(reset_west && reset_middle && reset_east)) begin
      $error("functional groups left reset during MBIST");
      errors++;
    end

    while (!mbist_done && cycle - release_cycle < 16000)
      @(negedge clk);
    done_cycle = cycle;
    final_fail = mbist_fail;

    $display("MBIST: done %0d cycles after reset release, mbist_fail %h", done_cycle - release_cycle,
             final_fail);

    if (!mbist_done) begin
      $error("mbist_done never rose");
      errors++;
    end
    if (done_cycle - release_cycle != EXPECTED_MBIST_CYCLES) begin
      $error("MBIST took %0d cycles, expected %0d", done_cycle - release_cycle,
             EXPECTED_MBIST_CYCLES);
      errors++;
    end
    if (done_cycle != last_east_compare + 2) begin
      $error("done in cycle %0d, last east compare in cycle %0d", done_cycle, last_east_compare);
      errors++;
    end
    if (west_reads != READS_PER_RUN || middle_reads != READS_PER_RUN
        || east_reads != READS_PER_RUN) begin
      $error("compares seen: %0d %0d %0d, expected %0d each", west_reads, middle_reads,
             east_reads, READS_PER_RUN);
      errors++;
    end
    if (final_fail !== expected_fail) begin
      $error("mbist_fail %h, expected %h", final_fail, expected_fail);
      errors++;
    end

    repeat (20) @(negedge clk);
    if (!mbist_done || mbist_fail !== final_fail) begin
      $error("MBIST result did not hold after done");
      errors++;
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    string       fault_name;
    logic [16:0] expected_fail;

    cycle             = 0;
    last_east_compare = 0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    idle_inputs();

    expected_fail = '0;
    if ($value$plusargs("mbist_fault=%s", fault_name)) begin
      if (path_ends_with("mbist_collar_tb.u_west.u_ram", fault_name))
        expected_fail[WEST_BIT] = 1'b1;
      if (path_ends_with("mbist_collar_tb.u_middle.u_ram", fault_name))
        expected_fail[MIDDLE_BIT] = 1'b1;
      if (path_ends_with("mbist_collar_tb.u_east.u_ram", fault_name))
        expected_fail[EAST_BIT] = 1'b1;
    end

    hold_reset(1'b0);
    functional_run();
    bypass_run();
    mbist_run(expected_fail);

    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
