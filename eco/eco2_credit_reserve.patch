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
 
