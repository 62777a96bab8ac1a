diff -ruN a/rtl/lvcd_ingest.sv b/rtl/lvcd_ingest.sv
--- a/rtl/lvcd_ingest.sv
+++ b/rtl/lvcd_ingest.sv
@@ -78,6 +78,9 @@
   logic [SLOTS:0]                      opens_batch;
   logic [SLOTS:0]                      slot_room;
   logic [SLOTS:0]                      slot_accept;
+  logic                                group_done;
+  logic                                group_partial;
+  logic                                group_partial_next;
 
   lvcd_ingest_search u_search (
     .clk           (clk),
@@ -162,6 +165,7 @@
     .in_mask_new      (extract_mask_new),
     .in_truncated     (extract_truncated),
     .group_ready      (group_ready),
+    .group_accept     (slot_accept),
     .group_held       (group_held),
     .group_slot_valid (group_slot_valid),
     .group_lane       (slot_lane),
@@ -193,10 +197,19 @@
     end
   end
 
-  // whole group or nothing
+  // held slots ahead of the first one without room
+  always_comb begin
+    logic passed;
+    passed = 1'b1;
+    for (int k = 0; k <= SLOTS; k++) begin
+      passed = passed & (~group_held[k] | slot_room[k]);
+      slot_accept[k] = group_held[k] & passed;
+    end
+  end
+
   assign group_ready = &(~group_held | slot_room);
-  assign slot_accept = group_held & {(SLOTS+1){group_ready}};
   assign group_valid = slot_accept != '0;
+  assign group_done = group_ready && group_held != '0;
 
   always_comb begin
     for (int k = 0; k < SLOTS; k++) begin
@@ -208,7 +221,9 @@
   end
 
   // credits
-  // both outcomes of the accept are prepared, and group_valid picks one
+  // both outcomes of the accept are prepared, and group_done picks one. The counter is charged for the
+  // whole group when its last held slot leaves, and until then it still counts the items of the slots
+  // already accepted, which the room check counts too.
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
       credits_kept[l] = credits[l] + CREDIT_BITS'(credit_release[l]);
@@ -220,6 +235,9 @@
     end
   end
 
+  // a partly accepted group keeps every credit_full low, because the counter then exceeds the free entries
+  assign group_partial_next = !group_ready && (group_partial || group_valid);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       for (int l = 0; l < LANES; l++) begin
@@ -227,16 +245,18 @@
       end
       level <= '1;
       credit_full <= '1;
+      group_partial <= 1'b0;
     end else begin
+      group_partial <= group_partial_next;
       for (int l = 0; l < LANES; l++) begin
-        if (group_valid) begin
+        if (group_done) begin
           credits[l] <= credits_taken[l];
           level[l] <= level_taken[l];
-          credit_full[l] <= credits_taken[l] == CREDIT_BITS'(STAGE_DEPTH);
+          credit_full[l] <= !group_partial_next && credits_taken[l] == CREDIT_BITS'(STAGE_DEPTH);
         end else begin
           credits[l] <= credits_kept[l];
           level[l] <= level_kept[l];
-          credit_full[l] <= credits_kept[l] == CREDIT_BITS'(STAGE_DEPTH);
+          credit_full[l] <= !group_partial_next && credits_kept[l] == CREDIT_BITS'(STAGE_DEPTH);
         end
       end
     end
diff -ruN a/rtl/lvcd_ingest_rows.sv b/rtl/lvcd_ingest_rows.sv
--- a/rtl/lvcd_ingest_rows.sv
+++ b/rtl/lvcd_ingest_rows.sv
@@ -21,6 +21,7 @@
   input  logic [LANES-1:0]                              in_mask_new,
   input  logic                                          in_truncated,
   input  logic                                          group_ready,
+  input  logic [SLOTS:0]                                group_accept,
   output logic [SLOTS:0]                                group_held,
   output logic [SLOTS-1:0]                              group_slot_valid,
   output logic [SLOTS-1:0][LANE_BITS-1:0]               group_lane,
@@ -262,6 +263,8 @@
     if (group_ready) begin
       group_data <= skid_copy[4] ? skid_data : in_data;
       group <= skid_copy[5] ? skid : formed;
+    end else begin
+      group.held <= group.held & ~group_accept;
     end
     if (rst) begin
       group.held <= '0;
