// ============================================================================
// ardrossan_tb.sv
// Self-checking top-level testbench
// ============================================================================

module ardrossan_tb;

  // the clock's half period needs a precision below 1 ns in every simulator
  timeunit 1ns;
  timeprecision 1ps;

  import ardrossan_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int MAX_BEATS      = 1 << 16;
  localparam int MAX_RECORDS    = 1 << 14;
  localparam int MAX_SB         = 512;
  localparam int SB_PIXEL_BEATS = BLOCKS * BEATS_PER_BLOCK;
  localparam int RESET_DEPTH    = 1 + RESET_STAGES;
  localparam int START_RESET    = 8;
  localparam int MID_RESET      = 4;
  localparam int DRAIN_CYCLES   = 400;
  localparam int IDLE_LIMIT     = 20000;
  localparam int MBIST_LIMIT    = 16000;
  localparam int MBIST_CYCLES   = 2572;
  localparam int HOLD_AFTER     = 300;
  localparam int SWEEP_FIRST    = 30;
  localparam int SWEEP_SPAN     = 46;
  localparam int SWEEP_STRIDE   = 12;
  localparam int MBIST_RESET_AT = 1000;
  localparam int CAPTURE_SB     = 8;
  localparam int SB_RECORDS     = 64;
  localparam int SB_AREA        = 64;
  localparam logic [15:0] NO_MATCH = 16'hffff;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NONE   = 2;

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
  // Case storage
  // ==========================================================================

  // Two slots: the reset run replays the workload in slot 0 and then the
  // reset case in slot 1, the config run the config case in slot 0 and the
  // capture case in slot 1. A capture case holds record groups in place of
  // records (see the case README).
  logic [143:0] ingress0 [MAX_BEATS];
  logic [143:0] ingress1 [MAX_BEATS];
  logic [63:0]  dec0     [MAX_RECORDS];
  logic [63:0]  dec1     [MAX_RECORDS];
  logic [63:0]  cand0    [MAX_RECORDS];
  logic [63:0]  cand1    [MAX_RECORDS];

  string case_name    [2];
  bit    capture_case [2];
  int    beat_count   [2];
  int    dec_count    [2];
  int    cand_count   [2];
  int    dec_groups   [2];
  int    list_packets [2];
  int    group_start  [2][MAX_SB];
  int    list_start   [2][MAX_SB];

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  string       fault_name;
  int          seed;
  logic [31:0] rng_state;
  int          cycle;
  int          cycle_limit;
  int          last_progress;
  bit          idle_watch;

  // reset pin and its window
  logic        rst_drive;
  logic        mbist_drive;
  logic        test_drive;
  logic [15:0] rst_low_history;
  int          reset_low_cycle;
  int          release_cycle;
  bit          armed;
  int          early_beats;

  // ingress source
  int          switch_slot;
  int          src_slot;
  int          src_index;
  bit          src_enable;
  bit          src_gaps;
  bit          src_switch;
  bit          src_sweep;
  int          sweep_phase;
  bit          offering;
  bit          in_take;
  int          gap_left;
  bit          probe_mode;

  // superblock tracking on the ingress
  int          sb_remaining;
  int          headers_seen;
  int          last_pixels_seen;
  bit          quad_end_taken;
  bit          sb_end_taken;
  int          header_cycle     [MAX_SB];
  int          last_pixel_cycle [MAX_SB];

  // egress checkers
  int          check_slot;
  bit          check_switch;
  int          cand_index;
  int          dec_index;
  int          cand_packet_next;
  int          dec_group_next;
  int          list_visible   [MAX_SB];
  int          record_visible [MAX_SB];
  bit          quiet_ports;

  // egress ready generators
  int          ready_mode  [2];
  int          ready_run   [2];
  bit          ready_state [2];
  bit          ready_hold  [2];

  // previous cycle, for the hold rule
  bit          cand_held;
  bit          dec_held;
  int          in_wait_cycles;
  int          cand_wait_cycles;
  int          dec_wait_cycles;
  logic [63:0] cand_last;
  logic [63:0] dec_last;

  // MBIST
  bit          mbist_mode;
  logic [16:0] fail_allowed;

  // records of capture mode, kept by group for the comparisons
  logic [63:0] capture_records [CAPTURE_SB][SB_RECORDS];
  int          capture_count   [CAPTURE_SB];
  int          capture_area;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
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

  function automatic logic [143:0] ingress_beat(input int slot, input int index);
    if (slot == 0)
      return ingress0[index];
    return ingress1[index];
  endfunction

  function automatic logic [63:0] expected_dec(input int slot, input int index);
    if (slot == 0)
      return dec0[index];
    return dec1[index];
  endfunction

  function automatic logic [63:0] expected_cand(input int slot, input int index);
    if (slot == 0)
      return cand0[index];
    return cand1[index];
  endfunction

  // Idle cycles before the first beat after a superblock, so that the next
  // header meets the above-row write-back of that superblock at a different
  // point in each gap. The stride spreads the early gaps over the window and
  // the phase picks even or odd offsets.
  function automatic int sweep_gap(input int gap);
    return SWEEP_FIRST + (gap * SWEEP_STRIDE + sweep_phase) % SWEEP_SPAN;
  endfunction

  function automatic int fault_bit(input string name);
    case (name)
      "u_front.u_current.u_buffer0.u_ram":  return 0;
      "u_front.u_current.u_buffer1.u_ram":  return 1;
      "u_tree.u_grid.u_bank_s0_q0.u_ram":   return 2;
      "u_tree.u_grid.u_bank_s0_q1.u_ram":   return 3;
      "u_tree.u_grid.u_bank_s0_q2.u_ram":   return 4;
      "u_tree.u_grid.u_bank_s0_q3.u_ram":   return 5;
      "u_tree.u_grid.u_bank_s1_q0.u_ram":   return 6;
      "u_tree.u_grid.u_bank_s1_q1.u_ram":   return 7;
      "u_tree.u_grid.u_bank_s1_q2.u_ram":   return 8;
      "u_tree.u_grid.u_bank_s1_q3.u_ram":   return 9;
      "u_tree.u_selector.u_best0.u_ram":    return 10;
      "u_tree.u_selector.u_best1.u_ram":    return 11;
      "u_context.u_rate.u_table.u_ram":     return 12;
      "u_context.u_mvlist.u_above0.u_ram":  return 13;
      "u_context.u_mvlist.u_above1.u_ram":  return 14;
      "u_context.u_mvlist.u_above2.u_ram":  return 15;
      "u_context.u_mvlist.u_above3.u_ram":  return 16;
      default:                              return -1;
    endcase
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(handle);
  endtask

  task automatic load_case(input int slot, input string name, input bit capture = 1'b0);
    string       directory;
    logic [31:0] counts [3];
    logic [63:0] word;
    int          index;
    int          groups;
    int          packets;
    bit          group_open;

    directory = {"tests/cases/", name, "/"};
    require_file({directory, "count.hex"});
    counts[0] = 'x;
    counts[1] = 'x;
    counts[2] = 'x;
    $readmemh({directory, "count.hex"}, counts);
    if ($isunknown(counts[0]) || $isunknown(counts[1]) || $isunknown(counts[2]))
      fail($sformatf("%scount.hex does not hold three counts", directory));
    if (counts[0] == 0 || counts[0] > MAX_BEATS || counts[1] > MAX_RECORDS || counts[2] > MAX_RECORDS)
      fail($sformatf("%scount.hex gives sizes the bench does not hold: %0d %0d %0d",
                     directory, counts[0], counts[1], counts[2]));

    case_name[slot]    = name;
    capture_case[slot] = capture;
    beat_count[slot]   = int'(counts[0]);
    dec_count[slot]  = int'(counts[1]);
    cand_count[slot] = int'(counts[2]);

    require_file({directory, "ingress.hex"});
    if (slot == 0)
      $readmemh({directory, "ingress.hex"}, ingress0, 0, beat_count[slot] - 1);
    else
      $readmemh({directory, "ingress.hex"}, ingress1, 0, beat_count[slot] - 1);

    if (capture && slot != 1)
      fail("a capture case goes in slot 1");
    if (capture && (dec_count[slot] == 0 || dec_count[slot] > CAPTURE_SB))
      fail($sformatf("%scount.hex gives %0d record groups, the bench holds 1 to %0d",
                     directory, dec_count[slot], CAPTURE_SB));
    if (capture) begin
      require_file({directory, "groups.hex"});
      $readmemh({directory, "groups.hex"}, dec1, 0, dec_count[slot] - 1);
    end
    else if (dec_count[slot] > 0) begin
      require_file({directory, "dec.hex"});
      if (slot == 0)
        $readmemh({directory, "dec.hex"}, dec0, 0, dec_count[slot] - 1);
      else
        $readmemh({directory, "dec.hex"}, dec1, 0, dec_count[slot] - 1);
    end

    if (cand_count[slot] > 0) begin
      require_file({directory, "cand.hex"});
      if (slot == 0)
        $readmemh({directory, "cand.hex"}, cand0, 0, cand_count[slot] - 1);
      else
        $readmemh({directory, "cand.hex"}, cand1, 0, cand_count[slot] - 1);
    end

    for (index = 0; index < beat_count[slot]; index++)
      if ($isunknown(ingress_beat(slot, index)))
        fail($sformatf("%singress.hex line %0d is missing or unreadable", directory, index + 1));

    // record groups: a superblock's records end with bit 63 set
    groups     = 0;
    group_open = 1'b0;
    for (index = 0; index < dec_count[slot]; index++) begin
      if (capture) begin
        if ($isunknown(expected_dec(slot, index)))
          fail($sformatf("%sgroups.hex line %0d is missing or unreadable", directory, index + 1));
        continue;
      end
      word = expected_dec(slot, index);
      if ($isunknown(word))
        fail($sformatf("%sdec.hex line %0d is missing or unreadable", directory, index + 1));
      if (!group_open) begin
        if (groups >= MAX_SB)
          fail($sformatf("%sdec.hex holds more than %0d superblocks", directory, MAX_SB));
        group_start[slot][groups] = index;
        groups++;
      end
      group_open = !word[63];
    end
    dec_groups[slot] = groups;

    // list packets are four beats of type 1, replies one beat of type 2
    packets = 0;
    index   = 0;
    while (index < cand_count[slot]) begin
      word = expected_cand(slot, index);
      if ($isunknown(word))
        fail($sformatf("%scand.hex line %0d is missing or unreadable", directory, index + 1));
      if (word[63:60] == CAND_LIST_HEAD) begin
        if (packets >= MAX_SB)
          fail($sformatf("%scand.hex holds more than %0d list packets", directory, MAX_SB));
        list_start[slot][packets] = index;
        packets++;
        index += 4;
      end
      else begin
        index += 1;
      end
    end
    list_packets[slot] = packets;

    if (capture)
      $display("case %s (capture mode): %0d ingress beats, record groups of %0d superblocks, %0d candidate beats in %0d lists",
               name, beat_count[slot], dec_count[slot], cand_count[slot], packets);
    else
      $display("case %s: %0d ingress beats, %0d records in %0d superblocks, %0d candidate beats in %0d lists",
               name, beat_count[slot], dec_count[slot], groups, cand_count[slot], packets);
  endtask

  // ==========================================================================
  // Per-cycle driver and monitor
  // ==========================================================================

  // Inputs change on the falling edge, so every transfer at the next rising
  // edge is known here, from stable outputs and the values just driven.
  task automatic next_ready(input int which, output logic value);
    logic [31:0] draw;
    if (ready_hold[which]) begin
      value = 1'b0;
    end
    else if (ready_mode[which] == READY_ALWAYS) begin
      value = 1'b1;
    end
    else if (ready_mode[which] == READY_NONE) begin
      value = 1'b0;
    end
    else begin
      if (ready_run[which] == 0) begin
        draw = random32();
        if (ready_state[which]) begin
          ready_state[which] = 1'b0;
          if (draw[7:4] == 4'd0)
            ready_run[which] = 64 + int'(draw[23:16]);
          else
            ready_run[which] = 1 + int'(draw[10:8]);
        end
        else begin
          ready_state[which] = 1'b1;
          ready_run[which]   = 1 + int'(draw[11:8]);
        end
      end
      ready_run[which]--;
      value = ready_state[which];
    end
  endtask

  task automatic note_ingress(input logic [143:0] beat);
    quad_end_taken = 1'b0;
    sb_end_taken   = 1'b0;
    if (sb_remaining == 0) begin
      if (beat[129:128] == KIND_HEADER) begin
        if (headers_seen < MAX_SB)
          header_cycle[headers_seen] = cycle;
        headers_seen++;
        sb_remaining = SB_PIXEL_BEATS;
      end
    end
    else begin
      // last beat of an 8x8 block of a candidate
      quad_end_taken = (SB_PIXEL_BEATS - sb_remaining) % 4 == 3
                       && SB_PIXEL_BEATS - sb_remaining >= BEATS_PER_BLOCK;
      sb_remaining--;
      if (sb_remaining == 0) begin
        sb_end_taken = 1'b1;
        if (last_pixels_seen < MAX_SB)
          last_pixel_cycle[last_pixels_seen] = cycle;
        last_pixels_seen++;
      end
    end
  endtask

  task automatic check_cand();
    logic [63:0] expected;
    if (cand_index >= cand_count[check_slot])
      fail($sformatf("case %s: candidate beat %0d is beyond the %0d expected: got %016h",
                     case_name[check_slot], cand_index, cand_count[check_slot], cand_data));
    expected = expected_cand(check_slot, cand_index);
    if (cand_data !== expected)
      fail($sformatf("case %s: candidate beat %0d (cand.hex line %0d): expected %016h, got %016h",
                     case_name[check_slot], cand_index, cand_index + 1, expected, cand_data));
    cand_index++;
    last_progress = cycle;
  endtask

  task automatic check_dec();
    logic [63:0] expected;
    if (dec_index >= dec_count[check_slot])
      fail($sformatf("case %s: decision record %0d is beyond the %0d expected: got %016h",
                     case_name[check_slot], dec_index, dec_count[check_slot], dec_data));
    expected = expected_dec(check_slot, dec_index);
    if (dec_data !== expected)
      fail($sformatf("case %s: decision record %0d (dec.hex line %0d): expected %016h, got %016h",
                     case_name[check_slot], dec_index, dec_index + 1, expected, dec_data));
    dec_index++;
    last_progress = cycle;
  endtask

  // Capture mode specifies the framing of each superblock's records and the
  // area they cover, and that a superblock which repeats the one before it
  // gives the same records. The group word holds the area in bits [7:0]
  // (0: not checked), the stream in bit 8 and the superblock to match in
  // bits [31:16].
  function automatic int record_area(input logic [63:0] word);
    int span;
    span = 8 >> word[55:54];
    return word[53:52] == PART_NONE ? span * span : span * span / 2;
  endfunction

  task automatic check_capture();
    logic [63:0] group;
    int          area;
    int          count;
    int          match;

    if (dec_index >= dec_count[check_slot])
      fail($sformatf("case %s: record of a superblock beyond the %0d expected: got %016h",
                     case_name[check_slot], dec_count[check_slot], dec_data));
    group = expected_dec(check_slot, dec_index);
    area  = int'(group[7:0]);
    match = int'(group[31:16]);
    count = capture_count[dec_index];
    if (dec_data[62] !== group[8])
      fail($sformatf("case %s: superblock %0d record %0d: stream %b, expected %b (%016h)",
                     case_name[check_slot], dec_index, count, dec_data[62], group[8], dec_data));
    if (count >= SB_RECORDS)
      fail($sformatf("case %s: superblock %0d sends more than %0d records",
                     case_name[check_slot], dec_index, SB_RECORDS));
    capture_records[dec_index][count] = dec_data;
    capture_count[dec_index]          = count + 1;
    capture_area += record_area(dec_data);
    if (area != 0 && (capture_area > area || (capture_area == area) != dec_data[63]))
      fail($sformatf("case %s: superblock %0d record %0d (%016h): %0d of %0d 8x8 blocks covered with last=%b",
                     case_name[check_slot], dec_index, count, dec_data, capture_area, area, dec_data[63]));
    last_progress = cycle;
    if (!dec_data[63])
      return;

    if (match != NO_MATCH) begin
      if (match >= dec_index)
        fail($sformatf("case %s: group %0d of superblock %0d names no earlier superblock",
                       case_name[check_slot], match, dec_index));
      if (capture_count[match] != capture_count[dec_index])
        fail($sformatf("case %s: superblock %0d sent %0d records, superblock %0d before it %0d",
                       case_name[check_slot], dec_index, capture_count[dec_index], match, capture_count[match]));
      for (int i = 0; i < capture_count[match]; i++)
        if (capture_records[dec_index][i] !== capture_records[match][i])
          fail($sformatf("case %s: superblock %0d record %0d is %016h, superblock %0d sent %016h",
                         case_name[check_slot], dec_index, i, capture_records[dec_index][i], match,
                         capture_records[match][i]));
      $display("capture mode: superblock %0d repeats the %0d records of superblock %0d",
               dec_index, capture_count[dec_index], match);
    end
    dec_index++;
    capture_area = 0;
  endtask

  task automatic tick();
    logic [143:0] beat;
    logic [31:0]  draw;
    logic         ready;
    bit           reset_after;
    bit           in_reset;

    @(negedge clk);
    cycle++;

    // beat taken at the last rising edge
    if (in_take) begin
      offering  = 1'b0;
      in_take   = 1'b0;
      src_index++;
      if (src_gaps) begin
        draw = random32();
        if (draw[5:0] == 6'd0)
          gap_left = 20 + int'(draw[14:8]);
        else if (draw[7:6] == 2'd0)
          gap_left = 1 + int'(draw[9:8]);
      end
      if (src_sweep && sb_end_taken)
        gap_left = sweep_gap(last_pixels_seen - 1);
    end

    // reset pin and the window in which the block is in reset: the pin is
    // registered and then passes RESET_STAGES more stages, so a low rst_n in
    // cycle c resets the logic at the edge that ends cycle c + RESET_DEPTH,
    // and the ports are quiet from the cycle after. Before the first reset
    // has acted nothing is judged.
    if (rst_n !== 1'b0 && !rst_drive)
      reset_low_cycle = cycle;
    rst_n           = rst_drive;
    mbist_en        = mbist_drive;
    test_mode       = test_drive;
    rst_low_history = {rst_low_history[14:0], ~rst_drive};
    reset_after     = rst_low_history[RESET_DEPTH + 1];
    in_reset        = reset_after;
    if (reset_after)
      armed = 1'b1;
    if (rst_drive && rst_low_history[1])
      release_cycle = cycle;

    // expected streams follow the reset
    if (check_switch && in_reset) begin
      check_switch     = 1'b0;
      check_slot       = switch_slot;
      cand_index       = 0;
      dec_index        = 0;
      cand_packet_next = 0;
      dec_group_next   = 0;
      capture_area     = 0;
      for (int g = 0; g < CAPTURE_SB; g++)
        capture_count[g] = 0;
    end

    // the source restarts in the first cycle after rst_n rises
    if (src_switch && rst_drive) begin
      src_switch   = 1'b0;
      src_slot     = switch_slot;
      src_index    = 0;
      offering     = 1'b0;
      gap_left     = 0;
      sb_remaining = 0;
    end

    // ingress
    if (probe_mode) begin
      in_valid = 1'b1;
      in_side  = {8'h5a, 5'd0, 1'b0, KIND_HEADER};
      in_data  = {4{32'hc3a5_0f1e}};
    end
    else begin
      if (!offering && src_enable && src_index < beat_count[src_slot]) begin
        if (gap_left > 0)
          gap_left--;
        else
          offering = 1'b1;
      end
      if (offering) begin
        beat     = ingress_beat(src_slot, src_index);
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
    end

    // egress readies
    next_ready(0, ready);
    cand_ready = ready;
    next_ready(1, ready);
    dec_ready = ready;

    // outputs while the block is in reset
    if (in_reset) begin
      if (in_ready !== 1'b0 || cand_valid !== 1'b0 || dec_valid !== 1'b0)
        fail($sformatf("cycle %0d: in reset (rst_n low from cycle %0d), in_ready=%b cand_valid=%b dec_valid=%b (all must be 0)",
                       cycle, reset_low_cycle, in_ready, cand_valid, dec_valid));
    end
    else if (armed) begin
      if ($isunknown({in_ready, cand_valid, dec_valid}))
        fail($sformatf("cycle %0d: unknown handshake output in_ready=%b cand_valid=%b dec_valid=%b",
                       cycle, in_ready, cand_valid, dec_valid));
      if (cand_valid && $isunknown(cand_data))
        fail($sformatf("cycle %0d: cand_data unknown while valid: %h", cycle, cand_data));
      if (dec_valid && $isunknown(dec_data))
        fail($sformatf("cycle %0d: dec_data unknown while valid: %h", cycle, dec_data));
      if (cand_held && (!cand_valid || cand_data !== cand_last))
        fail($sformatf("cycle %0d: candidate beat withdrawn or changed before it moved: was %016h, now valid=%b data=%016h",
                       cycle, cand_last, cand_valid, cand_data));
      if (dec_held && (!dec_valid || dec_data !== dec_last))
        fail($sformatf("cycle %0d: decision record withdrawn or changed before it moved: was %016h, now valid=%b data=%016h",
                       cycle, dec_last, dec_valid, dec_data));
      if (quiet_ports && (in_ready || cand_valid || dec_valid))
        fail($sformatf("cycle %0d: in MBIST, in_ready=%b cand_valid=%b dec_valid=%b (all must stay 0)",
                       cycle, in_ready, cand_valid, dec_valid));
    end

    // in_ready rises by the fourth cycle after rst_n is first sampled high
    if (armed && !mbist_drive && release_cycle > 0 && cycle == release_cycle + 4 && in_ready !== 1'b1)
      fail($sformatf("cycle %0d: in_ready=%b in the fourth cycle after reset (rst_n high from cycle %0d)",
                     cycle, in_ready, release_cycle));

    // MBIST outputs
    if (armed) begin
      if (mbist_mode) begin
        if ($isunknown({mbist_done, mbist_fail}))
          fail($sformatf("cycle %0d: unknown MBIST output done=%b fail=%b", cycle, mbist_done, mbist_fail));
        if (in_reset && (mbist_done !== 1'b0 || mbist_fail !== '0))
          fail($sformatf("cycle %0d: in reset (rst_n low from cycle %0d) during MBIST, mbist_done=%b mbist_fail=%05h (both must be 0)",
                         cycle, reset_low_cycle, mbist_done, mbist_fail));
        if ((mbist_fail & ~fail_allowed) != 0)
          fail($sformatf("cycle %0d: mbist_fail=%05h, only %05h may rise", cycle, mbist_fail, fail_allowed));
      end
      else if (mbist_done !== 1'b0 || mbist_fail !== '0) begin
        fail($sformatf("cycle %0d: MBIST is off, but mbist_done=%b mbist_fail=%05h", cycle, mbist_done, mbist_fail));
      end
    end

    // ingress transfer at the next rising edge
    in_take = in_valid && in_ready === 1'b1 && armed;
    if (in_take) begin
      if (probe_mode)
        fail($sformatf("cycle %0d: ingress beat accepted in MBIST", cycle));
      // A beat taken while rst_n is low but before the reset reaches the
      // logic is dropped with the traffic in flight: counted, not failed.
      if (rst_low_history[0])
        early_beats++;
      note_ingress(ingress_beat(src_slot, src_index));
      last_progress = cycle;
    end

    // first sight of each list packet and record group, for the latencies
    if (armed && !in_reset) begin
      if (cand_valid && cand_packet_next < list_packets[check_slot]
          && cand_index == list_start[check_slot][cand_packet_next]) begin
        list_visible[cand_packet_next] = cycle;
        cand_packet_next++;
      end
      if (dec_valid && dec_group_next < dec_groups[check_slot]
          && dec_index == group_start[check_slot][dec_group_next]) begin
        record_visible[dec_group_next] = cycle;
        dec_group_next++;
      end

      if (cand_valid && cand_ready)
        check_cand();
      if (dec_valid && dec_ready) begin
        if (capture_case[check_slot])
          check_capture();
        else
          check_dec();
      end
    end

    cand_held = armed && !in_reset && cand_valid && !cand_ready;
    dec_held  = armed && !in_reset && dec_valid && !dec_ready;
    if (armed && in_valid && !in_ready)
      in_wait_cycles++;
    if (cand_held)
      cand_wait_cycles++;
    if (dec_held)
      dec_wait_cycles++;
    cand_last = cand_data;
    dec_last  = dec_data;

    // watchdogs
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d cycles; case %s ingress %0d of %0d, candidate %0d of %0d, records %0d of %0d",
                     cycle, case_name[src_slot], src_index, beat_count[src_slot],
                     cand_index, cand_count[check_slot], dec_index, dec_count[check_slot]));
    if (idle_watch && cycle - last_progress > IDLE_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles; case %s ingress %0d of %0d, candidate %0d of %0d, records %0d of %0d",
                     IDLE_LIMIT, case_name[src_slot], src_index, beat_count[src_slot],
                     cand_index, cand_count[check_slot], dec_index, dec_count[check_slot]));
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  task automatic init_state();
    rst_n            = 1'b0;
    in_data          = '0;
    in_side          = '0;
    in_valid         = 1'b0;
    cand_ready       = 1'b0;
    dec_ready        = 1'b0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    mbist_en         = 1'b0;
    scan_in          = '0;

    cycle            = 0;
    cycle_limit      = 100000;
    last_progress    = 0;
    idle_watch       = 1'b0;
    rst_drive        = 1'b0;
    mbist_drive      = 1'b0;
    test_drive       = 1'b0;
    switch_slot      = 1;
    capture_area     = 0;
    rst_low_history  = '0;
    reset_low_cycle  = 0;
    release_cycle    = 0;
    armed            = 1'b0;
    early_beats      = 0;
    src_slot         = 0;
    src_index        = 0;
    src_enable       = 1'b0;
    src_gaps         = 1'b0;
    src_switch       = 1'b0;
    src_sweep        = 1'b0;
    sweep_phase      = 0;
    offering         = 1'b0;
    in_take          = 1'b0;
    gap_left         = 0;
    probe_mode       = 1'b0;
    sb_remaining     = 0;
    headers_seen     = 0;
    last_pixels_seen = 0;
    quad_end_taken   = 1'b0;
    sb_end_taken     = 1'b0;
    check_slot       = 0;
    check_switch     = 1'b0;
    cand_index       = 0;
    dec_index        = 0;
    cand_packet_next = 0;
    dec_group_next   = 0;
    quiet_ports      = 1'b0;
    ready_mode[0]    = READY_ALWAYS;
    ready_mode[1]    = READY_ALWAYS;
    ready_run[0]     = 0;
    ready_run[1]     = 0;
    ready_state[0]   = 1'b0;
    ready_state[1]   = 1'b0;
    ready_hold[0]    = 1'b0;
    ready_hold[1]    = 1'b0;
    cand_held        = 1'b0;
    dec_held         = 1'b0;
    in_wait_cycles   = 0;
    cand_wait_cycles = 0;
    dec_wait_cycles  = 0;
    cand_last        = '0;
    dec_last         = '0;
    mbist_mode       = 1'b0;
    fail_allowed     = '0;
    case_name[0]     = "none";
    case_name[1]     = "none";
    capture_case[0]  = 1'b0;
    capture_case[1]  = 1'b0;
    for (int g = 0; g < CAPTURE_SB; g++)
      capture_count[g] = 0;
    beat_count[0]    = 0;
    beat_count[1]    = 0;
    dec_count[0]     = 0;
    dec_count[1]     = 0;
    cand_count[0]    = 0;
    cand_count[1]    = 0;
    dec_groups[0]    = 0;
    dec_groups[1]    = 0;
    list_packets[0]  = 0;
    list_packets[1]  = 0;
  endtask

  // reset at the start; the first beat is offered as rst_n rises
  task automatic start_reset();
    rst_drive = 1'b0;
    repeat (START_RESET)
      tick();
    rst_drive     = 1'b1;
    src_enable    = 1'b1;
    idle_watch    = 1'b1;
    last_progress = cycle;
  endtask

  // rst_n low for low_cycles with the ports idle, test_mode set while it is
  // low, and the source restarting with the case in slot in the first cycle
  // after rst_n rises
  task automatic restart(input int slot, input bit capture_mode, input int low_cycles);
    src_enable   = 1'b0;
    rst_drive    = 1'b0;
    switch_slot  = slot;
    check_switch = 1'b1;
    repeat (2)
      tick();
    test_drive = capture_mode;
    repeat (low_cycles - 2)
      tick();
    rst_drive  = 1'b1;
    src_switch = 1'b1;
    src_enable = 1'b1;
  endtask

  function automatic bit slot_done(input int slot);
    return src_slot == slot && check_slot == slot && !src_switch && !check_switch
           && src_index >= beat_count[slot]
           && cand_index >= cand_count[slot]
           && dec_index >= dec_count[slot];
  endfunction

  task automatic set_ready(input int mode);
    ready_mode[0] = mode;
    ready_mode[1] = mode;
  endtask

  task automatic drain();
    set_ready(READY_ALWAYS);
    repeat (DRAIN_CYCLES)
      tick();
  endtask

  task automatic pass();
    $display("cycles with a beat waiting: ingress %0d, candidate egress %0d, decision egress %0d",
             in_wait_cycles, cand_wait_cycles, dec_wait_cycles);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Figures of the workload
  // ==========================================================================

  task automatic report_workload();
    int  sb;
    int  intervals;
    int  span;
    int  interval;
    int  latency;
    int  decision_max;
    int  list_max;
    int  list_counted;

    if (headers_seen < 2 || headers_seen > MAX_SB)
      fail($sformatf("superblock interval needs at least two headers, saw %0d", headers_seen));
    if (dec_groups[0] != headers_seen || last_pixels_seen != headers_seen)
      fail($sformatf("records of %0d superblocks and %0d completed superblocks for %0d headers: latencies cannot be paired",
                     dec_groups[0], last_pixels_seen, headers_seen));
    if (list_packets[0] != headers_seen)
      fail($sformatf("%0d list packets for %0d headers: list latency cannot be paired",
                     list_packets[0], headers_seen));

    // the first interval still holds the start-up and is left out
    if (headers_seen >= 3) begin
      span      = header_cycle[headers_seen - 1] - header_cycle[1];
      intervals = headers_seen - 2;
    end
    else begin
      span      = header_cycle[1] - header_cycle[0];
      intervals = 1;
    end
    interval = (span + intervals - 1) / intervals;

    decision_max = 0;
    for (sb = 0; sb < headers_seen; sb++) begin
      latency = record_visible[sb] - last_pixel_cycle[sb];
      if (latency > decision_max)
        decision_max = latency;
    end

    list_max     = 0;
    list_counted = 0;
    for (sb = 1; sb < headers_seen; sb++) begin
      if (header_cycle[sb] < record_visible[sb - 1]) begin
        latency = list_visible[sb] - record_visible[sb - 1];
        if (latency > list_max)
          list_max = latency;
        list_counted++;
      end
    end
    if (list_counted == 0)
      fail("no superblock had its header in before the previous first record: list latency not measured");

    $display("superblocks %0d, list latency taken over %0d of them", headers_seen, list_counted);
    $display("FIGURE superblock_cycles %0d", interval);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE decision_latency_cycles %0d", decision_max);
    $display("FIGURE list_latency_cycles %0d", list_max);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // With stalls, both egresses also hold off from the first beat of the
  // second list packet until the next header has been taken and HOLD_AFTER
  // more cycles have passed. The list packet, a reply behind it and the
  // records of that superblock then wait, and the next list is owed.
  task automatic hold_phase();
    int group;
    int release_at;
    group         = headers_seen;
    ready_hold[0] = 1'b1;
    while (headers_seen <= group && !slot_done(0)) begin
      // the records of the superblocks before are let out first, because
      // the ingress waits for them before the second candidate
      if (group - 1 < dec_groups[0] && dec_index >= group_start[0][group - 1])
        ready_hold[1] = 1'b1;
      tick();
    end
    if (headers_seen <= group)
      fail("the case ended before the header after the second list packet: hold-off not exercised");
    release_at = cycle + HOLD_AFTER;
    while (cycle < release_at)
      tick();
    ready_hold[0] = 1'b0;
    ready_hold[1] = 1'b0;
  endtask

  task automatic run_replay(input string name, input bit stalls, input bit figures, input bit sweep);
    load_case(0, name);
    src_sweep = sweep;
    cycle_limit = 20000 + beat_count[0] * (32 / LANES) * (stalls ? 4 : 1);
    if (stalls) begin
      set_ready(READY_RANDOM);
      src_gaps   = 1'b1;
      cycle_limit += 4 * IDLE_LIMIT;
    end

    start_reset();
    if (stalls) begin
      while (cand_packet_next < 2 && !slot_done(0))
        tick();
      if (cand_packet_next < 2)
        fail("the case ended before its second list packet: no candidate hold-off");
      hold_phase();
    end
    while (!slot_done(0))
      tick();
    if (figures)
      report_workload();
    drain();
    pass();
  endtask

  // Reset in mid-traffic: the workload runs until the first record of its
  // second superblock shows. The decision egress then holds off, so that
  // records wait there, until the next list packet shows too; the candidate
  // egress then also holds off for two cycles, and rst_n falls for MID_RESET
  // cycles with every other input still moving. The reset case starts in the
  // first cycle after rst_n rises.
  task automatic run_reset();
    int wait_start;

    load_case(0, "workload");
    load_case(1, "reset");
    cycle_limit = 30000 + (beat_count[0] + beat_count[1]) * (32 / LANES);

    start_reset();
    while (dec_group_next < 2) begin
      if (slot_done(0))
        fail("the workload ended before its second superblock's first record: no reset point");
      tick();
    end

    ready_mode[1] = READY_NONE;
    wait_start    = cycle;
    while (cand_packet_next < 3 && cycle - wait_start < 100)
      tick();
    ready_mode[0] = READY_NONE;
    repeat (2)
      tick();

    // The reset falls right after the last beat of an 8x8 block of a
    // candidate, with no further beat offered, so the current buffer's
    // request registers still hold that beat when the logic leaves reset.
    wait_start = cycle;
    while (!(in_take && quad_end_taken)) begin
      if (cycle - wait_start > BEATS_PER_BLOCK * (64 / LANES))
        fail("no candidate pixel beat taken near the reset point");
      tick();
    end
    src_enable = 1'b0;
    tick();
    $display("cycle %0d: workload at ingress beat %0d, candidate beat %0d (valid %b), record %0d (valid %b); rst_n falls",
             cycle, src_index, cand_index, cand_valid, dec_index, dec_valid);

    set_ready(READY_RANDOM);
    rst_drive    = 1'b0;
    check_switch = 1'b1;
    repeat (MID_RESET)
      tick();

    set_ready(READY_ALWAYS);
    rst_drive  = 1'b1;
    src_switch = 1'b1;
    src_enable = 1'b1;
    while (!slot_done(1))
      tick();
    $display("%0d ingress beats were taken while rst_n was low, up to the edge that reset the logic", early_beats);
    drain();

    // Reset with nothing in flight, after the last beat of a superblock has
    // gone through the current buffer, and the reset case again from the
    // first cycle after rst_n rises. No record or list may appear between.
    $display("cycle %0d: all records out, rst_n falls with the ports idle", cycle);
    restart(1, 1'b0, MID_RESET);
    while (!slot_done(1))
      tick();
    drain();
    pass();
  endtask

  // The config case, the capture case in capture mode, entered and left
  // through reset, and the config case again in the functional mode.
  task automatic run_config();
    load_case(0, "config");
    load_case(1, "capture", 1'b1);
    cycle_limit = 30000 + (2 * beat_count[0] + beat_count[1]) * (32 / LANES);

    start_reset();
    while (!slot_done(0))
      tick();
    drain();

    $display("cycle %0d: capture mode", cycle);
    restart(1, 1'b1, RESET_DEPTH + 3);
    while (!slot_done(1))
      tick();
    drain();
    if (dec_index != dec_count[1])
      fail($sformatf("capture mode: records of %0d superblocks, expected %0d", dec_index, dec_count[1]));

    $display("cycle %0d: functional mode", cycle);
    restart(0, 1'b0, RESET_DEPTH + 3);
    while (!slot_done(0))
      tick();
    drain();
    pass();
  endtask

  // one configuration read of IDENT, built here for the runs without a case
  task automatic load_identity_read(input int slot);
    logic [15:0] side;
    side = {8'ha5, 5'd0, 1'b0, KIND_READ};
    if (slot != 0)
      fail("the identity read goes in slot 0");
    ingress0[0]        = {side, 118'd0, 10'h3ff};
    cand0[0]           = {CAND_REPLY, 1'b0, side[15:8], 10'h3ff, 9'd0, IDENT_VALUE};
    case_name[slot]    = "identity read";
    capture_case[slot] = 1'b0;
    beat_count[slot]   = 1;
    dec_count[slot]    = 0;
    cand_count[slot]   = 1;
    dec_groups[slot]   = 0;
    list_packets[slot] = 0;
  endtask

  task automatic run_mbist(input string name);
    int expected_bit;
    int start_cycle;
    int done_cycle;

    expected_bit = -1;
    if (name.len() > 0) begin
      expected_bit = fault_bit(name);
      if (expected_bit < 0)
        fail($sformatf("+mbist_fault=%s names no macro of the fail bit map", name));
      fail_allowed = 17'd1 << expected_bit;
    end
    mbist_mode  = 1'b1;
    quiet_ports = 1'b1;
    probe_mode  = 1'b1;
    cycle_limit = MBIST_LIMIT + MBIST_RESET_AT + 1000;

    // mbist_en changes only while rst_n is low
    rst_drive = 1'b0;
    repeat (2)
      tick();
    mbist_drive = 1'b1;
    repeat (START_RESET)
      tick();
    rst_drive = 1'b1;
    tick();
    start_cycle = cycle;

    // A reset in mid-run with mbist_en held high clears both outputs and
    // starts the run again when it ends. A fault in the first words is
    // found before the reset, so its fail bit is seen to clear.
    repeat (MBIST_RESET_AT)
      tick();
    if (mbist_done !== 1'b0)
      fail($sformatf("cycle %0d: mbist_done=%b %0d cycles into the run", cycle, mbist_done, MBIST_RESET_AT));
    $display("cycle %0d: rst_n falls in mid-run, mbist_fail=%05h", cycle, mbist_fail);
    rst_drive = 1'b0;
    repeat (MID_RESET)
      tick();
    rst_drive = 1'b1;
    tick();
    start_cycle = cycle;

    while (mbist_done !== 1'b1) begin
      if (cycle - start_cycle > MBIST_LIMIT)
        fail($sformatf("mbist_done not seen within %0d cycles of the reset release", MBIST_LIMIT));
      tick();
    end
    done_cycle = cycle;
    if (done_cycle - start_cycle != MBIST_CYCLES)
      fail($sformatf("mbist_done rose %0d cycles after the reset release, the design gives %0d",
                     done_cycle - start_cycle, MBIST_CYCLES));

    repeat (20) begin
      tick();
      if (mbist_done !== 1'b1)
        fail($sformatf("cycle %0d: mbist_done fell after the run", cycle));
    end
    if (mbist_fail !== fail_allowed)
      fail($sformatf("mbist_fail=%05h at the end of the run, expected %05h", mbist_fail, fail_allowed));
    $display("MBIST done %0d cycles after the reset release, mbist_fail=%05h", done_cycle - start_cycle, mbist_fail);

    // Back to the functional mode: both MBIST outputs return to 0, and an
    // identity read offered in the first cycle after rst_n rises is answered.
    load_identity_read(0);
    switch_slot  = 0;
    check_switch = 1'b1;
    rst_drive    = 1'b0;
    repeat (2)
      tick();
    mbist_drive = 1'b0;
    repeat (RESET_DEPTH + 3)
      tick();
    mbist_mode   = 1'b0;
    quiet_ports  = 1'b0;
    probe_mode   = 1'b0;
    fail_allowed = '0;
    rst_drive    = 1'b1;
    src_switch   = 1'b1;
    src_enable   = 1'b1;
    repeat (50)
      tick();
    if (!slot_done(0))
      fail($sformatf("no reply to the identity read offered as rst_n rose (%0d candidate beats)", cand_index));

    $display("FIGURE mbist_cycles %0d", done_cycle - start_cycle);
    pass();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    init_state();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("mbist_fault=%s", fault_name))
      fault_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    rng_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    if (rng_state == 0)
      rng_state = 32'h1234_5678;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":    run_replay("workload", 1'b0, 1'b1, 1'b0);
      "stalls":      run_replay("stalls", 1'b1, 1'b0, 1'b0);
      "config":      run_config();
      "edges":       run_replay("edges", 1'b0, 1'b0, 1'b1);
      "neighbours":  begin
        sweep_phase = 1;
        run_replay("neighbours", 1'b0, 1'b0, 1'b1);
      end
      "reset":       run_reset();
      "mbist":       run_mbist("");
      "mbist_fault": begin
        if (fault_name.len() == 0)
          fail("+test=mbist_fault needs +mbist_fault=NAME");
        run_mbist(fault_name);
      end
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
