--- a/model/pwt_model.py
+++ b/model/pwt_model.py
@@ -18,7 +18,7 @@
 MAX_ENTRIES = 32
 
 # revision IDs in LANE_INFO and ENGINE_INFO
-LANE_VERSION = 1
+LANE_VERSION = 2
 ENGINE_VERSION = 1
 
 # lane STATUS bits
--- a/rtl/common/pwt_narrow.sv
+++ b/rtl/common/pwt_narrow.sv
@@ -1,4 +1,8 @@
-// Narrowing of a 40-bit complex sum to complex16, shift then saturate
+// Narrowing of a 40-bit complex sum to complex16, rounded to nearest with
+// ties away from zero, then saturated. The sum is shifted as before, and the
+// shifted value goes up by one where the dropped bits reach half, which for
+// a negative sum must be more than half. So only a 16-bit increment follows
+// the shift, and the saturation allows for the one step that it can move.
 module pwt_narrow (
   input  logic        clk,
   input  logic        rst_n,
@@ -11,22 +15,30 @@
   output logic        out_sat
 );
 
-  logic signed [39:0] re_shifted;
-  logic signed [39:0] im_shifted;
-  logic               re_clip;
-  logic               im_clip;
-  logic [15:0]        re_narrow;
-  logic [15:0]        im_narrow;
+  logic [39:0] below_half;
+  logic        re_clip;
+  logic        im_clip;
+  logic [15:0] re_narrow;
+  logic [15:0] im_narrow;
 
-  // arithmetic shift
-  assign re_shifted = $signed(in_re) >>> shift;
-  assign im_shifted = $signed(in_im) >>> shift;
+  // dropped bits under the rounding bit
+  assign below_half = (40'd1 << (shift - 5'd1)) - 40'd1;
 
-  // saturate to 16 bits
-  assign re_clip = !((&re_shifted[39:15]) || !(|re_shifted[39:15]));
-  assign im_clip = !((&im_shifted[39:15]) || !(|im_shifted[39:15]));
-  assign re_narrow = re_clip ? {re_shifted[39], {15{!re_shifted[39]}}} : re_shifted[15:0];
-  assign im_narrow = im_clip ? {im_shifted[39], {15{!im_shifted[39]}}} : im_shifted[15:0];
+  pwt_narrow_round u_re (
+    .value(in_re),
+    .shift(shift),
+    .below_half(below_half),
+    .narrow(re_narrow),
+    .clip(re_clip)
+  );
+
+  pwt_narrow_round u_im (
+    .value(in_im),
+    .shift(shift),
+    .below_half(below_half),
+    .narrow(im_narrow),
+    .clip(im_clip)
+  );
 
   // output register
   always_ff @(posedge clk) begin
--- a/rtl/common/pwt_narrow_round.sv
+++ b/rtl/common/pwt_narrow_round.sv
@@ -0,0 +1,43 @@
+// One part of the narrowing: shift, round to nearest with ties away from zero,
+// saturate to 16 bits
+module pwt_narrow_round (
+  input  logic [39:0] value,
+  input  logic [4:0]  shift,
+  input  logic [39:0] below_half,
+  output logic [15:0] narrow,
+  output logic        clip
+);
+
+  logic signed [39:0] shifted;
+  logic               half;
+  logic               sticky;
+  logic               up;
+  logic               in_range;
+  logic               at_top;
+  logic               below_low;
+
+  assign shifted = $signed(value) >>> shift;
+
+  // rounding step
+  assign half = (shift != 5'd0) && value[shift - 5'd1];
+  assign sticky = |(value & below_half);
+  assign up = half && (!value[39] || sticky);
+
+  // range of the shifted value: within 16 bits, at +32767, or at -32769
+  assign in_range = (&shifted[39:15]) || !(|shifted[39:15]);
+  assign at_top = !shifted[39] && (&shifted[14:0]);
+  assign below_low = (&shifted[39:16]) && !shifted[15] && (&shifted[14:0]);
+
+  always_comb begin
+    clip = 1'b0;
+    if (in_range && !(at_top && up)) begin
+      narrow = shifted[15:0] + 16'(up);
+    end else if (below_low && up) begin
+      narrow = 16'h8000;
+    end else begin
+      clip = 1'b1;
+      narrow = shifted[39] ? 16'h8000 : 16'h7fff;
+    end
+  end
+
+endmodule
--- a/rtl/pwt_lane_pkg.sv
+++ b/rtl/pwt_lane_pkg.sv
@@ -47,7 +47,7 @@
   localparam logic [7:0] REG_COUNT = 8'h07;
 
   // versions in LANE_INFO and ENGINE_INFO, from the revision-ID tie cells
-  localparam logic [7:0] LANE_VERSION = 8'h01;
+  localparam logic [7:0] LANE_VERSION = 8'h02;
   localparam logic [7:0] ENGINE_VERSION = 8'h01;
 
 endpackage
--- a/tb/pwt_engine_tb.sv
+++ b/tb/pwt_engine_tb.sv
@@ -197,6 +197,8 @@
   int core_high_clk;
   int reset_grace = 3;
   int credit_reserve = 0;
+  // cases of the late changes come from their own folder
+  string cases_folder = "tests/cases";
   // the revision's versions in LANE_INFO and ENGINE_INFO
   int lane_version = 1;
   int engine_version = 1;
@@ -1121,7 +1123,7 @@
     bit after_reset;
     bit reset_ended;
     int event_kind;
-    folder = {"tests/cases/", name};
+    folder = {cases_folder, "/", name};
     phase_mem[0] = 32'h0;
     $readmemh({folder, "/phases.memh"}, phase_mem);
     phases = int'(phase_mem[0]);
@@ -1373,6 +1375,7 @@
     void'($value$plusargs("reset_grace=%d", reset_grace));
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("credit_reserve=%d", credit_reserve));
+    void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("lane_version=%d", lane_version));
     void'($value$plusargs("engine_version=%d", engine_version));
     void'($value$plusargs("max_failures=%d", max_failures));
