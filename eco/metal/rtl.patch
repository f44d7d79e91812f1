diff --git a/rtl/ctx_table.sv b/rtl/ctx_table.sv
index 837b0c8..9bb6936 100644
--- a/rtl/ctx_table.sv
+++ b/rtl/ctx_table.sv
@@ -108,9 +108,11 @@ module ctx_table (
         .value (count_low_set)
     );
 
+    // The metal revision: an overrun sets count bit 0, so that a count
+    // that wraps to 0 still leaves the context errored
     metal_or count_low_hook (
         .data  (d3_count[0]),
-        .set   (count_low_set),
+        .set   (d3_overrun),
         .value (written_count_low)
     );
 
diff --git a/rtl/rxpe.sv b/rtl/rxpe.sv
index f8abf0a..ed06fa2 100644
--- a/rtl/rxpe.sv
+++ b/rtl/rxpe.sv
@@ -616,7 +616,8 @@ module rxpe #(
     );
 
     ring_node #(
-        .ID_VALUE (32'h5250_0001)
+        // The metal revision: its revision bits come from the other ties
+        .ID_VALUE (32'h5250_0002)
     ) ring (
         .ring_clk        (ring_clk),
         .ring_rst_n      (ring_rst_n),
