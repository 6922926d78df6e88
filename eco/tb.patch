diff -ruN a/tb/dap_tb.sv b/tb/dap_tb.sv
--- a/tb/dap_tb.sv
+++ b/tb/dap_tb.sv
@@ -22,7 +22,8 @@
   //                   snoop during the walk, write-back on the link, MOVE_STATUS phases; an idle
   //                   device's move past another device's credit stall; RV-2, a move under a
   //                   stream of the old domain's back-invalidates after the walk
-  //   snoop_storm     DR-11; no update lost under a snoop every cycle
+  //   snoop_storm     DR-11; no update lost under a snoop every cycle; the walk's share of
+  //                   filter slots under a snoop every cycle
   //   errors          DR-8; an allocation dropped in a set of uncorrectable ways
   //   stalls          DR-6
   //   resets          DR-14, DR-15, both resets at minimum length, first access after each
@@ -697,6 +698,11 @@
   move_poll_t    move_polls [$];
   move_outcome_t move_outcomes [$];
 
+  // Cycles at the snoop port while slot_watch is set
+  bit            slot_watch;
+  longint        slot_refused [$];
+  longint        slot_idle [$];
+
   // ===========================================================================
   // Scoreboard: judging outcomes
   // ===========================================================================
@@ -1738,6 +1744,11 @@
       if (fab_req_valid === 1'b1) begin
         on_fabric_request();
       end
+      if (slot_watch && snp_req_valid !== 1'b1) begin
+        slot_idle.push_back(cycle);
+      end else if (slot_watch && snp_req_ready !== 1'b1) begin
+        slot_refused.push_back(cycle);
+      end
       if (snp_req_valid === 1'b1 && snp_req_ready === 1'b1) begin
         on_snoop_accept();
       end
diff -ruN a/tb/dap_tests.svh b/tb/dap_tests.svh
--- a/tb/dap_tests.svh
+++ b/tb/dap_tests.svh
@@ -1652,12 +1652,115 @@
   // A snoop every cycle
   // ---------------------------------------------------------------------------
 
+  localparam int SHARE_MOVER  = 100;
+  localparam int SHARE_MARGIN = 16;
+
+  bit share_snoops_on;
+
+  // Device 100 moves while the filter holds no line, so the walk reads every
+  // set, frees nothing and needs no back-invalidate. A QUERY is offered every
+  // cycle and no request runs, so the update queues stay empty and each slot
+  // that no snoop takes is the walk's. Such a slot shows at the port as a
+  // cycle in which the snoop queue refuses the snoop offered.
+  task automatic walk_share();
+    logic [31:0] status;
+    int          first;
+    int          last;
+    int          refused;
+    int          sets;
+    int          share;
+    longint      opened;
+    longint      closed;
+
+    // a query every cycle
+    share_snoops_on = 1;
+    fork
+      begin
+        int queried;
+        queried = 0;
+        while (share_snoops_on) begin
+          if (snoop_queue.size() < 4) begin
+            issue_snoop(SNP_QUERY, coherent_line(queried % 16, (queried / 16) % 64));
+            queried++;
+          end
+          @(posedge clk);
+        end
+      end
+    join_none
+    wait_cycles(64);
+
+    slot_refused.delete();
+    slot_idle.delete();
+    slot_watch = 1;
+    start_move(SHARE_MOVER, 3);
+    finish_move(status, 8000);
+    slot_watch      = 0;
+    share_snoops_on = 0;
+    wait_snoops();
+    if (status[1:0] != MOVE_DONE || status[19:8] != SF_SETS || status[31:20] != 0) begin
+      fail($sformatf("move of a device with no line in the filter: status %08h", status));
+    end
+
+    // polls that saw the walk running, with sets walked before and left after
+    first = -1;
+    last  = -1;
+    foreach (move_polls[i]) begin
+      if (move_polls[i].status[1:0] == MOVE_RUNNING && move_polls[i].status[6:4] == 3'd4 &&
+          int'(move_polls[i].status[19:8]) >= SHARE_MARGIN &&
+          int'(move_polls[i].status[19:8]) <= SF_SETS - SHARE_MARGIN) begin
+        first = (first < 0) ? i : first;
+        last  = i;
+      end
+    end
+    if (first < 0 || last == first) begin
+      fail("no two MOVE_STATUS polls fell inside the walk");
+      return;
+    end
+    foreach (slot_idle[i]) begin
+      if (slot_idle[i] >= move_polls[first].at && slot_idle[i] < move_polls[last].at) begin
+        fail($sformatf("no snoop offered at cycle %0d inside the walk", slot_idle[i]));
+        break;
+      end
+    end
+
+    // The window runs from one refused snoop to the last one before the
+    // closing poll, so it holds whole periods of the slot arbiter.
+    refused = 0;
+    opened  = -1;
+    closed  = -1;
+    foreach (slot_refused[i]) begin
+      if (slot_refused[i] >= move_polls[first].at && slot_refused[i] < move_polls[last].at) begin
+        refused++;
+        opened = (opened < 0) ? slot_refused[i] : opened;
+        closed = slot_refused[i];
+      end
+    end
+    sets = int'(move_polls[last].status[19:8]) - int'(move_polls[first].status[19:8]);
+    if (refused < 2) begin
+      fail($sformatf("only %0d snoops refused while the walk read %0d sets", refused, sets));
+      return;
+    end
+
+    // each refused snoop is one set read by the walk
+    if (refused > sets + 4 || refused + 4 < sets) begin
+      fail($sformatf("%0d snoops refused while the walk read %0d sets", refused, sets));
+    end
+    share = int'(longint'(refused - 1) * 1000 / (closed - opened));
+    $display("walk share: %0d sets walked between polls at %0d and %0d, %0d snoops refused, %0d walk slots in cycles %0d to %0d",
+             sets, move_polls[first].at, move_polls[last].at, refused, refused - 1, opened, closed);
+    $display("FIGURE walk_slots_per_kslot %0d", share);
+    if (share < 250) begin
+      fail($sformatf("the walk took %0d slots per 1,000 under a snoop every cycle, not one in four", share));
+    end
+  endtask
+
   task automatic test_snoop_storm();
     logic [31:0] status;
     longint      started;
     longint      forwarded_before;
     int          rate;
     bring_up();
+    walk_share();
     coherent_only            = 1;
     snoop_mode               = SNOOP_EVERY;
     snoop_invalidate_percent = 15;
