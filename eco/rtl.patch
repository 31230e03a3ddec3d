diff -ru a/rtl/ardrossan_pkg.sv b/rtl/ardrossan_pkg.sv
--- a/rtl/ardrossan_pkg.sv
+++ b/rtl/ardrossan_pkg.sv
@@ -70,6 +70,7 @@
   } header_t;
 
   typedef struct packed {
+    logic                       edge_var_off;
     logic [12:0]                width;
     logic [12:0]                height;
     logic [11:0]                lambda;
diff -ru a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -47,6 +47,8 @@
   // 17..23 MODE_COST, 24..26 REF_COST
   localparam int WORDS = 27;
 
+  localparam logic [9:0] CONTROL_ADDRESS = 10'h006;
+
   // A table request takes two stages out, one to register and two back
   // before its effect on tbl_ready is seen, so the next request waits.
   localparam logic [2:0] TABLE_GAP = 3'd6;
@@ -83,6 +85,7 @@
   logic [WORDS-1:0] hit_q;
   logic             table_q;
   logic             ident_q;
+  logic             hit_control_q;
 
   always_ff @(posedge clk) begin
     if (reset)
@@ -99,6 +102,7 @@
       req_wdata_q  <= cfg_req_wdata;
       table_q      <= cfg_req_addr[9:7] == 3'b010;
       ident_q      <= cfg_req_addr == 10'h3FF;
+      hit_control_q <= cfg_req_addr == CONTROL_ADDRESS;
       for (int r = 0; r < WORDS; r++)
         hit_q[r] <= cfg_req_addr == word_address(r);
     end
@@ -144,9 +148,24 @@
     end
   end
 
+  // CONTROL, bit 0 alone
+  logic [1:0] control_value;
+
+  for (genvar s = 0; s < 2; s++) begin : g_control
+    config_word #(.WIDTH(1), .RESET_VALUE(1'b0)) u_word (
+      .clk     (clk),
+      .reset   (reset),
+      .scan_en (scan_en),
+      .load    (req_valid_q & req_write_q & (req_stream_q == 1'(s)) & hit_control_q),
+      .data    (req_wdata_q[0]),
+      .value   (control_value[s])
+    );
+  end
+
   cfg_t [1:0] shadow;
 
   for (genvar s = 0; s < 2; s++) begin : g_shadow
+    assign shadow[s].edge_var_off = control_value[s];
     assign shadow[s].width  = word_value[s][0][12:0];
     assign shadow[s].height = word_value[s][0][28:16];
     assign shadow[s].lambda = word_value[s][1][11:0];
@@ -204,6 +223,7 @@
 
   always_comb begin
     read_data = ident_q ? IDENT_VALUE : 32'd0;
+    read_data[0] = read_data[0] | (hit_control_q & control_value[req_stream_q]);
     for (int r = 0; r < WORDS; r++)
       read_data = read_data | ({32{hit_q[r]}} & word_value[req_stream_q][r]);
   end
diff -ru a/rtl/partition_decision.sv b/rtl/partition_decision.sv
--- a/rtl/partition_decision.sv
+++ b/rtl/partition_decision.sv
@@ -25,6 +25,7 @@
   input  logic              outside,
   input  logic              has_rows,
   input  logic              has_cols,
+  input  logic              edge_var_off,    // active CONTROL bit of the square's superblock
   input  logic [11:0]       lambda,
   input  logic [3:0][7:0]   part_cost,       // none, horz, vert, split
 
@@ -87,15 +88,22 @@
   logic [1:0]        size1;
   logic [3:0]        index1;
 
-  // edge set, then the variance rule
+  // edge set, then the variance rule, which EDGE_VAR_OFF lifts from a
+  // square at the frame edge
   logic [3:0] edge_set;
-
-  assign edge_set = {1'b1, has_rows, has_cols, has_rows && has_cols};
+  logic       flags_off;
+  logic       force_taken;
+  logic       forbid_taken;
+
+  assign edge_set     = {1'b1, has_rows, has_cols, has_rows && has_cols};
+  assign flags_off    = edge_var_off && !(has_rows && has_cols);
+  assign force_taken  = force_split && !flags_off;
+  assign forbid_taken = forbid_split && !flags_off;
 
   always_comb begin
-    if (force_split)
+    if (force_taken)
       allowed = 4'b1000;
-    else if (forbid_split && edge_set != 4'b1000)
+    else if (forbid_taken && edge_set != 4'b1000)
       allowed = edge_set & 4'b0111;
     else
       allowed = edge_set;
diff -ru a/rtl/tree_selector.sv b/rtl/tree_selector.sv
--- a/rtl/tree_selector.sv
+++ b/rtl/tree_selector.sv
@@ -714,6 +714,7 @@
     .outside        (square_outside),
     .has_rows       (square_has_rows),
     .has_cols       (square_has_cols),
+    .edge_var_off   (cfg_active[square_parity].edge_var_off),
     .lambda         (square_lambda),
     .part_cost      (square_part_cost),
     .done           (done),
