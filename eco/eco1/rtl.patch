--- a/rtl/port_link/rx_deskew_bond.v
+++ b/rtl/port_link/rx_deskew_bond.v
@@ -27,6 +27,7 @@
 );
 
     localparam [1:0] KIND_DATA    = 2'd0;
+    localparam [1:0] KIND_CONTROL = 2'd1;
     localparam [1:0] KIND_SKP_END = 2'd3;
     localparam [3:0] WAIT_LIMIT   = ELASTIC_DEPTH / 2;
 
@@ -43,10 +44,18 @@
     wire both_at    = lane0_at & lane1_at;
     wire wait_over  = (wait_count == WAIT_LIMIT);
 
+    // Bonded lanes read each slot together, so a control word beside a
+    // SKPEND is the other lane's ordered set closed without its SKPEND. The
+    // set ends there on both lanes and the alignment is kept.
+    wire lane0_closed = lane0_valid & (lane0_kind == KIND_CONTROL);
+    wire lane1_closed = lane1_valid & (lane1_kind == KIND_CONTROL);
+    wire end_lost     = bonded & ((lane0_end & lane1_closed) | (lane1_end & lane0_closed));
+    wire set_end      = both_at | end_lost;
+
     // Hold the earlier lane until the other reaches its SKPEND
-    assign lane0_hold = lane0_at & ~both_at & ~wait_over;
-    assign lane1_hold = lane1_at & ~both_at & ~wait_over;
-    assign ordered_set_end = both_at;
+    assign lane0_hold = lane0_at & ~set_end & ~wait_over;
+    assign lane1_hold = lane1_at & ~set_end & ~wait_over;
+    assign ordered_set_end = set_end;
 
     // Pair words only while both lanes carry the same kind
     wire lane0_word = lane0_valid & (lane0_kind == KIND_DATA);
@@ -62,7 +71,7 @@
             lane1_waiting <= 1'b0;
             wait_count <= 4'd0;
             bonded <= 1'b0;
-        end else if (both_at) begin
+        end else if (set_end) begin
             lane0_waiting <= 1'b0;
             lane1_waiting <= 1'b0;
             wait_count <= 4'd0;
