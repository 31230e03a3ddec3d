diff -ru a/tb/ardrossan_tb.sv b/tb/ardrossan_tb.sv
--- a/tb/ardrossan_tb.sv
+++ b/tb/ardrossan_tb.sv
@@ -35,6 +35,7 @@
   localparam int SB_RECORDS     = 64;
   localparam int SB_AREA        = 64;
   localparam logic [15:0] NO_MATCH = 16'hffff;
+  localparam logic [9:0]  CONTROL_ADDRESS = 10'h006;
 
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
@@ -175,6 +176,10 @@
   int          header_cycle     [MAX_SB];
   int          last_pixel_cycle [MAX_SB];
 
+  // CONTROL writes after a superblock, and those taken before its first record
+  int          control_writes;
+  int          control_deciding;
+
   // egress checkers
   int          check_slot;
   bit          check_switch;
@@ -445,6 +450,11 @@
     quad_end_taken = 1'b0;
     sb_end_taken   = 1'b0;
     if (sb_remaining == 0) begin
+      if (beat[129:128] == KIND_WRITE && beat[9:0] == CONTROL_ADDRESS && last_pixels_seen > 0) begin
+        control_writes++;
+        if (dec_group_next < last_pixels_seen)
+          control_deciding++;
+      end
       if (beat[129:128] == KIND_HEADER) begin
         if (headers_seen < MAX_SB)
           header_cycle[headers_seen] = cycle;
@@ -799,6 +809,8 @@
     sb_remaining     = 0;
     headers_seen     = 0;
     last_pixels_seen = 0;
+    control_writes   = 0;
+    control_deciding = 0;
     quad_end_taken   = 1'b0;
     sb_end_taken     = 1'b0;
     check_slot       = 0;
@@ -1110,6 +1122,73 @@
     pass();
   endtask
 
+  // EDGE_VAR_OFF of metal ECO 1, with both streams and frame edges. The case
+  // writes CONTROL right after the last pixel beat of a superblock, and
+  // these writes must move before that superblock's first record, while it
+  // is still decided on its own active value.
+  task automatic check_edge_var(input int slot);
+    if (dec_groups[slot] != last_pixels_seen)
+      fail($sformatf("case edge_var: records of %0d superblocks for %0d superblocks taken",
+                     dec_groups[slot], last_pixels_seen));
+    if (control_writes == 0)
+      fail("case edge_var: no CONTROL write between two superblocks");
+    if (control_deciding != control_writes)
+      fail($sformatf("case edge_var: %0d of %0d CONTROL writes moved after the first record of the superblock before them",
+                     control_writes - control_deciding, control_writes));
+    $display("%0d CONTROL writes between superblocks, each before the first record of the superblock before it",
+             control_writes);
+  endtask
+
+  task automatic report_checked();
+    $display("cycle %0d: case %s, %0d records and %0d candidate beats checked",
+             cycle, case_name[check_slot], dec_index, cand_index);
+  endtask
+
+  task automatic run_edge_var();
+    load_case(0, "edge_var");
+    cycle_limit = 20000 + beat_count[0] * (32 / LANES);
+
+    start_reset();
+    while (!slot_done(0))
+      tick();
+    check_edge_var(0);
+    drain();
+    report_checked();
+    pass();
+  endtask
+
+  // The edges case as in the frozen design, then the edge_var case after a
+  // reset with the ports idle.
+  task automatic run_edges();
+    load_case(0, "edges");
+    load_case(1, "edge_var");
+    src_sweep   = 1'b1;
+    cycle_limit = 20000 + beat_count[0] * (32 / LANES);
+
+    start_reset();
+    while (!slot_done(0))
+      tick();
+    drain();
+    report_checked();
+
+    // The sweep gaps are turned off for edge_var, because they hold one of
+    // its CONTROL writes back past the first record of the superblock before
+    // it. The superblock and CONTROL counts start again with the case.
+    src_sweep        = 1'b0;
+    headers_seen     = 0;
+    last_pixels_seen = 0;
+    control_writes   = 0;
+    control_deciding = 0;
+    cycle_limit      = cycle + RESET_DEPTH + 3 + 20000 + beat_count[1] * (32 / LANES);
+    restart(1, 1'b0, RESET_DEPTH + 3);
+    while (!slot_done(1))
+      tick();
+    check_edge_var(1);
+    drain();
+    report_checked();
+    pass();
+  endtask
+
   // one configuration read of IDENT, built here for the runs without a case
   task automatic load_identity_read(input int slot);
     logic [15:0] side;
@@ -1240,12 +1319,13 @@
       "workload":    run_replay("workload", 1'b0, 1'b1, 1'b0);
       "stalls":      run_replay("stalls", 1'b1, 1'b0, 1'b0);
       "config":      run_config();
-      "edges":       run_replay("edges", 1'b0, 1'b0, 1'b1);
+      "edges":       run_edges();
       "neighbours":  begin
         sweep_phase = 1;
         run_replay("neighbours", 1'b0, 1'b0, 1'b1);
       end
       "reset":       run_reset();
+      "edge_var":    run_edge_var();
       "mbist":       run_mbist("");
       "mbist_fault": begin
         if (fault_name.len() == 0)
