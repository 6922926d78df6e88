diff -ruN a/rtl/dap_egress.sv b/rtl/dap_egress.sv
--- a/rtl/dap_egress.sv
+++ b/rtl/dap_egress.sv
@@ -142,8 +142,9 @@
 
 `ifndef SYNTHESIS
   // Checks run from the first reset on, because the registers hold
-  // arbitrary values before it.
-  logic checks_on;
+  // arbitrary values before it. The enable starts low, since a random
+  // start could otherwise turn it on ahead of that reset.
+  logic checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff -ruN a/rtl/dap_ingress.sv b/rtl/dap_ingress.sv
--- a/rtl/dap_ingress.sv
+++ b/rtl/dap_ingress.sv
@@ -244,8 +244,9 @@
 
 `ifndef SYNTHESIS
   // Checks run from the first reset on, because the registers hold
-  // arbitrary values before it.
-  logic checks_on;
+  // arbitrary values before it. The enable starts low, since a random
+  // start could otherwise turn it on ahead of that reset.
+  logic checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff -ruN a/rtl/dap_lookup.sv b/rtl/dap_lookup.sv
--- a/rtl/dap_lookup.sv
+++ b/rtl/dap_lookup.sv
@@ -730,8 +730,9 @@
 
 `ifndef SYNTHESIS
   // Checks run from the first reset on, because the registers hold
-  // arbitrary values before it.
-  logic checks_on;
+  // arbitrary values before it. The enable starts low, since a random
+  // start could otherwise turn it on ahead of that reset.
+  logic checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff -ruN a/rtl/dap_reassign.sv b/rtl/dap_reassign.sv
--- a/rtl/dap_reassign.sv
+++ b/rtl/dap_reassign.sv
@@ -336,8 +336,9 @@
 
 `ifndef SYNTHESIS
   // Checks run from the first reset on, because the registers hold
-  // arbitrary values before it.
-  logic checks_on;
+  // arbitrary values before it. The enable starts low, since a random
+  // start could otherwise turn it on ahead of that reset.
+  logic checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff -ruN a/rtl/dap_snoop_filter.sv b/rtl/dap_snoop_filter.sv
--- a/rtl/dap_snoop_filter.sv
+++ b/rtl/dap_snoop_filter.sv
@@ -100,7 +100,8 @@
   localparam logic [1:0] WALK_RUN   = 2'd2;
   localparam logic [1:0] WALK_DRAIN = 2'd3;
 
-  localparam logic [2:0] TOKEN_DUE  = 3'd4;
+  localparam logic [2:0] TOKEN_DUE    = 3'd4;
+  localparam logic [2:0] WALK_AGE_MAX = 3'd7;
 
   localparam int ALLOC_INDEX_WIDTH   = $clog2(ALLOC_QUEUE_DEPTH);
   localparam int RELEASE_INDEX_WIDTH = $clog2(RELEASE_QUEUE_DEPTH);
@@ -411,11 +412,18 @@
   assign ring_ready    = sf_req_valid & ~ring_busy & ~ring_conflict;
 
   // An earned slot goes to the next slot that no snoop needs. After four
-  // slots of waiting it takes one from a snoop that has not lost one yet.
-  assign update_due = update_token & update_ready
-                    & (~snoop_valid | ((update_age == TOKEN_DUE) & ~snoop_lost));
-  assign walk_due   = walk_token & walk_ready
-                    & (~snoop_valid | ((walk_age == TOKEN_DUE) & ~snoop_lost));
+  // slots of waiting it takes one from a snoop that has not lost one yet,
+  // and only while snoops contend, that is, with a snoop in S1 or S2. A lone
+  // snoop can then lose no more than one slot, to a forced write.
+  // The walk's age runs on past four while its slot waits, since it earns
+  // its next slot then, and it stays due until that slot is spent too.
+  logic snoop_contends;
+
+  assign snoop_contends = (s1_valid & (s1_kind == KIND_SNOOP)) | (s2_valid & (s2_kind == KIND_SNOOP));
+  assign update_due     = update_token & update_ready
+                        & (~snoop_valid | ((update_age == TOKEN_DUE) & ~snoop_lost & snoop_contends));
+  assign walk_due       = walk_token & walk_ready
+                        & (~snoop_valid | (walk_age[2] & ~snoop_lost & snoop_contends));
 
   logic update_granted;
   logic update_earned;
@@ -439,7 +447,7 @@
         update_earn <= update_earn + 3'd1;
       end
       if (update_granted) begin
