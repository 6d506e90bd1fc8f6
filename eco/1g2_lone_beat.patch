--- a/model/pwt_model.py
+++ b/model/pwt_model.py
@@ -19,7 +19,7 @@
 
 # revision IDs in LANE_INFO and ENGINE_INFO
 LANE_VERSION = 1
-ENGINE_VERSION = 1
+ENGINE_VERSION = 5
 
 # lane STATUS bits
 ST_PRODUCT = 1 << 0
--- a/rtl/engine/pwt_ring_side.sv
+++ b/rtl/engine/pwt_ring_side.sv
@@ -2,8 +2,9 @@
 // registers and the output register, a fixed latency of four ring cycles. A
 // request for this node is taken off the ring and handed to the core half,
 // or turned into a NOT_SERVED reply in place while the node is busy or the
-// core is in reset. The reply goes out once the output and the three stages
-// behind it are idle, so it has an idle cycle on either side.
+// core is in reset. A lone beat for this node is dropped. The reply goes out
+// once the output and the three stages behind it are idle, so it has an idle
+// cycle on either side.
 module pwt_ring_side (
   input  logic        ring_clk,
   input  logic        rst_n,
@@ -83,6 +84,7 @@
   logic        for_node;
   logic        serve;
   logic        refuse;
+  logic        lone;
   logic        refused_data;
 
   assign beat = stage_data[2];
@@ -90,6 +92,7 @@
   assign for_node = header && !beat[27] && beat[31:28] == 4'd0;
   assign serve = for_node && state == IDLE && core_up;
   assign refuse = for_node && !serve;
+  assign lone = for_node && !stage_valid[1];
 
   always_ff @(posedge ring_clk) begin
     if (!rst_n) begin
@@ -135,6 +138,14 @@
       ring_out_valid <= stage_valid[2] && !serve && state != DATA;
       ring_out_data <= passing_beat;
     end
+
+    // A header for this node with no data beat behind it is the tail of a
+    // cut packet: it leaves the ring here, with no reply, whatever the node
+    // is doing. Only the valid bit is cleared, since the data beside a low
+    // valid is never used.
+    if (lone) begin
+      ring_out_valid <= 1'b0;
+    end
   end
 
   // A core reset seen before the reply header leaves makes the reply
--- a/rtl/pwt_lane_pkg.sv
+++ b/rtl/pwt_lane_pkg.sv
@@ -48,6 +48,6 @@
 
   // versions in LANE_INFO and ENGINE_INFO, from the revision-ID tie cells
   localparam logic [7:0] LANE_VERSION = 8'h01;
-  localparam logic [7:0] ENGINE_VERSION = 8'h01;
+  localparam logic [7:0] ENGINE_VERSION = 8'h05;
 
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
@@ -469,6 +471,10 @@
     logic [31:0] header;
     logic [31:0] data;
     int id;
+    // a header alone, as left by a packet cut by a ring reset
+    bit lone;
+    // idle cycles after the packet, 0 for a random gap
+    int idle;
   } ring_packet_t;
 
   typedef struct {
@@ -478,6 +484,7 @@
     longint t_in;
     bit optional;
     int core_low;
+    bit lone;
   } ring_entry_t;
 
   ring_packet_t send_queue [$];
@@ -496,6 +503,12 @@
   int pass_count;
   int in_place_count;
   int served_not_served;
+  int lone_percent;
+  int lone_dropped;
+  int lone_passed;
+  int lone_sent_node;
+  int lone_sent_other;
+  string ring_step;
 
   int out_state;
   logic [31:0] out_header;
@@ -512,6 +525,31 @@
     return header[27];
   endfunction
 
