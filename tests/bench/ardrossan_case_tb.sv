// ============================================================================
// ardrossan_case_tb.sv
// Replay of one engine case against its expected egress
// ============================================================================

module ardrossan_case_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ardrossan_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int MAX_BEATS    = 1 << 16;
  localparam int MAX_WORDS    = 1 << 14;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = 400;
  localparam int IDLE_LIMIT   = 20000;

  // The pin register and the reset pipeline put the logic in reset at the
  // fourth edge that samples rst_n low. The ports are judged quiet from the
  // cycle after the fifth, a cycle to spare.
  localparam int QUIET_AFTER  = RESET_STAGES + 2;

  localparam int FILE_COUNT   = 0;
  localparam int FILE_INGRESS = 1;
  localparam int FILE_DEC     = 2;
  localparam int FILE_CAND    = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [127:0] in_data;
  logic [15:0]  in_side;
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  cand_data;
  logic         cand_valid;
  logic         cand_ready;
  logic [63:0]  dec_data;
  logic         dec_valid;
  logic         dec_ready;
  logic         scan_en;
  logic         test_mode;
  logic         mbist_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         mbist_done;
  logic [16:0]  mbist_fail;

  ardrossan dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (in_data),
    .in_side    (in_side),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns;
  real half_period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half_period_ns = period_ns / 2.0;
    forever begin
      #(half_period_ns * 1ns);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Case and run state
  // ==========================================================================

  logic [143:0] ingress       [MAX_BEATS];
  logic [63:0]  dec_expected  [MAX_WORDS];
  logic [63:0]  cand_expected [MAX_WORDS];
  int           counts        [3];

  string        case_name;
  string        folder;
  int           seed;
  bit           stalls;
  string        stall_text;
  logic [31:0]  rng_state;

  int           cycle;
  int           cycle_limit;
  int           last_progress;
  int           beat_index;
  int           dec_index;
  int           cand_index;
  int           gap_left;
  bit           offering;
  int           ready_run   [2];
  bit           ready_state [2];
  bit           cand_held;
  bit           dec_held;
  logic [63:0]  cand_last;
  logic [63:0]  dec_last;
  int           in_wait_cycles;
  int           gap_cycles;
  int           cand_wait_cycles;
  int           dec_wait_cycles;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string reason);
    $display("BENCH FAIL case %s: %s", case_name, reason);
    $fatal(1, "%s", reason);
  endtask

  // xorshift32, so that a seed gives the same run in every simulator
  function automatic logic [31:0] random32();
    logic [31:0] value;
    value = rng_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    rng_state = value;
    return value;
  endfunction

  function automatic string record_fields(input logic [63:0] word);
    string last;
    last = word[63] ? ", last" : "";
    return $sformatf("8x8 (%0d, %0d), square %0d, partition %0d, ref %0d, mode %0d, mv (%0d, %0d), cost %0d%s",
                     word[61:59], word[58:56], 64 >> word[55:54], word[53:52], word[51:50], word[49:48],
                     $signed(word[47:33]), $signed(word[32:18]), word[17:0], last);
  endfunction

  function automatic bit is_hex(input string text);
    byte c;
    for (int i = 0; i < text.len(); i++) begin
      c = text.getc(i);
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // One word a line, each of exactly `digits` hex digits, so that a short,
  // long or damaged file fails here rather than as a mismatch later.
  task automatic load_file(input string name, input int kind, input int digits, input int expected);
    string        path;
    string        line;
    int           handle;
    int           number;
    int           lines;
    logic [143:0] word;

    path   = {folder, name};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("%s is missing", path));
    number = 0;
    lines  = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"
                                || line.getc(line.len() - 1) == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;
      if (line.len() != digits || !is_hex(line) || $sscanf(line, "%h", word) != 1)
        fail($sformatf("%s line %0d is not a word of %0d hex digits: '%s'", path, number, digits, line));
      if (lines >= expected)
        fail($sformatf("%s holds more than the %0d words of count.hex", path, expected));
      case (kind)
        FILE_COUNT:   counts[lines] = int'(word[31:0]);
        FILE_INGRESS: ingress[lines] = word;
        FILE_DEC:     dec_expected[lines] = word[63:0];
        default:      cand_expected[lines] = word[63:0];
      endcase
      lines++;
    end
    $fclose(handle);
    if (lines != expected)
      fail($sformatf("%s holds %0d words, count.hex gives %0d", path, lines, expected));
  endtask

  task automatic load_case();
    folder = {"tests/cases/", case_name, "/"};
    load_file("count.hex", FILE_COUNT, 8, 3);
    if (counts[0] <= 0 || counts[0] > MAX_BEATS || counts[1] < 0 || counts[1] > MAX_WORDS
        || counts[2] < 0 || counts[2] > MAX_WORDS)
      fail($sformatf("count.hex gives sizes the bench does not hold: %0d %0d %0d",
                     counts[0], counts[1], counts[2]));
    load_file("ingress.hex", FILE_INGRESS, 36, counts[0]);
    if (counts[1] > 0)
      load_file("dec.hex", FILE_DEC, 16, counts[1]);
    if (counts[2] > 0)
      load_file("cand.hex", FILE_CAND, 16, counts[2]);
  endtask

  // ==========================================================================
  // Sources and checkers
  // ==========================================================================

  // ready held high without stalls, else in runs of random length with a
  // rare long low run
  function automatic logic next_ready(input int which);
    logic [31:0] draw;
    if (!stalls)
      return 1'b1;
    if (ready_run[which] == 0) begin
      draw = random32();
      ready_state[which] = !ready_state[which];
      if (!ready_state[which] && draw[7:4] == 4'd0)
        ready_run[which] = 64 + int'(draw[23:16]);
      else if (!ready_state[which])
        ready_run[which] = 1 + int'(draw[10:8]);
      else
        ready_run[which] = 1 + int'(draw[11:8]);
    end
    ready_run[which]--;
    return ready_state[which];
  endfunction

  task automatic check_dec();
    if (dec_index >= counts[1])
      fail($sformatf("decision record %0d is beyond the %0d expected: got %016h (%s)",
                     dec_index, counts[1], dec_data, record_fields(dec_data)));
    if (dec_data !== dec_expected[dec_index])
      fail($sformatf("decision record %0d (dec.hex line %0d): expected %016h (%s), got %016h (%s)",
                     dec_index, dec_index + 1, dec_expected[dec_index], record_fields(dec_expected[dec_index]),
                     dec_data, record_fields(dec_data)));
    dec_index++;
    last_progress = cycle;
  endtask

  task automatic check_cand();
    if (cand_index >= counts[2])
      fail($sformatf("candidate beat %0d is beyond the %0d expected: got %016h",
                     cand_index, counts[2], cand_data));
    if (cand_data !== cand_expected[cand_index])
      fail($sformatf("candidate beat %0d (cand.hex line %0d): expected %016h, got %016h",
                     cand_index, cand_index + 1, cand_expected[cand_index], cand_data));
    cand_index++;
    last_progress = cycle;
  endtask

  // Inputs change on the falling edge, so each transfer at the next rising
  // edge is known here from stable outputs and the values just driven.
  task automatic tick(input bit in_reset_window);
    logic [31:0]  draw;
    logic [143:0] beat;

    @(negedge clk);
    cycle++;

    // ingress
    if (!offering && rst_n && beat_index < counts[0]) begin
      if (gap_left > 0) begin
        gap_left--;
        gap_cycles++;
      end
      else
        offering = 1'b1;
    end
    if (offering) begin
      beat     = ingress[beat_index];
      in_valid = 1'b1;
      in_side  = beat[143:128];
      in_data  = beat[127:0];
    end
    else begin
      draw     = random32();
      in_valid = 1'b0;
      in_side  = draw[15:0];
      in_data  = {random32(), random32(), random32(), random32()};
    end

    cand_ready = rst_n ? next_ready(0) : 1'b0;
    dec_ready  = rst_n ? next_ready(1) : 1'b0;

    if (in_reset_window) begin
      if (in_ready !== 1'b0 || cand_valid !== 1'b0 || dec_valid !== 1'b0)
        fail($sformatf("cycle %0d: in reset, in_ready=%b cand_valid=%b dec_valid=%b (all must be 0)",
                       cycle, in_ready, cand_valid, dec_valid));
    end
    else if (rst_n) begin
      if ($isunknown({in_ready, cand_valid, dec_valid}))
        fail($sformatf("cycle %0d: unknown handshake in_ready=%b cand_valid=%b dec_valid=%b",
                       cycle, in_ready, cand_valid, dec_valid));
      if (cand_held && (!cand_valid || cand_data !== cand_last))
        fail($sformatf("cycle %0d: candidate beat withdrawn or changed before it moved: was %016h, now valid=%b data=%016h",
                       cycle, cand_last, cand_valid, cand_data));
      if (dec_held && (!dec_valid || dec_data !== dec_last))
        fail($sformatf("cycle %0d: decision record withdrawn or changed before it moved: was %016h, now valid=%b data=%016h",
                       cycle, dec_last, dec_valid, dec_data));
      if (dec_valid && dec_ready)
        check_dec();
      if (cand_valid && cand_ready)
        check_cand();
    end

    // the beat offered moves at the next rising edge
    if (in_valid && in_ready === 1'b1 && rst_n) begin
      offering = 1'b0;
      beat_index++;
      last_progress = cycle;
      if (stalls) begin
        draw = random32();
        if (draw[5:0] == 6'd0)
          gap_left = 20 + int'(draw[14:8]);
        else if (draw[7:6] == 2'd0)
          gap_left = 1 + int'(draw[9:8]);
      end
    end

    cand_held = rst_n && cand_valid && !cand_ready;
    dec_held  = rst_n && dec_valid && !dec_ready;
    if (rst_n && in_valid && !in_ready)
      in_wait_cycles++;
    if (cand_held)
      cand_wait_cycles++;
    if (dec_held)
      dec_wait_cycles++;
    cand_last = cand_data;
    dec_last  = dec_data;

    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles; ingress %0d of %0d, records %0d of %0d, candidate beats %0d of %0d",
                     cycle, beat_index, counts[0], dec_index, counts[1], cand_index, counts[2]));
    if (cycle - last_progress > IDLE_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles; ingress %0d of %0d, records %0d of %0d, candidate beats %0d of %0d",
                     IDLE_LIMIT, beat_index, counts[0], dec_index, counts[1], cand_index, counts[2]));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_n      = 1'b0;
    in_valid   = 1'b0;
    in_side    = '0;
    in_data    = '0;
    cand_ready = 1'b0;
    dec_ready  = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    mbist_en   = 1'b0;
    scan_in    = '0;

    case_name = "none";
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // seed 1 replays with valid and both readies held high, every other seed
    // draws ingress gaps and egress readies from it
    stalls    = seed != 1;
    rng_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    if (rng_state == 0)
      rng_state = 32'h1234_5678;

    load_case();
    stall_text = stalls ? "random stalls" : "no stalls";
    $display("case %s: %0d ingress beats, %0d records, %0d candidate beats; seed %0d, %s, %0d lanes, clock period %0.3f ns",
             case_name, counts[0], counts[1], counts[2], seed, stall_text, LANES, period_ns);

    cycle            = 0;
    last_progress    = 0;
    beat_index       = 0;
    dec_index        = 0;
    cand_index       = 0;
    gap_left         = 0;
    offering         = 1'b0;
    ready_run        = '{0, 0};
    ready_state      = '{1'b0, 1'b0};
    cand_held        = 1'b0;
    dec_held         = 1'b0;
    in_wait_cycles   = 0;
    gap_cycles       = 0;
    cand_wait_cycles = 0;
    dec_wait_cycles  = 0;
    cycle_limit      = 20000 + counts[0] * (32 / LANES) * (stalls ? 4 : 1) + (stalls ? 4 * IDLE_LIMIT : 0);

    // reset, long enough for the pin register and the reset pipeline
    for (int i = 0; i < RESET_CYCLES; i++)
      tick(i >= QUIET_AFTER);
    rst_n = 1'b1;

    while (beat_index < counts[0] || dec_index < counts[1] || cand_index < counts[2])
      tick(1'b0);

    // nothing more may leave
    stalls = 1'b0;
    for (int i = 0; i < DRAIN_CYCLES; i++)
      tick(1'b0);

    $display("cycles in ingress gaps %0d, with a beat waiting: ingress %0d, candidate egress %0d, decision egress %0d",
             gap_cycles, in_wait_cycles, cand_wait_cycles, dec_wait_cycles);
    $display("case %s: %0d ingress beats taken, %0d records and %0d candidate beats matched in %0d cycles",
             case_name, beat_index, dec_index, cand_index, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
