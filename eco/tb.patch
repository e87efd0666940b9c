diff --git a/tb/kohuhu_sd_tb.sv b/tb/kohuhu_sd_tb.sv
index ad4681f..5da77fa 100644
--- a/tb/kohuhu_sd_tb.sv
+++ b/tb/kohuhu_sd_tb.sv
@@ -68,7 +68,7 @@ module kohuhu_sd_tb;
   logic         dec_tvalid;
   logic         dec_tready;
   logic [31:0]  dec_tdata;
-  logic [28:0]  dec_tuser;
+  logic [29:0]  dec_tuser;
   logic         hsel;
   logic [7:0]   haddr;
   logic [1:0]   htrans;
@@ -425,7 +425,7 @@ module kohuhu_sd_tb;
   bit          reset_released;
   bit          waiting_decision;
   logic [31:0] waiting_tdata;
-  logic [28:0] waiting_tuser;
+  logic [29:0] waiting_tuser;
 
   // reporting
   task automatic fail(input string message);
@@ -721,7 +721,7 @@ module kohuhu_sd_tb;
     total_vectors++;
   endtask
 
-  task automatic check_decision(input logic [31:0] tdata, input logic [28:0] tuser);
+  task automatic check_decision(input logic [31:0] tdata, input logic [29:0] tuser);
     logic [7:0]  tag;
     logic [63:0] got;
     logic [63:0] want;
@@ -736,6 +736,10 @@ module kohuhu_sd_tb;
     if (pending_check[tag] && got !== want)
       fail($sformatf("tag %0d bundle %0d: got symbols %h metric %0d cap %b, expected symbols %h metric %0d cap %b",
                      tag, pending_bundle[tag], got[39:8], got[59:40], got[60], want[39:8], want[59:40], want[60]));
+    // drop flag, set when the search dropped a heap entry
+    if (pending_check[tag] && tuser[29] !== (pending_drops[tag] != 8'd0))
+      fail($sformatf("tag %0d bundle %0d: drop flag %b, expected %b (the search drops %0d heap entries)",
+                     tag, pending_bundle[tag], tuser[29], pending_drops[tag] != 8'd0, pending_drops[tag]));
     if (expect_all_capped && tuser[28] !== 1'b1)
       fail($sformatf("tag %0d: cap flag clear at CAP 8, where every search must slice from the root", tag));
     if (spill_watch && spill_marked[tag]) begin
