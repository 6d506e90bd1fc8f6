--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -819,16 +819,38 @@
     case.read(2, TABLE_HI)
     case.read(3, TABLE_LO)
 
-    # table selects 6 and 7
-    for table in (6, 7):
-        case.write(4, TABLE_ADDR, table << 8 | 0x10)
-        case.read(4, TABLE_LO)
-        case.write(4, TABLE_HI, 1)
-        case.write(ALL, TABLE_ADDR, table << 8)
-        case.write(ALL, TABLE_HI, 1)
-    case.read(4, STATUS, mask=~0x10)
+    # table selects 6 and 7: ERROR with STATUS bit 4, the address unchanged, in every lane
+    for lane in range(pm.LANES):
+        for table in (6, 7):
+            case.write(lane, TABLE_ADDR, table << 8 | 0x10 + lane)
+            case.read(lane, TABLE_LO)
+            case.read(lane, STATUS)
+            case.write(lane, STATUS, 0x10)
+            case.read(lane, STATUS)
+            case.write(lane, TABLE_HI, 1)
+            case.read(lane, STATUS)
+            case.read(lane, TABLE_ADDR)
+            case.write(lane, STATUS, 0x0F)
+            case.read(lane, STATUS)
+            case.write(lane, STATUS, 0x10)
+    case.write(ALL, TABLE_ADDR, 7 << 8)
+    case.write(ALL, TABLE_HI, 1)
+    for lane in range(pm.LANES):
+        case.read(lane, STATUS)
     case.write(ALL, STATUS, 0x1F)
 
+    # Only the access sets the flag: lanes left at select 7 see another lane's table
+    # accesses and unknown addresses on their pins.
+    case.write(0, TABLE_ADDR, 3 << 8 | 0x41)
+    case.read(0, TABLE_LO)
+    case.write(0, TABLE_LO, rng.getrandbits(32))
+    case.write(0, TABLE_HI, rng.getrandbits(32))
+    case.read(1, 0x08)
+    case.write(1, 0x80, 1)
+    for lane in range(pm.LANES):
+        case.read(lane, STATUS)
+        case.read(lane, TABLE_ADDR)
+
     # refusals while running
     case.write(2, TABLE_ADDR, 3 << 8 | 0x40)
     case.write(2, CONTROL, 1)
--- a/model/pwt_model.py
+++ b/model/pwt_model.py
@@ -18,8 +18,8 @@
 MAX_ENTRIES = 32
 
 # revision IDs in LANE_INFO and ENGINE_INFO
-LANE_VERSION = 2
-ENGINE_VERSION = 2
+LANE_VERSION = 3
+ENGINE_VERSION = 3
 
 # lane STATUS bits
 ST_PRODUCT = 1 << 0
@@ -332,6 +332,7 @@
                 self.table_lo = data
                 return OK, 0
             if table > 5:
+                self.status |= ST_REFUSED
                 return ERROR, 0
             if self.refused():
                 self.status |= ST_REFUSED
@@ -344,6 +345,7 @@
         if addr == 0x06:
             if write:
                 if table > 5:
+                    self.status |= ST_REFUSED
                     return ERROR, 0
                 if self.refused():
                     self.status |= ST_REFUSED
--- a/model/test_pwt_model.py
+++ b/model/test_pwt_model.py
@@ -203,7 +203,12 @@
         self.assertEqual(engine.ring(*pm.request(1, 0x06, 0)), (pm.OK, 0x55667788))
         engine.ring(*pm.request(1, 0x04, 1, 0x6FF))
         self.assertEqual(engine.ring(*pm.request(1, 0x06, 1, 0)), (pm.ERROR, 0))
-        self.assertEqual(engine.ring(*pm.request(1, 0x03, 0)), (pm.OK, 0x200))
+        self.assertEqual(engine.ring(*pm.request(1, 0x03, 0)), (pm.OK, 0x210))
+        self.assertEqual(engine.ring(*pm.request(1, 0x03, 1, 0x10)), (pm.OK, 0))
+        engine.ring(*pm.request(1, 0x04, 1, 0x710))
+        self.assertEqual(engine.ring(*pm.request(1, 0x05, 0)), (pm.ERROR, 0))
+        self.assertEqual(engine.ring(*pm.request(1, 0x03, 0)), (pm.OK, 0x210))
+        self.assertEqual(engine.ring(*pm.request(1, 0x04, 0)), (pm.OK, 0x710))
 
 
 class Detection(unittest.TestCase):
--- a/rtl/lane/pwt_lane_regs.sv
+++ b/rtl/lane/pwt_lane_regs.sv
@@ -138,7 +138,9 @@
   logic [4:0] status_set;
   logic [4:0] status_clear;
 
-  assign status_set = {access && refused, result_sat, operand_sat, sum_sat, product_sat};
+  // A table select of 6 or 7 sets the refusal flag too.
+  assign status_set = {access && (refused || bad_table), result_sat, operand_sat, sum_sat,
+                       product_sat};
   assign status_clear = (accepted && write && (address == REG_STATUS)) ? wdata[4:0] : 5'd0;
 
   // The counts follow their events one cycle later.
--- a/rtl/pwt_lane_pkg.sv
+++ b/rtl/pwt_lane_pkg.sv
@@ -47,7 +47,7 @@
   localparam logic [7:0] REG_COUNT = 8'h07;
 
   // versions in LANE_INFO and ENGINE_INFO, from the revision-ID tie cells
-  localparam logic [7:0] LANE_VERSION = 8'h02;
-  localparam logic [7:0] ENGINE_VERSION = 8'h02;
+  localparam logic [7:0] LANE_VERSION = 8'h03;
+  localparam logic [7:0] ENGINE_VERSION = 8'h03;
 
 endpackage
