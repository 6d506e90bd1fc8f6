--- a/model/pwt_model.py
+++ b/model/pwt_model.py
@@ -19,7 +19,7 @@
 
 # revision IDs in LANE_INFO and ENGINE_INFO
 LANE_VERSION = 2
-ENGINE_VERSION = 1
+ENGINE_VERSION = 2
 
 # lane STATUS bits
 ST_PRODUCT = 1 << 0
--- a/rtl/engine/pwt_output_credit.sv
+++ b/rtl/engine/pwt_output_credit.sv
@@ -68,9 +68,10 @@
     end
   end
 
-  // credit check
+  // Credit check. The merge stops while fewer than two credits remain, so
+  // the receiver always keeps one entry free.
   always_comb begin
-    credit_in_hand = credit_count >= 5'd1;
+    credit_in_hand = credit_count >= 5'd2;
   end
 
   // Assertions start at the first reset, since every register is unknown until then.
@@ -87,6 +88,7 @@
       assert (credit_count <= 5'(LE_CREDITS));
       assert (!(credit_count == 5'(LE_CREDITS) && credit_column[0] && link_column[0] && !take));
       assert (!(credit_count == '0 && take));
+      assert (!(credit_count == 5'd1 && take));
     end
   end
 
--- a/rtl/pwt_lane_pkg.sv
+++ b/rtl/pwt_lane_pkg.sv
@@ -48,6 +48,6 @@
 
   // versions in LANE_INFO and ENGINE_INFO, from the revision-ID tie cells
   localparam logic [7:0] LANE_VERSION = 8'h02;
-  localparam logic [7:0] ENGINE_VERSION = 8'h01;
+  localparam logic [7:0] ENGINE_VERSION = 8'h02;
 
 endpackage
