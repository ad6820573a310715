Stall fix of release 1.1: the results of an abandoned solve are dropped
before any task can take them (specification, section 13), and the bench
runs the stalled-stream case.

The patch applies with no fuzz to the base sources (revision bfjd_fix) and,
unchanged, to the sources with eco/eco1.patch and eco/eco2.patch applied
(revision bfjd_eco_fix), because neither change touches its lines.

The sign-off bench takes at most twelve runs, and the revision with both
changes has twelve. The stalled-stream run therefore takes the place of
wgt_stall and holds wgt_tready in slot 1 as that run does, so one run
covers both output streams. The design.json hunk has one line of context
on each side, because the line after it differs between the two trees.

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -91,3 +91,3 @@
       "+test=first_cycle",
-      "+test=wgt_stall",
+      "+test=stall_hang +hold_weights",
       "+test=idle_parity",
diff --git a/rtl/bfjd.sv b/rtl/bfjd.sv
--- a/rtl/bfjd.sv
+++ b/rtl/bfjd.sv
@@ -380,19 +380,69 @@
   lane_result_t gram_results     [LANES];
   lane_result_t cholesky_results [LANES];
   lane_result_t solve_results    [LANES];
+  logic         result_valid     [LANES];
+  logic         lanes_flushing;
 
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
+      result_valid[i]           = lane_results[i].valid && !lanes_flushing;
       user_results[i]           = lane_results[i];
-      user_results[i].valid     = lane_results[i].valid && user_busy;
+      user_results[i].valid     = result_valid[i] && user_busy;
       filter_results[i]         = lane_results[i];
-      filter_results[i].valid   = lane_results[i].valid && filter_busy;
+      filter_results[i].valid   = result_valid[i] && filter_busy;
       gram_results[i]           = lane_results[i];
-      gram_results[i].valid     = lane_results[i].valid && gram_busy;
+      gram_results[i].valid     = result_valid[i] && gram_busy;
       cholesky_results[i]       = lane_results[i];
-      cholesky_results[i].valid = lane_results[i].valid && cholesky_busy;
+      cholesky_results[i].valid = result_valid[i] && cholesky_busy;
       solve_results[i]          = lane_results[i];
-      solve_results[i].valid    = lane_results[i].valid && solve_busy;
+      solve_results[i].valid    = result_valid[i] && solve_busy;
+    end
+  end
+
+  // An abandoned solve leaves operations in the lanes, and the next task can
+  // start before they are out. Their results arrive in the LANE_LATENCY
+  // cycles after the abort and are dropped, so that no task counts them.
+  logic [2:0] flush_count;
+
+  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
+    if (!core_rst_sync_n) begin
+      flush_count <= '0;
+    end else if (solve_abort) begin
+      flush_count <= 3'(LANE_LATENCY);
+    end else if (flush_count != 3'd0) begin
+      flush_count <= flush_count - 3'd1;
+    end
+  end
+
+  assign lanes_flushing = (flush_count != 3'd0);
+
+  // The flush must drop the solve's results only, so no other task may have
+  // an operation in the lanes when the solve is abandoned.
+  logic       other_op;
+  logic [2:0] other_op_age;
+
+  always_comb begin
+    other_op = 1'b0;
+    for (int i = 0; i < LANES; i++) begin
+      other_op = other_op || user_ops[i].valid || filter_ops[i].valid || gram_ops[i].valid
+                 || cholesky_ops[i].valid;
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
+    if (!core_rst_sync_n) begin
+      other_op_age <= 3'd7;
+    end else if (other_op) begin
+      other_op_age <= '0;
+    end else if (other_op_age != 3'd7) begin
+      other_op_age <= other_op_age + 3'd1;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst_sync_n && solve_abort) begin
+      assert (!other_op && other_op_age >= 3'(LANE_LATENCY - 1))
+        else $error("solve abandoned %0d cycles after another task's lane operation", other_op_age);
     end
   end
 
