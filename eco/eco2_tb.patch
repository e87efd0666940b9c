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
@@ -2019,3 +2104,161 @@
   endtask
 
 endmodule
+
+// Rules of the engine's control on internal signals, bound into every engine
+// of the RTL. A netlist has no sd_engine to bind to, so gate-level runs go
+// without them.
+module kohuhu_sd_tb_engine_rules (
+  input logic       clk,
+  input logic       rst,
+  input logic [2:0] slot,
+  input logic [7:0] busy,
+  input logic       ctx_free,
+  input logic       wv_full,
+  input logic       s0_pop,
+  input logic       s0_clear,
+  input logic       s1_valid,
+  input logic [1:0] s1_kind,
+  input logic       s2_valid,
+  input logic [1:0] s2_kind,
+  input logic [2:0] s2_context,
+  input logic [2:0] s2_child_level,
+  input logic       s7_descend,
+  input logic [7:0] context_dropped
+);
+
+  localparam logic [1:0] KIND_HANDOUT = 2'd3;
+
+  bit         armed;
+  logic       rst_last;
+  logic [4:1] descend_last;
+  logic       load_due;
+  logic [2:0] load_context;
+  logic       factor_read;
+
+  initial armed = 1'b0;
+
+  assign factor_read = s1_valid && s1_kind != KIND_HANDOUT;
+
+  always @(posedge clk) begin
+    if (armed) begin
+      if (ctx_free !== ~&busy)
+        $error("ctx_free %b with busy bits %b: an engine has a free context exactly when a context is not busy",
+               ctx_free, busy);
+      if (!rst && load_due && busy[load_context] !== 1'b1)
+        $error("context %0d was free at its slot with a vector waiting, and did not load it", load_context);
+      if (u_factor_store.u_sram_lo.u_macro.ren_in !== factor_read
+          || u_factor_store.u_sram_hi.u_macro.ren_in !== factor_read)
+        $error("factor store read enables %b %b at S1, expected %b (only a pass that makes a child reads)",
+               u_factor_store.u_sram_lo.u_macro.ren_in, u_factor_store.u_sram_hi.u_macro.ren_in, factor_read);
+      if (rst && rst_last && context_dropped !== 8'd0)
+        $error("drop flags %b during a core reset, expected all clear", context_dropped);
+    end
+    armed <= armed | rst;
+    rst_last <= rst;
+    descend_last <= rst ? 4'd0 : {descend_last[3:1], s7_descend};
+    load_due <= !rst && wv_full && !busy[slot];
+    load_context <= slot;
+  end
+
+  for (genvar context_index = 0; context_index < 8; context_index++) begin : g_rule_context
+    logic valid_due;
+
+    // S0 of a pass that pops or loads, S7 to S11 of a pass that descends
+    assign valid_due = (slot == 3'(context_index) && (s0_pop || s0_clear))
+        || (s7_descend && slot + 3'd1 == 3'(context_index))
+        || (descend_last[1] && slot == 3'(context_index))
+        || (descend_last[2] && slot - 3'd1 == 3'(context_index))
+        || (descend_last[3] && slot - 3'd2 == 3'(context_index))
+        || (descend_last[4] && slot - 3'd3 == 3'(context_index));
+
+    always @(posedge clk)
+      if (armed && u_heap.g_context[context_index].u_gate_valid.enable !== (valid_due || rst))
+        $error("context %0d: valid-bit gate enable %b, expected %b (slot %0d, descents of the last four cycles %b)",
+               context_index, u_heap.g_context[context_index].u_gate_valid.enable, valid_due || rst, slot,
+               descend_last);
+
+    for (genvar level = 1; level < 8; level++) begin : g_rule_level
+      logic diagonal_due;
+
+      assign diagonal_due = s2_valid && s2_kind != KIND_HANDOUT && busy[context_index]
+          && s2_context == 3'(context_index) && s2_child_level == 3'(level);
+
+      always @(posedge clk)
+        if (armed && g_context[context_index].g_diagonal[level].u_diagonal_gate.enable !== (diagonal_due || rst))
+          $error("context %0d: diagonal cache gate of level %0d enable %b, expected %b (busy %b, S2 valid %b)",
+                 context_index, level, g_context[context_index].g_diagonal[level].u_diagonal_gate.enable,
+                 diagonal_due || rst, busy[context_index], s2_valid);
+    end
+  end
+
+endmodule
+
+// The dispatcher's choice of engine, bound into the RTL's dispatcher.
+module kohuhu_sd_tb_dispatch_rules #(
+  parameter int ENGINES = 4
+) (
+  input logic               clk,
+  input logic               rst,
+  input logic               vec_pop,
+  input logic [ENGINES-1:0] wv_full,
+  input logic [ENGINES-1:0] wv_load,
+  input logic [ENGINES-1:0] ctx_free,
+  input logic [ENGINES-1:0] engine_choice
+);
+
+  bit                 armed;
+  logic [ENGINES-1:0] open;
+  logic [ENGINES-1:0] expected;
+
+  initial armed = 1'b0;
+
+  // lowest open engine with a free context, else the lowest open one
+  always_comb begin
+    open = ~wv_full & ~wv_load;
+    expected = '0;
+    for (int i = ENGINES - 1; i >= 0; i--)
+      if (open[i])
+        expected = ENGINES'(1) << i;
+    for (int i = ENGINES - 1; i >= 0; i--)
+      if (open[i] && ctx_free[i])
+        expected = ENGINES'(1) << i;
+  end
+
+  always @(posedge clk) begin
+    if (armed && !rst && vec_pop && engine_choice !== expected)
+      $error("vector sent to engines %b, expected %b (open %b, free context %b)", engine_choice, expected, open,
+             ctx_free);
+    armed <= armed | rst;
+  end
+
+endmodule
+
+bind sd_engine kohuhu_sd_tb_engine_rules u_bench_rules (
+  .clk            (clk),
+  .rst            (rst),
+  .slot           (slot),
+  .busy           ({busy[7], busy[6], busy[5], busy[4], busy[3], busy[2], busy[1], busy[0]}),
+  .ctx_free       (ctx_free),
+  .wv_full        (wv_full),
+  .s0_pop         (s0_pop),
+  .s0_clear       (s0_clear),
+  .s1_valid       (stage_valid[1]),
+  .s1_kind        (pass[1].kind),
+  .s2_valid       (stage_valid[2]),
+  .s2_kind        (pass[2].kind),
+  .s2_context     (stage_context[2]),
+  .s2_child_level (child_level_s2),
+  .s7_descend     (s7_descend),
+  .context_dropped(context_dropped)
+);
+
+bind sd_dispatch kohuhu_sd_tb_dispatch_rules #(.ENGINES(NUM_ENGINES)) u_bench_rules (
+  .clk          (clk),
+  .rst          (rst),
+  .vec_pop      (vec_pop),
+  .wv_full      (wv_full),
+  .wv_load      (wv_load),
+  .ctx_free     (ctx_free),
+  .engine_choice(engine_choice)
+);
