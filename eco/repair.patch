Slot-timing repair of release 1.1, applied after eco/fix.patch to both
revisions, bfjd_fix and bfjd_eco_fix. It changes three things:

* The lateness of a matched filter is judged against the next field's real
  first beat: late when that beat comes before the filter starts or less
  than 650 cycles after it, and at no other time.
* A slot's first beat is taken on COMMIT alone, whatever the slot before
  did, so a slot after a DF2 cut short idles when COMMIT is clear.
* Once a slot's first beat is taken, its other beats are taken from the
  cycle that decides the slot's mode on, so a COMMIT cleared in that cycle
  no longer abandons the slot's DF1.

The patch applies with no fuzz to both trees, since neither late change
touches its context lines.

diff --git a/rtl/ant_rx.sv b/rtl/ant_rx.sv
index 986b401..c39aa5d 100644
--- a/rtl/ant_rx.sv
+++ b/rtl/ant_rx.sv
@@ -8,6 +8,7 @@ module ant_rx
   input  logic         clk,
   input  logic         rst_n,
   input  logic         enable,
+  input  logic         slot_enable,
 
   // antenna stream
   input  logic         ant_tvalid,
@@ -56,23 +57,28 @@ module ant_rx
 
   // A field is taken only from its first chip on. Beats outside a field, or
   // while enable is low, are dropped, and a low enable abandons the field, so
-  // a field is never written in part after a gap.
+  // a field is never written in part after a gap. The first beat of a slot
+  // is taken on slot_enable alone, whatever the slot before it did.
 
   logic       first;
+  logic       slot_beat;
+  logic       take;
   logic       in_field;
   logic       accept;
   logic [8:0] count;
   logic       last;
 
-  assign first  = port_valid && port_user[0];
-  assign accept = port_valid && enable && (port_user[0] || in_field);
-  assign last   = !port_user[0] && (count == LAST_CHIP);
+  assign first     = port_valid && port_user[0];
+  assign slot_beat = first && !port_user[1];
+  assign take      = slot_beat ? slot_enable : enable;
+  assign accept    = port_valid && take && (port_user[0] || in_field);
+  assign last      = !port_user[0] && (count == LAST_CHIP);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       in_field <= 1'b0;
       count    <= '0;
-    end else if (!enable) begin
+    end else if (!take) begin
       in_field <= 1'b0;
     end else if (accept) begin
       in_field <= !last;
diff --git a/rtl/bfjd.sv b/rtl/bfjd.sv
index 042a9f5..009754c 100644
--- a/rtl/bfjd.sv
+++ b/rtl/bfjd.sv
@@ -156,6 +156,7 @@ module bfjd
   logic         chip_field;
   logic         field_end;
   logic         chip_enable;
+  logic         slot_enable;
   logic         combiner_loading;
 
   logic         slot_parity;
@@ -242,6 +243,7 @@ module bfjd
     .chip_field         (chip_field),
     .field_end          (field_end),
     .chip_enable        (chip_enable),
+    .slot_enable        (slot_enable),
     .combiner_loading   (combiner_loading),
     .slot_parity        (slot_parity),
     .estimates_discard  (estimates_discard),
@@ -469,6 +471,7 @@ module bfjd
     .clk         (core_clk),
     .rst_n       (core_rst_sync_n),
     .enable      (chip_enable),
+    .slot_enable (slot_enable),
     .ant_tvalid  (ant_tvalid),
     .ant_tdata   (ant_tdata),
     .ant_tuser   (ant_tuser),
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 1b87c66..e3d1f48 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -25,6 +25,7 @@ module sequencer
   input  logic         chip_field,
   input  logic         field_end,
   output logic         chip_enable,
+  output logic         slot_enable,
 
   // Combiner weight file
   input  logic         combiner_loading,
@@ -119,12 +120,11 @@ module sequencer
   localparam int          LANE_DRAIN     = LANE_LATENCY + 3;
   localparam int          COMBINER_CHIP  = 48;
 
-  // Latest filter starts: 650 cycles before the nominal first chip of the
-  // next field (chip 496 of the slot for DF2, the next slot for DF1)
+  // A matched filter must lead the next field's first beat by 650 cycles.
+  // DF1's solve gives way to DF2's filter in time for a next slot at its
+  // nominal start.
   localparam int          FILTER_LEAD    = 650;
