--- a/rtl/sd_heap.sv
+++ b/rtl/sd_heap.sv
@@ -689,7 +689,31 @@
   logic [3:0] drops_due;
   logic [3:0] drops_left;
 
-  assign drops_due = 4'(drops_owed_q) + (merge ? 4'(dropped) : 4'd0);
+  // owed drops beyond the low count
+  // The owed count is drops_owed_q plus four times drops_owed_fours. The low
+  // count hands a four to the high count from 5 and takes one back at 0, so
+  // the adder below sees at most 4 and never saturates. This keeps the 1.0
+  // adder and saturation as they are, for a metal-only change.
+  logic [5:0] drops_owed_fours;
+  logic       fours_held;
+  logic       four_up;
+  logic       four_down;
+  logic [2:0] drops_owed_low;
+
+  assign fours_held = drops_owed_fours != 6'd0;
+  assign four_up = drops_owed_q[2] & (drops_owed_q[1] | drops_owed_q[0]);
+  assign four_down = (drops_owed_q == 3'd0) & fours_held;
+  assign drops_owed_low = {~drops_owed_q[1] & ~drops_owed_q[0] & (drops_owed_q[2] | fours_held), drops_owed_q[1:0]};
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drops_owed_fours <= '0;
+    end else begin
+      drops_owed_fours <= drops_owed_fours + 6'(four_up) - 6'(four_down);
+    end
+  end
+
+  assign drops_due = 4'(drops_owed_low) + (merge ? 4'(dropped) : 4'd0);
   assign drops_left = drops_due - 4'(drops_due != 4'd0);
 
   always_ff @(posedge clk) begin
@@ -704,9 +728,12 @@
 
   // drop events
   // A merge that drops shows one cycle later as the drop register set with
-  // no fewer drops owed than before. The flags are set from those registers,
-  // at S12, so that they add no load to the merge.
-  logic [2:0] drops_owed_last;
+  // no fewer drops owed than before. The owed count changes by -1 to +2 in
+  // a cycle with the drop register set, and the four handed between the
+  // counts leaves it unchanged modulo 4, so the low two bits tell the
+  // change. The flags are set from those registers, at S12, so that they
+  // add no load to the merge.
+  logic [1:0] drops_owed_last;
   logic       drop_event;
   logic [2:0] s12_context;
 
@@ -714,11 +741,11 @@
     if (rst) begin
       drops_owed_last <= '0;
     end else begin
-      drops_owed_last <= drops_owed_q;
+      drops_owed_last <= drops_owed_q[1:0];
     end
   end
 
-  assign drop_event = drop & (drops_owed_q >= drops_owed_last);
+  assign drop_event = drop & (drops_owed_last != drops_owed_q[1:0] + 2'd1);
   assign s12_context = slot - 3'd4;
 
   // S11 pair word writes, one half each