-        update_token <= 1'b0;
+        update_token <= update_earned;
         update_age   <= 3'd0;
       end else if (update_earned) begin
         update_token <= 1'b1;
@@ -450,13 +458,22 @@
       if (walk_state == WALK_RUN) begin
         walk_earn <= walk_earn + 2'd1;
       end
-      if (grant_walk | (walk_state != WALK_RUN)) begin
+
+      // Walk slots: the age counts from the oldest earned slot. Slots are
+      // earned four apart, so an age of four or more holds a second one,
+      // whose age is four less once the first is spent.
+      if (walk_state != WALK_RUN) begin
         walk_token <= 1'b0;
         walk_age   <= 3'd0;
+      end else if (grant_walk & walk_age[2]) begin
+        walk_age <= walk_age - 3'd3;
+      end else if (grant_walk) begin
+        walk_token <= walk_earned;
+        walk_age   <= 3'd0;
+      end else if (walk_token) begin
+        walk_age <= (walk_age == WALK_AGE_MAX) ? WALK_AGE_MAX : walk_age + 3'd1;
       end else if (walk_earned) begin
         walk_token <= 1'b1;
-      end else if (walk_token & (walk_age != TOKEN_DUE)) begin
-        walk_age <= walk_age + 3'd1;
       end
 
       snoop_lost <= snoop_valid & ~grant_snoop;
@@ -1259,8 +1276,9 @@
 
 `ifndef SYNTHESIS
   // Checks run from the first reset on, because the registers hold
-  // arbitrary values before it.
-  logic checks_on;
+  // arbitrary values before it. The enable starts low, since a random
+  // start could otherwise turn it on ahead of that reset.
+  logic checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -1285,6 +1303,16 @@
     {3'd0, bit_count(back_invalidate)} <= {1'b0, bi_free_count});
   a_walk_idle_start : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
     walk_start |-> (walk_state == WALK_IDLE));
+
+  // A snoop that meets no contention loses one slot at most
+  logic lone_lost;
+
+  always_ff @(posedge clk) begin
+    lone_lost <= snoop_valid & ~grant_snoop & ~snoop_lost & ~snoop_contends;
+  end
+
+  a_lone_snoop : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
+    lone_lost |-> grant_snoop);
 `endif
 
 endmodule
diff -ruN a/rtl/dap_snoop_filter_queue.sv b/rtl/dap_snoop_filter_queue.sv
--- a/rtl/dap_snoop_filter_queue.sv
+++ b/rtl/dap_snoop_filter_queue.sv
@@ -193,8 +193,9 @@
 
 `ifndef SYNTHESIS
   // Checks run from the first reset on, because the registers hold
-  // arbitrary values before it.
-  logic checks_on;
+  // arbitrary values before it. The enable starts low, since a random
+  // start could otherwise turn it on ahead of that reset.
+  logic checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff -ruN a/rtl/dap_snoop_filter_write_queue.sv b/rtl/dap_snoop_filter_write_queue.sv
--- a/rtl/dap_snoop_filter_write_queue.sv
+++ b/rtl/dap_snoop_filter_write_queue.sv
@@ -156,8 +156,9 @@
 
 `ifndef SYNTHESIS
   // Checks run from the first reset on, because the registers hold
-  // arbitrary values before it.
-  logic checks_on;
+  // arbitrary values before it. The enable starts low, since a random
+  // start could otherwise turn it on ahead of that reset.
+  logic checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff -ruN a/rtl/dap_snoop_port.sv b/rtl/dap_snoop_port.sv
--- a/rtl/dap_snoop_port.sv
+++ b/rtl/dap_snoop_port.sv
@@ -140,8 +140,9 @@
 
 `ifndef SYNTHESIS
   // Checks run from the first reset on, because the registers hold
-  // arbitrary values before it.
-  logic checks_on;
+  // arbitrary values before it. The enable starts low, since a random
+  // start could otherwise turn it on ahead of that reset.
+  logic checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
diff -ruN a/rtl/dap_tracker.sv b/rtl/dap_tracker.sv
--- a/rtl/dap_tracker.sv
+++ b/rtl/dap_tracker.sv
@@ -621,8 +621,9 @@
 
 `ifndef SYNTHESIS
   // Checks run from the first reset on, because the registers hold
-  // arbitrary values before it.
-  logic checks_on;
+  // arbitrary values before it. The enable starts low, since a random
+  // start could otherwise turn it on ahead of that reset.
+  logic checks_on = 1'b0;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
