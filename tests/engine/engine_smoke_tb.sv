// Engine smoke test with stand-in lanes: merge results, output credits, ring node, resets
`timescale 1ns / 1ps

module engine_smoke_tb;
  import engine_smoke_pkg::*;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         mp_valid = 1'b0;
  logic         mp_first = 1'b0;
  logic [127:0] mp_data = '0;
  logic         mp_ready;
  logic         le_valid;
  logic         le_first;
  logic [127:0] le_data;
  logic         le_credit = 1'b0;
  logic         le_tx_up;
  logic         le_rx_up = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [28:0]  scan_in = '0;
  logic [28:0]  scan_out;

  pwt_engine dut (.*);

  always #0.4545 clk = !clk;
  always #5 ring_clk = !ring_clk;

  int errors = 0;

  function automatic void fail(string message);
    $display("FAIL at %0t: %s", $time, message);
    errors++;
  endfunction

  // multipole sender
  logic [128:0] mp_queue [$];
  logic [18:0]  expected [$];
  bit           loss_allowed = 1'b0;

  always @(posedge clk) begin
    if (mp_valid && mp_ready) void'(mp_queue.pop_front());
  end

  always @(negedge clk) begin
    mp_valid <= mp_queue.size() > 0 && $urandom_range(3) != 0;
    {mp_first, mp_data} <= (mp_queue.size() > 0) ? mp_queue[0] : '0;
  end

  task automatic send_close(logic [15:0] tag, logic [2:0] slot);
    mp_queue.push_back({1'b1, 96'd0, tag, 5'd0, slot, 6'd0, 2'd2});
    expected.push_back({slot, tag});
  endtask

  task automatic send_filler();
    mp_queue.push_back({1'b1, 128'd1});
    mp_queue.push_back({1'b0, 128'hdead});
    mp_queue.push_back({1'b0, 128'hbeef});
    mp_queue.push_back({1'b1, 128'd0});
  endtask

  // local-evaluation receiver
  int   buffered = 0;
  int   owed = 0;
  int   drain_rate = 2;
  int   received = 0;
  bit   tx_seen = 1'b0;
  bit   rx_seen = 1'b0;
  int   beat_count = 0;
  logic [127:0] beats [3];

  function automatic void check_result();
    logic [18:0]  want;
    logic [127:0] header;
    logic         saturated;
    logic         mismatch;
    int           sum;
    while (expected.size() > 0 && expected[0] != beats[0][18:0]) begin
      if (!loss_allowed) fail($sformatf("result %h skipped", expected[0]));
      void'(expected.pop_front());
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result %h", beats[0][18:0]));
      return;
    end
    want = expected.pop_front();
    saturated = 1'b0;
    mismatch = 1'b0;
    for (int lane = 0; lane < 6; lane++) begin
      header = lane_header(lane, want[15:0], want[18:16]);
      saturated |= header[24];
      mismatch |= header[18:0] != want;
    end
    for (int beat = 1; beat < 3; beat++) begin
      for (int part = 0; part < 8; part++) begin
        sum = 0;
        for (int lane = 0; lane < 6; lane++) sum += int'($signed(lane_part(lane, want[15:0], beat, part)));
        if (sum > 32767) sum = 32767;
        if (sum < -32768) sum = -32768;
        if (beats[beat][16*part +: 16] != 16'(sum)) fail($sformatf("tag %h beat %0d part %0d", want[15:0], beat, part));
      end
    end
    if (beats[0] != {102'd0, mismatch, saturated, 5'd0, want}) fail($sformatf("header %h", beats[0]));
    received++;
  endfunction

  always @(posedge clk) begin
    if (le_valid && le_rx_up) begin
      buffered++;
      if (buffered > 16) fail("receiver overrun");
      if (le_first) beat_count = 0;
      if (le_first || beat_count > 0) begin
        beats[beat_count] = le_data;
        beat_count++;
        if (beat_count == 3) begin
          check_result();
          beat_count = 0;
        end
      end
    end
    if (buffered > 0 && $urandom_range(drain_rate) == 0) begin
      buffered--;
      owed++;
    end
    if (le_rx_up && le_tx_up && (!tx_seen || !rx_seen)) begin
      buffered = 0;
      owed = 16;
    end
    if (!le_rx_up || !le_tx_up) owed = 0;
    if (!le_rx_up) beat_count = 0;
    tx_seen = le_tx_up;
    rx_seen = le_rx_up;
  end

  always @(negedge clk) begin
    le_credit <= le_tx_up && le_rx_up && owed > 0;
    if (le_tx_up && le_rx_up && owed > 0) owed--;
  end

  // ring
  int          ring_cycle = 0;
  logic [31:0] ring_header;
  logic [31:0] packets [$];
  int          packet_cycles [$];
  int          ring_run = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_out_valid) begin
      ring_run++;
      if (ring_run > 2) fail("ring packet longer than two beats");
      if (ring_run == 1) ring_header = ring_out_data;
      if (ring_run == 2) begin
        packets.push_back(ring_header);
        packets.push_back(ring_out_data);
        packet_cycles.push_back(ring_cycle - 1);
      end
    end else begin
      ring_run = 0;
    end
  end

  task automatic ring_send(logic [31:0] header, logic [31:0] data, output int sent);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    sent = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  function automatic logic [31:0] request_header(logic write, logic [3:0] target, logic [7:0] address);
    return {4'd0, 1'b0, write, 2'd0, target, 12'd0, address};
  endfunction

  task automatic ring_take(output logic [31:0] header, output logic [31:0] data, output int cycle, input int timeout);
    header = '0;
    data = '0;
    cycle = -1;
    for (int wait_cycles = 0; wait_cycles < timeout; wait_cycles++) begin
      @(posedge ring_clk);
      #1;
      if (packets.size() > 0) begin
        header = packets.pop_front();
        data = packets.pop_front();
        cycle = packet_cycles.pop_front();
        return;
      end
    end
  endtask

  task automatic ring_reply(output logic [1:0] status, output logic [31:0] data, output int cycle, input int timeout);
    logic [31:0] header;
    ring_take(header, data, cycle, timeout);
    status = (cycle == -1) ? 2'd3 : header[25:24];
    if (cycle != -1 && !header[27]) fail("request came back");
  endtask

  task automatic ring_access(logic write, logic [3:0] target, logic [7:0] address, logic [31:0] wdata,
                             logic [1:0] want_status, logic [31:0] want_data);
    logic [1:0]  status;
    logic [31:0] data;
    int          sent;
    int          cycle;
    ring_send(request_header(write, target, address), wdata, sent);
    ring_reply(status, data, cycle, 100);
    if (status != want_status || data != want_data) begin
      fail($sformatf("ring %s target %0d address %0d: status %0d data %h", write ? "write" : "read",
                     target, address, status, data));
    end
  endtask

  // scenarios
  task automatic traffic(int results, int filler_every);
    for (int i = 0; i < results; i++) begin
      logic [15:0] tag;
      tag = 16'($urandom_range(16'h1fff));
      if (i % 7 == 3) tag[15] = 1'b1;
      if (i % 11 == 5) tag[14] = 1'b1;
      if (i % 13 == 6) tag[13] = 1'b1;
      send_close(tag, 3'($urandom_range(7)));
      if (filler_every > 0 && i % filler_every == 0) send_filler();
    end
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_results(int timeout);
    for (int i = 0; i < timeout && (expected.size() > 0 || mp_queue.size() > 0); i++) @(posedge clk);
    if (expected.size() > 0 || mp_queue.size() > 0) fail($sformatf("%0d results missing", expected.size()));
  endtask

  int latency_sent;
  int latency_seen;

  initial begin
    logic [1:0]  status;
    logic [31:0] header;
    logic [31:0] data;
    int          sent;
    int          cycle;
    int          first_received;

    // reset both domains
    repeat (8) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    le_rx_up = 1'b1;
    settle(40);
    if (!mp_ready) fail("mp_ready low after reset");

    // scan ports reach the lane chains, the engine's own are open
    scan_in = 29'h1a5c3e96;
    #1;
    if (scan_out != {5'd0, scan_in[23:0]}) fail("scan ports");
    scan_in = '0;

    // merge and output credits
    traffic(60, 3);
    wait_results(20000);
    $display("results %0d", received);

    drain_rate = 0;
    traffic(30, 0);
    wait_results(20000);
    drain_rate = 2;

    // ring: engine registers, lanes, errors
    ring_access(1'b0, 4'd7, 8'h00, '0, 2'd0, {18'd0, 2'(pwt_lane_pkg::TRANSLATORS), 4'd6, pwt_lane_pkg::ENGINE_VERSION});
    ring_access(1'b0, 4'd7, 8'h03, '0, 2'd0, 32'(received));
    ring_access(1'b0, 4'd7, 8'h01, '0, 2'd0, 32'h3);
    ring_access(1'b1, 4'd7, 8'h01, 32'h1, 2'd0, '0);
    ring_access(1'b0, 4'd7, 8'h01, '0, 2'd0, 32'h2);
    ring_access(1'b1, 4'd7, 8'h01, 32'h2, 2'd0, '0);
    ring_access(1'b0, 4'd7, 8'h02, '0, 2'd0, 32'h310);
    ring_access(1'b0, 4'd7, 8'h04, '0, 2'd2, '0);
    ring_access(1'b1, 4'd2, 8'h01, 32'hcafe0001, 2'd0, '0);
    ring_access(1'b0, 4'd2, 8'h01, '0, 2'd0, 32'hcafe0001);
    ring_access(1'b1, 4'd6, 8'h03, 32'h55, 2'd0, '0);
    ring_access(1'b0, 4'd5, 8'h03, '0, 2'd0, 32'h55);
    ring_access(1'b0, 4'd0, 8'h03, '0, 2'd0, 32'h55);
    ring_access(1'b0, 4'd6, 8'h03, '0, 2'd2, '0);
    ring_access(1'b0, 4'd9, 8'h00, '0, 2'd2, '0);
    ring_access(1'b1, 4'd6, 8'h09, 32'h1, 2'd2, '0);
    ring_access(1'b0, 4'd3, 8'h09, '0, 2'd2, '0);

    // ring: packets for others pass with a fixed latency
    ring_send({4'd3, 28'h0712345}, 32'h600dcafe, sent);
    ring_take(header, data, cycle, 20);
    if (header != {4'd2, 28'h0712345} || data != 32'h600dcafe || cycle - sent != 4) fail("passing request");
    ring_send({4'd0, 1'b1, 27'h1234}, 32'h12345678, sent);
    ring_take(header, data, cycle, 20);
    if (header != {4'd0, 1'b1, 27'h1234} || data != 32'h12345678 || cycle - sent != 4) fail("passing reply");
    if (packets.size() != 0) fail("extra ring packets");

    // ring: a request while one is served gets NOT_SERVED in place
    ring_send(request_header(1'b0, 4'd1, 8'h07), '0, sent);
    repeat (3) @(negedge ring_clk);
    ring_send(request_header(1'b1, 4'd1, 8'h02), 32'h77, latency_sent);
    ring_reply(status, data, cycle, 20);
    if (status != 2'd1 || data != '0 || cycle - latency_sent != 4) fail($sformatf("busy reply %0d after %0d", status, cycle - latency_sent));
    ring_reply(status, data, cycle, 200);
    if (status != 2'd0) fail("slow read");

    // core reset during a slow access: one NOT_SERVED, and NOT_SERVED while in reset
    ring_send(request_header(1'b0, 4'd4, 8'h07), '0, sent);
    traffic(20, 2);
    repeat (12) @(negedge ring_clk);
    rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_send(request_header(1'b0, 4'd7, 8'h00), '0, latency_sent);
    repeat (4) @(negedge ring_clk);
    mp_queue.delete();
    expected.delete();
    rst_n = 1'b1;
    ring_reply(status, data, cycle, 100);
    if (status != 2'd1) fail("cut access not answered NOT_SERVED");
    ring_reply(status, data, cycle, 100);
    if (status != 2'd1) fail("request during core reset not NOT_SERVED");
    ring_reply(status, data, cycle, 100);
    if (cycle != -1) fail("extra reply after core reset");
    ring_access(1'b0, 4'd2, 8'h01, '0, 2'd0, '0);
    traffic(20, 2);
    wait_results(20000);

    // ring reset during a slow access: no reply, and the next access is clean
    ring_send(request_header(1'b0, 4'd4, 8'h07), '0, sent);
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_access(1'b1, 4'd3, 8'h01, 32'h99, 2'd0, '0);
    ring_reply(status, data, cycle, 60);
    if (cycle != -1) fail("reply after ring reset");
    ring_access(1'b0, 4'd3, 8'h01, '0, 2'd0, 32'h99);

    // each reset alone at every ring cycle of a register write
    for (int offset = 0; offset < 14; offset++) begin
      for (int domain = 0; domain < 2; domain++) begin
        int replies;
        ring_send(request_header(1'b1, 4'd1, 8'h02), 32'(offset), sent);
        repeat (offset) @(negedge ring_clk);
        if (domain == 0) rst_n = 1'b0;
        else ring_rst_n = 1'b0;
        repeat (6) @(negedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        replies = 0;
        do begin
          ring_take(header, data, cycle, 40);
          if (cycle != -1) replies++;
        end while (cycle != -1);
        if (domain == 0 && replies != 1) fail($sformatf("core reset at %0d: %0d replies", offset, replies));
        if (domain == 1 && replies > 1) fail($sformatf("ring reset at %0d: %0d replies", offset, replies));
        ring_access(1'b1, 4'd1, 8'h03, 32'(offset + 100), 2'd0, '0);
        ring_access(1'b0, 4'd1, 8'h03, '0, 2'd0, 32'(offset + 100));
      end
    end

    // receiver reset in mid-traffic
    first_received = received;
    traffic(80, 0);
    loss_allowed = 1'b1;
    repeat (8) begin
      settle($urandom_range(120, 20));
      le_rx_up = 1'b0;
      settle($urandom_range(12, 2));
      le_rx_up = 1'b1;
    end
    settle(300);
    loss_allowed = 1'b0;
    traffic(10, 0);
    wait_results(20000);
    $display("results after receiver reset %0d", received - first_received);

    // core reset in mid-traffic
    traffic(40, 2);
    settle(200);
    rst_n = 1'b0;
    settle(60);
    mp_queue.delete();
    expected.delete();
    rst_n = 1'b1;
    settle(20);
    first_received = received;
    traffic(30, 2);
    wait_results(20000);
    if (received - first_received != 30) fail("results after core reset");

    if (errors == 0) $display("SMOKE PASS");
    else $display("SMOKE FAIL %0d", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