+  function automatic bit for_node(input logic [31:0] header);
+    return !header[27] && header[31:28] == 4'd0;
+  endfunction
+
+  // a request for this node, the other bits random
+  function automatic logic [31:0] lone_for_node();
+    return {5'd0, 27'(random_word())};
+  endfunction
+
+  // a request for another node, or a reply
+  function automatic logic [31:0] lone_passing();
+    logic [31:0] header;
+    header = random_word();
+    if (for_node(header)) begin
+      header[31:28] = 4'd1 + 4'(below(15));
+    end
+    return header;
+  endfunction
+
+  // a lone beat for this node leaves no trace on ring_out
+  function automatic bit dropped_at(input longint t);
+    return expect_queue.size() > 0 && expect_queue[0].lone && for_node(expect_queue[0].header) &&
+           expect_queue[0].t_in + longint'(ring_latency) == t;
+  endfunction
+
   function automatic bit echoes(input logic [31:0] reply, input logic [31:0] request);
     return reply[27] && reply[26] == request[26] && reply[23:20] == request[23:20] &&
            reply[19:8] == 12'h000 && reply[7:0] == request[7:0];
@@ -552,8 +590,14 @@
         fail($sformatf("ring latency of %0d cycles", ring_latency));
       end
     end
-    if (expect_queue.size() > 0 && expect_queue[0].t_in + longint'(ring_latency) == t) begin
+    if (expect_queue.size() > 0 && expect_queue[0].t_in + longint'(ring_latency) == t &&
+        !dropped_at(t)) begin
       entry = expect_queue.pop_front();
+      if (entry.lone) begin
+        fail($sformatf("lone beat %08h came out with a data beat as %08h %08h%s", entry.header,
+                       header, data, ring_step));
+        return;
+      end
       if (entry.id < 0) begin
         if (header !== passed_header(entry.header) || data !== entry.data) begin
           fail($sformatf("passing packet %08h %08h came out as %08h %08h",
@@ -584,6 +628,52 @@
     fail($sformatf("unexpected packet %08h %08h on ring_out", header, data));
   endtask
 
+  // a packet of one beat, which only a lone beat for another node may give
+  task automatic ring_beat_out(input logic [31:0] header, input longint t);
+    ring_entry_t entry;
+    if (dropped_at(t)) begin
+      entry = expect_queue.pop_front();
+      fail({$sformatf("unexpected beat %08h on ring_out in the place of lone beat %08h ", header,
+                      entry.header), "for this node, which must be dropped", ring_step});
+      return;
+    end
+    if (ring_latency < 0 || expect_queue.size() == 0) begin
+      fail($sformatf("ring packet %08h without a data beat", header));
+      return;
+    end
+
+    // A packet sent as the ring reset ends can lose its header to the reset, and its data beat
+    // then goes on as a lone beat.
+    entry = expect_queue[0];
+    if (entry.optional && !entry.lone && entry.t_in + longint'(ring_latency) + 1 == t) begin
+      void'(expect_queue.pop_front());
+      if (entry.id >= 0) begin
+        reply_lost[entry.id] = 1'b1;
+      end
+      if (for_node(entry.data)) begin
+        fail({$sformatf("unexpected beat %08h on ring_out in the place of data beat %08h ", header,
+                        entry.data), "cut from its header by the ring reset, a lone beat for this ",
+              "node, which must be dropped", ring_step});
+      end else if (header !== passed_header(entry.data)) begin
+        fail($sformatf("data beat %08h cut by the ring reset came out as %08h, expected %08h%s",
+                       entry.data, header, passed_header(entry.data), ring_step));
+      end
+      return;
+    end
+
+    if (!entry.lone || entry.t_in + longint'(ring_latency) != t) begin
+      fail($sformatf("ring packet %08h without a data beat", header));
+      return;
+    end
+    void'(expect_queue.pop_front());
+    if (header !== passed_header(entry.header)) begin
+      fail($sformatf("lone beat %08h came out as %08h, expected %08h%s", entry.header, header,
+                     passed_header(entry.header), ring_step));
+      return;
+    end
+    lone_passed++;
+  endtask
+
   task automatic take_off(input ring_entry_t entry);
     if (entry.core_low >= 4) begin
       fail($sformatf("request %08h taken in while the core was in reset", entry.header));
@@ -630,7 +720,10 @@
     // packets on ring_out: two beats, then at least one idle cycle
     if (out_state == 1) begin
       if (ring_out_valid !== 1'b1) begin
-        fail($sformatf("ring packet %08h without a data beat", out_header));
+        if (ring_out_valid !== 1'b0) begin
+          fail("ring_out_valid unknown");
+        end
+        ring_beat_out(out_header, out_time);
         out_state = 0;
       end else begin
         ring_packet_out(out_header, ring_out_data, out_time);
@@ -656,6 +749,10 @@
       entry = expect_queue.pop_front();
       if (entry.id >= 0) begin
         take_off(entry);
+      end else if (entry.lone && for_node(entry.header)) begin
+        lone_dropped++;
+      end else if (entry.lone && !entry.optional) begin
+        fail($sformatf("lone beat %08h was lost%s", entry.header, ring_step));
       end else if (!entry.optional) begin
         fail($sformatf("passing packet %08h %08h was lost", entry.header, entry.data));
       end
@@ -668,7 +765,7 @@
       ring_in_valid <= 1'b1;
       ring_in_data <= sending.data;
       send_state = 0;
-      send_gap = 1 + below(send_gap_max);
+      send_gap = sending.idle > 0 ? sending.idle : 1 + below(send_gap_max);
       return;
     end
     if (send_gap > 0) begin
@@ -691,8 +788,13 @@
       entry.t_in = ring_cycle + 1;
       entry.optional = since_ring_release < 4;
       entry.core_low = (rst_n === 1'b0) ? core_low_ring + 1 : 0;
+      entry.lone = sending.lone;
       expect_queue.push_back(entry);
       last_sent_id = sending.id;
+      if (sending.lone) begin
+        send_state = 0;
+        send_gap = sending.idle > 0 ? sending.idle : 1 + below(send_gap_max);
+      end
     end else begin
       ring_in_valid <= 1'b0;
       ring_in_data <= random_word();
@@ -704,9 +806,22 @@
     packet.header = random_word();
     packet.data = random_word();
     packet.id = -1;
+    packet.lone = 1'b0;
+    packet.idle = 0;
     if (!packet.header[27] && packet.header[31:28] == 4'd0) begin
       packet.header[31:28] = 4'd1 + 4'(below(15));
     end
+    // Lone beats are drawn only when a run asks for them, so that the other runs keep their
+    // random sequence.
+    if (lone_percent > 0 && below(100) < lone_percent) begin
+      packet.lone = 1'b1;
+      if (below(3) == 0) begin
+        packet.header = lone_for_node();
+        lone_sent_node++;
+      end else begin
+        lone_sent_other++;
+      end
+    end
     send_queue.push_back(packet);
   endtask
 
@@ -732,6 +847,8 @@
     packet.header = header;
     packet.data = data;
     packet.id = id;
+    packet.lone = 1'b0;
+    packet.idle = 0;
     request_header[id] = header;
     send_queue.push_back(packet);
   endtask
@@ -1121,7 +1238,7 @@
     bit after_reset;
     bit reset_ended;
     int event_kind;
-    folder = {"tests/cases/", name};
+    folder = {cases_folder, "/", name};
     phase_mem[0] = 32'h0;
     $readmemh({folder, "/phases.memh"}, phase_mem);
     phases = int'(phase_mem[0]);
@@ -1362,6 +1479,202 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // lone ring beats
+
+  task automatic ring_send_lone(input logic [31:0] header, input int idle);
+    ring_packet_t packet;
+    packet.header = header;
+    packet.data = 32'h0;
+    packet.id = -1;
+    packet.lone = 1'b1;
+    packet.idle = idle;
+    send_queue.push_back(packet);
+    if (for_node(header)) begin
+      lone_sent_node++;
+    end else begin
+      lone_sent_other++;
+    end
+  endtask
+
+  // until every beat sent has passed its place on ring_out
+  task automatic wait_ring_quiet();
+    int waited;
+    waited = 0;
+    while ((send_queue.size() != 0 || expect_queue.size() != 0 || send_gap != 0) &&
+           waited < 600) begin
+      @(posedge ring_clk);
+      waited++;
+    end
+    if (waited >= 600) begin
+      fail($sformatf("ring beats still due after 600 cycles%s", ring_step));
+    end
+    wait_ring(4);
+  endtask
+
+  function automatic logic [31:0] lane_info(input int lane);
+    return 32'(lane) | 32'(TRANSLATORS) << 4 | 32'(lane_version) << 8;
+  endfunction
+
+  // one read of LANE_INFO, which must be served with the core running
+  task automatic lane_info_served(input int id, input int lane);
+    int outcome;
+    logic [31:0] reply;
+    logic [31:0] rdata;
+    ring_wait(id, 3000, outcome, reply, rdata);
+    if (outcome != GOT_REPLY || reply[25:24] != 2'(ST_OK) || reply_in_place[id] ||
+        rdata !== lane_info(lane)) begin
+      fail($sformatf("LANE_INFO of lane %0d: outcome %0d, reply %08h %08h, expected %08h%s",
+                     lane, outcome, reply, rdata, lane_info(lane), ring_step));
+    end
+  endtask
+
+  // a request during a core reset, which must get NOT_SERVED in its place with a zero data beat
+  task automatic refused_in_place(input int id);
+    int outcome;
+    logic [31:0] reply;
+    logic [31:0] rdata;
+    ring_wait(id, 600, outcome, reply, rdata);
+    if (outcome != GOT_REPLY || reply[25:24] != 2'(ST_NOT_SERVED) || !reply_in_place[id] ||
+        rdata !== 32'h0) begin
+      fail($sformatf("request %08h during a core reset: outcome %0d, reply %08h %08h%s",
+                     request_header[id], outcome, reply, rdata, ring_step));
+    end
+  endtask
+
+  task automatic ring_lone_tests();
+    int id;
+    int lane;
+    int outcome;
+    int refused_after;
+    int served_after;
+    int lost_after;
+    int status;
+    logic [31:0] reply;
+    logic [31:0] rdata;
+
+    check_info();
+
+    ring_step = " (lone beats at an idle node)";
+    for (int i = 0; i < 4; i++) begin
+      lane = below(6);
+      ring_send_lone(lone_for_node(), 1 + i);
+      ring_send(request(lane, 0, 1'b0), random_word(), id);
+      lane_info_served(id, lane);
+    end
+    wait_ring_quiet();
+
+    // The gap sweep moves the lone beat through the service, from the handover of the request
+    // to the wait for a gap for the reply. Gap 3 repeats the failing case of eco3 with its beats.
+    ring_step = " (a lone beat while a request is served)";
+    for (int gap = 1; gap <= 16; gap++) begin
+      lane = gap == 3 ? 4 : below(6);
+      ring_send(request(lane, 0, 1'b0), random_word(), id);
+      send_queue[$].idle = gap;
+      ring_send_lone(gap == 3 ? 32'h0064c933 : lone_for_node(), 0);
+      lane_info_served(id, lane);
+      wait_ring_quiet();
+    end
+
+    ring_step = " (lone beats for other nodes)";
+    for (int i = 0; i < 8; i++) begin
+      ring_send_lone(lone_passing(), 1 + below(3));
+    end
+    lane = below(6);
+    ring_send(request(lane, 0, 1'b0), random_word(), id);
+    send_queue[$].idle = 2;
+    ring_send_lone(lone_passing(), 0);
+    lane_info_served(id, lane);
+    wait_ring_quiet();
+
+    ring_step = " (a core reset)";
+    rst_n = 1'b0;
+    wait_ring(6);
+    ring_send(request(below(8), below(8), 1'b0), random_word() | 32'h1, id);
+    ring_send_lone(32'h04ee845b, 0);
+    refused_in_place(id);
+    ring_send(request(below(8), below(8), 1'b1), random_word() | 32'h1, id);
+    ring_send_lone(lone_passing(), 0);
+    ring_send_lone(lone_for_node(), 0);
+    push_passing_packet();
+    ring_send_lone(lone_for_node(), 0);
+    refused_in_place(id);
+    wait_ring_quiet();
+    wait_clk(40);
+    rst_n = 1'b1;
+    core_release_time = $realtime;
+    ring_step = " (after a core reset)";
+    reg_write(below(6), 2, random_word(), ST_OK);
+    wait_ring_quiet();
+
+    // Each offset from the end of a ring reset gets a request after one reset and a lone beat
+    // after the next. A request in these cycles may be lost to the reset or refused while the
+    // core's state is synchronized again, and a lone beat must be dropped in both cases. The
+    // request's data beat is also a lone beat for this node if the reset takes its header.
+    refused_after = 0;
+    served_after = 0;
+    lost_after = 0;
+    for (int offset = 0; offset < 8; offset++) begin
+      for (int lone = 0; lone < 2; lone++) begin
+        ring_step = $sformatf(" (%s %0d ring cycles after a ring reset)",
+                              lone != 0 ? "a lone beat" : "a request", offset);
+        pulse_resets(1'b0, 1'b1);
+        while (since_ring_release < offset) begin
+          @(posedge ring_clk);
+        end
+        if (lone != 0) begin
+          ring_send_lone(lone_for_node(), 0);
+          wait_ring_quiet();
+          continue;
+        end
+        lane = below(6);
+        ring_send(request(lane, 0, 1'b0), lone_for_node(), id);
+        ring_wait(id, 3000, outcome, reply, rdata);
+        status = int'(reply[25:24]);
+        if (outcome == GOT_LOST) begin
+          lost_after++;
+        end else if (outcome == GOT_REPLY && status == ST_NOT_SERVED && reply_in_place[id]) begin
+          refused_after++;
+        end else if (outcome == GOT_REPLY && status == ST_OK && rdata === lane_info(lane)) begin
+          served_after++;
+        end else begin
+          fail($sformatf("LANE_INFO of lane %0d: outcome %0d, reply %08h %08h%s", lane, outcome,
+                         reply, rdata, ring_step));
+        end
+        wait_ring_quiet();
+      end
+    end
+    $display("requests after a ring reset: %0d lost in the reset, %0d refused in place, %0d served",
+             lost_after, refused_after, served_after);
+    if (served_after == 0) begin
+      fail("no request was served in the first 8 ring cycles after a ring reset");
+    end
+
+    ring_step = " (lone beats among packets and requests)";
+    pass_enable = 1'b1;
+    lone_percent = 30;
+    for (int i = 0; i < 24; i++) begin
+      lane = below(6);
+      if (below(2) == 0) begin
+        reg_write(lane, 2, random_word(), ST_OK);
+      end else begin
+        ring_check(request(lane, 0, 1'b0), random_word(), ST_OK, 32'hffffffff, lane_info(lane),
+                   "LANE_INFO");
+      end
+    end
+    pass_enable = 1'b0;
+    lone_percent = 0;
+    wait_ring_quiet();
+
+    ring_step = "";
+    check_info();
+    $display("%0d of %0d lone beats for this node dropped, %0d of %0d for other nodes passed",
+             lone_dropped, lone_sent_node, lone_passed, lone_sent_other);
+    if (lone_dropped != lone_sent_node || lone_passed != lone_sent_other) begin
+      fail("lone beats went astray");
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // main sequence
 
   initial begin
@@ -1373,6 +1686,7 @@
     void'($value$plusargs("reset_grace=%d", reset_grace));
     verbose = $test$plusargs("verbose");
     void'($value$plusargs("credit_reserve=%d", credit_reserve));
+    void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("lane_version=%d", lane_version));
     void'($value$plusargs("engine_version=%d", engine_version));
     void'($value$plusargs("max_failures=%d", max_failures));
@@ -1416,6 +1730,12 @@
     pass_count = 0;
     in_place_count = 0;
     served_not_served = 0;
+    lone_percent = 0;
+    lone_dropped = 0;
+    lone_passed = 0;
+    lone_sent_node = 0;
+    lone_sent_other = 0;
+    ring_step = "";
     out_state = 0;
     sweep_word = 0;
     known_word = 64'h0;
@@ -1516,6 +1836,7 @@
         credit_summary();
       end
       "ring": ring_tests();
+      "ring_lone": ring_lone_tests();
       "case": begin
         void'($value$plusargs("case=%s", name));
         pass_enable = 1'b1;