-  localparam logic [15:0] FILTER1_LATEST = 16'((975 * 496) / 16 - FILTER_LEAD);
-  localparam logic [15:0] FILTER2_LATEST = 16'(SLOT_CYCLES - FILTER_LEAD);
-  localparam logic [15:0] SOLVE1_LATEST  = FILTER2_LATEST - 16'd8;
+  localparam logic [15:0] SOLVE1_LATEST  = 16'(SLOT_CYCLES - FILTER_LEAD - 8);
 
   typedef enum logic [1:0] {
     MODE_NONE,
@@ -211,7 +211,6 @@ module sequencer
   logic       ready_q;
   logic       slot_first;
   logic       field_first;
-  logic       expect_slot;
   slot_mode_t mode_q;
   slot_mode_t mode_next;
   logic       slot_running;
@@ -244,19 +243,11 @@ module sequencer
   end
 
   // A slot's first chip is taken only while COMMIT is set. Other chips are
-  // taken while the slot runs, and only first chips can open a field.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      expect_slot <= 1'b1;
-    end else if (slot_first) begin
-      expect_slot <= 1'b0;
-    end else if ((df2_start && ready_q && !chip_valid) || (field_end && chip_field)) begin
-      expect_slot <= 1'b1;
-    end
-  end
-
+  // taken while the slot runs, from the cycle that decides its mode on, and
+  // only first chips can open a field.
   assign slot_running = (mode_q == MODE_SYNC) || (mode_q == MODE_SERVE);
-  assign chip_enable  = ports_ready && (expect_slot ? commit : slot_running);
+  assign slot_enable  = ports_ready && commit;
+  assign chip_enable  = ports_ready && ((mode_next == MODE_SYNC) || (mode_next == MODE_SERVE));
 
   // ===========================================================================
   // Slot timer and slot mode
@@ -407,14 +398,35 @@ module sequencer
     end
   end
 
-  // Late once the next field has begun, or past the latest start in the slot
-  always_comb begin
-    filter_late = field_overrun[filter_go_field];
-    if (!filter_go_field && slot_timer > FILTER1_LATEST) begin
-      filter_late = 1'b1;
+  // Late when the next field's first beat comes before the start or in the
+  // lead after it. A beat is seen a cycle after the edge that samples it, so
+  // the lead runs one cycle longer than FILTER_LEAD.
+  logic [9:0] lead_count;
+  logic       lead_field;
+  logic       lead_late;
+
+  assign filter_late = field_overrun[filter_go_field] || field_first;
+  assign lead_late   = field_first && (lead_count != 10'd0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lead_count <= '0;
+      lead_field <= 1'b0;
+    end else if (filter_go) begin
+      lead_count <= filter_late ? 10'd0 : 10'(FILTER_LEAD + 1);
+      lead_field <= filter_go_field;
+    end else if (lead_late) begin
+      lead_count <= '0;
+    end else if (lead_count != 10'd0) begin
+      lead_count <= lead_count - 10'd1;
     end
-    if (filter_go_field && slot_timer > FILTER2_LATEST) begin
-      filter_late = 1'b1;
+  end
+
+  // The flag must be settled before the field's first symbol leaves.
+  always_ff @(posedge clk) begin
+    if (rst_n && solve_start) begin
+      assert (lead_count == 10'd0)
+        else $error("solve started %0d cycles before the filter's lead ends", lead_count);
     end
   end
 
@@ -579,6 +591,10 @@ module sequencer
           stage <= STAGE_WAIT_SLOT;
         end
       endcase
+
+      if (lead_late) begin
+        field_late[lead_field] <= 1'b1;
+      end
     end
   end
 
@@ -693,7 +709,7 @@ module sequencer
       if (late_now && late_estimates != 16'hFFFF) begin
         late_estimates <= late_estimates + 16'd1;
       end
-      if (filter_go && filter_late && late_filter != 16'hFFFF) begin
+      if (((filter_go && filter_late) || lead_late) && late_filter != 16'hFFFF) begin
         late_filter <= late_filter + 16'd1;
       end
       if (symbols_dropped != 9'd0) begin
