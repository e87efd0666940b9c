--- a/tb/kohuhu_sd_tb.sv
+++ b/tb/kohuhu_sd_tb.sv
@@ -426,6 +426,9 @@
   bit          waiting_decision;
   logic [31:0] waiting_tdata;
   logic [29:0] waiting_tuser;
+  bit          decision_held;
+  int          flagged_decisions;
+  int          flagged_held;
 
   // reporting
   task automatic fail(input string message);
@@ -518,6 +521,9 @@
     waiting_decision = 1'b0;
     waiting_tdata = '0;
     waiting_tuser = '0;
+    decision_held = 1'b0;
+    flagged_decisions = 0;
+    flagged_held = 0;
   end
 
   // Factor and vector sources. A beat is offered just after a clock edge
@@ -629,6 +635,7 @@
         else if (dec_tdata !== waiting_tdata || dec_tuser !== waiting_tuser)
           fail("dec_tdata or dec_tuser changed while waiting for dec_tready");
       end
+      decision_held = waiting_decision && !closing;
       waiting_decision = (dec_tvalid === 1'b1 && dec_tready !== 1'b1);
       waiting_tdata = dec_tdata;
       waiting_tuser = dec_tuser;
@@ -646,6 +653,11 @@
       if (dec_tvalid === 1'b1 && dec_tready === 1'b1) begin
         decision_taken = 1'b1;
         check_decision(dec_tdata, dec_tuser);
+        if (dec_tuser[29] === 1'b1) begin
+          flagged_decisions++;
+          if (decision_held)
+            flagged_held++;
+        end
       end
     end
   end
@@ -1257,6 +1269,9 @@
     logic [31:0] status;
     bit          error;
     int          waits;
+    int          flagged_sent;
+    int          lost_before;
+    logic [31:0] drops;
     watchdog_cycles = 30000;
     load_case("mixed", 0, 11, 0, scale);
     also_expected("mixed", 0, 24, scale, 1);
@@ -1374,6 +1389,52 @@
     wait_bundles_valid(16'hFFFF);
     push_vectors(0, 1, 80, 60, 0);
     drain(4000);
+
+    // Core reset with drop flags set. Only the searches of heap_fill that
+    // drop go in, with the port stalled, and the reset falls once DROPS
+    // counts their drops, so the flags stand in contexts or decision
+    // registers and no beat has left. Their tags are not sent again, so any
+    // decision of theirs after the reset fails, and the searches sent after
+    // it take the same engines and contexts and must carry their own flags.
+    load_case("heap_fill", 1, 24, 2, scale);
+    configure(24, scale, 1'b1);
+    load_all_bundles(1);
+    ready_mode = READY_NEVER;
+    flagged_sent = 0;
+    for (int i = 0; i < vector_count[1]; i++)
+      if (drops_mem[2*256 + i] != 8'd0) begin
+        push_vector(1, 2, i, 0);
+        flagged_sent++;
+      end
+    wait_vectors_sent(4000);
+    drops = 0;
+    for (int poll = 0; poll < 300 && drops < 4; poll++)
+      reg_read(ADDR_DROPS, drops);
+    if (drops < 4)
+      fail($sformatf("DROPS reads %0d with %0d searches that drop in flight, expected at least 4", drops,
+                     flagged_sent));
+    lost_before = lost_vectors;
+    @(posedge fab_clk);
+    #(0.3 + 0.001 * random_below(500));
+    core_rst_n = 1'b0;
+    wait (!closing_done);
+    wait (closing_done);
+    if (lost_vectors - lost_before != flagged_sent)
+      fail($sformatf("%0d vectors lost to the reset with drop flags set, expected all %0d sent",
+                     lost_vectors - lost_before, flagged_sent));
+    repeat (16) @(posedge fab_clk);
+    core_rst_n = 1'b1;
+    ready_mode = READY_ALWAYS;
+    wait_update();
+    load_all_bundles(1);
+    for (int i = 0; i < vector_count[1]; i++)
+      if (drops_mem[2*256 + i] == 8'd0)
+        push_vector(1, 2, i, 128);
+    for (int i = 0; i < vector_count[1]; i++)
+      if (drops_mem[2*256 + i] != 8'd0)
+        push_vector(1, 2, i, 128);
+    drain(4000);
+    check_counters("after the reset with drop flags set");
   endtask
 
   // Fabric reset while searches run at CAP 11, then a long one with
@@ -1672,6 +1733,8 @@
   // Long and random dec_tready stalls.
   task automatic run_backpressure();
     int scale;
+    int flagged_before;
+    int held_before;
     watchdog_cycles = 20000;
     load_case("mixed", 0, 24, 0, scale);
     configure(24, scale, 1'b1);
@@ -1689,6 +1752,28 @@
     wait_cycles(400);
     ready_mode = READY_ALWAYS;
     drain(4000);
+
+    // Searches that drop, behind a stalled port. The stall outlasts a
+    // search, so the decision registers fill and the searches behind them
+    // repeat their final passes until their beats can leave.
+    load_case("heap_fill", 1, 24, 1, scale);
+    configure(24, scale, 1'b1);
+    load_all_bundles(1);
+    flagged_before = flagged_decisions;
+    held_before = flagged_held;
+    ready_mode = READY_NEVER;
+    push_vectors(1, 1, 0, vector_count[1], 0);
+    wait_cycles(800);
+    ready_mode = READY_RANDOM;
+    ready_percent = 20;
+    wait_cycles(800);
+    ready_mode = READY_ALWAYS;
+    drain(4000);
+    $display("heap_fill under backpressure: %0d decisions with the drop flag, %0d of them held by dec_tready",
+             flagged_decisions - flagged_before, flagged_held - held_before);
+    if (flagged_held == held_before)
+      fail("heap_fill under backpressure: no decision with the drop flag was held by dec_tready");
+    reg_expect(ADDR_DROPS, seen_drops, "DROPS after heap_fill under backpressure");
   endtask
 
   // heap fill, quick leaves and zero residuals at cap 24
