diff --git a/rtl/kohuhu_sd.sv b/rtl/kohuhu_sd.sv
index ad318bc..3524c2b 100644
--- a/rtl/kohuhu_sd.sv
+++ b/rtl/kohuhu_sd.sv
@@ -21,7 +21,7 @@ module kohuhu_sd #(
   output logic         dec_tvalid,
   input  logic         dec_tready,
   output logic [31:0]  dec_tdata,
-  output logic [28:0]  dec_tuser,
+  output logic [29:0]  dec_tuser,
 
   input  logic         hsel,
   input  logic [7:0]   haddr,
@@ -95,6 +95,7 @@ module kohuhu_sd #(
   logic [NUM_ENGINES-1:0][19:0] dr_metric;
   logic [NUM_ENGINES-1:0][7:0]  dr_tag;
   logic [NUM_ENGINES-1:0]       dr_cap;
+  logic [NUM_ENGINES-1:0]       dr_drop;
   logic [NUM_ENGINES-1:0]       dr_load;
   logic [NUM_ENGINES-1:0]       dr_take;
   logic [NUM_ENGINES-1:0]       done_valid;
@@ -176,6 +177,7 @@ module kohuhu_sd #(
       .dr_metric  (dr_metric[i]),
       .dr_tag     (dr_tag[i]),
       .dr_cap     (dr_cap[i]),
+      .dr_drop    (dr_drop[i]),
       .dr_load    (dr_load[i]),
       .dr_take    (dr_take[i]),
       .done_valid (done_valid[i]),
@@ -197,6 +199,7 @@ module kohuhu_sd #(
     .dr_metric      (dr_metric),
     .dr_tag         (dr_tag),
     .dr_cap         (dr_cap),
+    .dr_drop        (dr_drop),
     .dr_load        (dr_load),
     .dr_take        (dr_take),
     .dec_tvalid     (dec_tvalid),
diff --git a/rtl/sd_egress.sv b/rtl/sd_egress.sv
index 16e03c6..a1b3fd6 100644
--- a/rtl/sd_egress.sv
+++ b/rtl/sd_egress.sv
@@ -16,13 +16,14 @@ module sd_egress #(
   input  logic [NUM_ENGINES-1:0][19:0] dr_metric,
   input  logic [NUM_ENGINES-1:0][7:0]  dr_tag,
   input  logic [NUM_ENGINES-1:0]       dr_cap,
+  input  logic [NUM_ENGINES-1:0]       dr_drop,
   input  logic [NUM_ENGINES-1:0]       dr_load,
   output logic [NUM_ENGINES-1:0]       dr_take,
 
   output logic                         dec_tvalid,
   input  logic                         dec_tready,
   output logic [31:0]                  dec_tdata,
-  output logic [28:0]                  dec_tuser,
+  output logic [29:0]                  dec_tuser,
 
   output logic                         decision_sent,
   output logic                         decision_capped,
@@ -31,7 +32,7 @@ module sd_egress #(
 
   localparam int INDEX_WIDTH = 3;
   localparam int COUNT_WIDTH = 3;
-  localparam int BEAT_WIDTH = 61;
+  localparam int BEAT_WIDTH = 62;
 
   // order queue, head in entry 0
   logic [INDEX_WIDTH-1:0] queue [NUM_ENGINES];
