--- a/rtl/sd_regs.sv
+++ b/rtl/sd_regs.sv
@@ -124,16 +124,31 @@
     .q    (snapshot_ack_fabric)
   );
 
-  // The core reset pin clears this synchronizer directly, so CORE_RESET is
-  // set as soon as core_rst_n falls, also for a pulse shorter than a clock.
+  // The core reset pin clears this synchronizer directly, so it catches the
+  // reset as soon as core_rst_n falls, also for a pulse shorter than a clock.
   // Its input is low by then, so the release cannot go metastable. The input
   // is the core's port gate, which opens on the edge that ends the core
-  // reset, so the bit clears two fabric edges after the core leaves reset.
+  // reset, so the rise of core_rst_n passes nothing down the chain.
+  // The catch's output changes at any time against fab_clk when core_rst_n
+  // falls, so it passes two more fab_clk flops without a clear before any
+  // fabric-side logic reads it: the snapshot wait, hreadyout, the response
+  // and the read data all see the same value at each edge. CORE_RESET is
+  // set two fabric edges after the fall (three if the fall comes close to
+  // an edge) and clears four edges after the port gate opens (five if it
+  // opens close to an edge).
+  logic core_open_caught;
+
   sd_sync u_sync_core_reset (
     .clk  (fab_clk),
     .rst_n(core_rst_n),
     .d    (core_ports_open),
-    .q    (core_open_fabric)
+    .q    (core_open_caught)
+  );
+
+  sd_sync_plain u_sync_core_reset_hold (
+    .clk(fab_clk),
+    .d  (core_open_caught),
+    .q  (core_open_fabric)
   );
 
 endmodule
--- a/rtl/sd_regs_core.sv
+++ b/rtl/sd_regs_core.sv
@@ -106,14 +106,20 @@
   end
 
   // snapshot, held from the acknowledge until the request falls
+  // The core reset neither clears nor takes it. The fabric side sees
+  // CORE_RESET only two fabric edges after core_rst_n falls, and may load a
+  // snapshot that was acknowledged before the fall until then, so the word
+  // must stay as it was taken. A read after the reset takes a new one. With
+  // the clock gated off during the reset, the reset branch below is never
+  // taken; it stays so that the layout's gates on the data pins stay.
   logic snapshot_take;
   logic snapshot_clk;
 
-  assign snapshot_take = snapshot_request && !snapshot_ack;
+  assign snapshot_take = snapshot_request && !snapshot_ack && !rst;
 
   sd_clock_gate u_gate_snapshot (
     .clk      (clk),
-    .enable   (snapshot_take || rst),
+    .enable   (snapshot_take),
     .test_mode(test_mode),
     .gclk     (snapshot_clk)
   );
--- a/rtl/sd_sync.sv
+++ b/rtl/sd_sync.sv
@@ -21,3 +21,27 @@
   end
 
 endmodule
+
+// Two-flop synchronizer without a clear
+// Release 1.3 puts it behind the core reset's synchronizer, in two spare
+// scan flops of the routed layout, which have no clear. It holds no reset
+// value: fab_clk runs through the fabric reset, so it carries its input's
+// value two edges later, long before any fabric flop that reads it leaves
+// reset. The first stage holds the inverted input, as the spare flops take
+// it from the inverted output of the flop before them.
+module sd_sync_plain #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic [WIDTH-1:0] first_stage_n;
+
+  always_ff @(posedge clk) begin
+    first_stage_n <= ~d;
+    q <= ~first_stage_n;
+  end
+
+endmodule