@@ -58,7 +59,7 @@ module sd_egress #(
     for (int i = 0; i < NUM_ENGINES; i++) begin
       if (head == INDEX_WIDTH'(i)) begin
         head_valid = dr_valid[i];
-        head_beat = {dr_cap[i], dr_metric[i], dr_tag[i], dr_symbols[i]};
+        head_beat = {dr_drop[i], dr_cap[i], dr_metric[i], dr_tag[i], dr_symbols[i]};
       end
     end
   end
@@ -111,7 +112,7 @@ module sd_egress #(
   assign dec_tvalid = out_valid[0] && ports_open;
   assign pop = dec_tvalid && dec_tready;
   assign dec_tdata = out_first[31:0];
-  assign dec_tuser = out_first[60:32];
+  assign dec_tuser = out_first[61:32];
 
   logic write_first;
   logic write_second;
diff --git a/rtl/sd_engine.sv b/rtl/sd_engine.sv
index 657d4b3..1950f8e 100644
--- a/rtl/sd_engine.sv
+++ b/rtl/sd_engine.sv
@@ -31,6 +31,7 @@ module sd_engine
   output logic [19:0]  dr_metric,
   output logic [7:0]   dr_tag,
   output logic         dr_cap,
+  output logic         dr_drop,
   output logic         dr_load,
   input  logic         dr_take,
   output logic         done_valid,
@@ -114,6 +115,7 @@ module sd_engine
   logic [1:0]  s7_count;
   logic [31:0] s7_x;
   logic [31:0] s7_y;
+  logic [7:0]  context_dropped;
 
   // decision hand-over at S7
   logic s7_final;
@@ -500,6 +502,7 @@ module sd_engine
     dr_metric <= child_metric_s7;
     dr_tag <= context_tag[stage_context[7]];
     dr_cap <= pass[7].cap_flag;
+    dr_drop <= context_dropped[stage_context[7]];
     done_bundle <= context_bundle[stage_context[7]];
   end
 
@@ -578,7 +581,8 @@ module sd_engine
     .s7_count(s7_count),
     .s7_x(s7_x),
     .s7_y(s7_y),
-    .drop(drop)
+    .drop(drop),
+    .context_dropped(context_dropped)
   );
 
   sd_cancel u_cancel (
diff --git a/rtl/sd_heap.sv b/rtl/sd_heap.sv
index 23d7022..1b5fd81 100644
--- a/rtl/sd_heap.sv
+++ b/rtl/sd_heap.sv
@@ -20,7 +20,8 @@ module sd_heap #(
   input  logic [1:0]  s7_count,
   input  logic [31:0] s7_x,
   input  logic [31:0] s7_y,
-  output logic        drop
+  output logic        drop,
+  output logic [7:0]  context_dropped
 );
 
   import sd_pkg::entry_less;
@@ -701,6 +702,25 @@ module sd_heap #(
     end
   end
 
+  // drop events
+  // A merge that drops shows one cycle later as the drop register set with
+  // no fewer drops owed than before. The flags are set from those registers,
+  // at S12, so that they add no load to the merge.
+  logic [2:0] drops_owed_last;
+  logic       drop_event;
+  logic [2:0] s12_context;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drops_owed_last <= '0;
+    end else begin
+      drops_owed_last <= drops_owed_q;
+    end
+  end
+
+  assign drop_event = drop & (drops_owed_q >= drops_owed_last);
+  assign s12_context = slot - 3'd4;
+
   // S11 pair word writes, one half each
   assign l4_wr_en = s11_descend;
   assign l4_wr_addr = {1'b0, s11_context, s11_index[3:2]};
@@ -864,6 +884,21 @@ module sd_heap #(
     assign context_spill_valid[context_index] = spill_valid_q;
     assign context_spill_pops[context_index] = spill_pops_q;
 
+    // drop flag of the search
+    // On the free-running clock, as the descent registers are, because it is
+    // set at S12, where no gate of the context is open.
+    logic dropped_q;
+
+    always_ff @(posedge clk) begin
+      if (rst | (at_s0 & s0_clear)) begin
+        dropped_q <= 1'b0;
+      end else if (drop_event & (s12_context == CONTEXT)) begin
+        dropped_q <= 1'b1;
+      end
+    end
+
+    assign context_dropped[context_index] = dropped_q;
+
     // spill store, written only by the S11 merge
     logic        spill_clock;
     logic [31:0] spill_q [SPILL_DEPTH];
