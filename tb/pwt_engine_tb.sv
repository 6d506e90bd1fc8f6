// Self-checking testbench of pwt_engine, driven by the cases in tests/cases
`timescale 1ns / 1ps

module pwt_engine_tb;
  import pwt_lane_pkg::*;

  localparam int RING_MAX = 4096;
  localparam int STREAM_MAX = 4096;
  localparam int EXPECT_MAX = 1024;
  localparam int RESULT_MAX = 512;

  // sizes.memh fields
  localparam int SZ_RING = 0;
  localparam int SZ_STREAM = 1;
  localparam int SZ_EXPECT = 2;
  localparam int SZ_FINAL = 3;
  localparam int SZ_MID = 4;
  localparam int SZ_EXPECT_ONE = 5;
  localparam int SZ_EVENT = 6;
  localparam int SZ_TRIGGER_RECEIVED = 7;
  localparam int SZ_TRIGGER_SENT = 8;
  localparam int SZ_STALL = 9;
  localparam int SZ_LIMIT_TWO = 10;
  localparam int SZ_LIMIT_ONE = 11;
  localparam int SZ_WINDOW_FIRST = 12;
  localparam int SZ_WINDOW_LAST = 13;

  // phase events
  localparam int EVENT_NONE = 0;
  localparam int EVENT_RX_RESET = 1;
  localparam int EVENT_RING_RESET = 2;
  localparam int EVENT_CORE_RESET = 3;
  localparam int EVENT_BOTH_RESETS = 4;
  localparam int EVENT_MID_REQUESTS = 5;
  localparam int EVENT_RELEASE = 6;

  // reply status
  localparam int ST_OK = 0;
  localparam int ST_NOT_SERVED = 1;
  localparam int ST_ERROR = 2;

  // ring_wait outcomes
  localparam int GOT_REPLY = 0;
  localparam int GOT_LOST = 1;
  localparam int GOT_NOTHING = 2;

  // ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic mp_valid;
  logic mp_first;
  logic [127:0] mp_data;
  logic mp_ready;
  logic le_valid;
  logic le_first;
  logic [127:0] le_data;
  logic le_credit;
  logic le_tx_up;
  logic le_rx_up;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [28:0] scan_in;
  logic [28:0] scan_out;

  pwt_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .mp_valid(mp_valid),
    .mp_first(mp_first),
    .mp_data(mp_data),
    .mp_ready(mp_ready),
    .le_valid(le_valid),
    .le_first(le_first),
    .le_data(le_data),
    .le_credit(le_credit),
    .le_tx_up(le_tx_up),
    .le_rx_up(le_rx_up),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // run settings, random numbers, verdict

  string test_name;
  int seed;
  real clk_ns;
  real ring_ns;
  int fail_count;
  int max_failures = 25;
  longint rng_state;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  task automatic fail(input string message);
    fail_count++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (fail_count >= max_failures) begin
      $display("BENCH FAIL too many failures");
      $fatal(1);
    end
  endtask

  task automatic finish_bench();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", fail_count);
      $fatal(1);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // clocks

  bit clocks_ready = 1'b0;

  initial begin
    string text;
    clk = 1'b0;
    ring_clk = 1'b0;
    clk_ns = 0.909;
    ring_ns = 1.0;
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_ns = text.atoreal();
    end
    if ($value$plusargs("ring_ns=%s", text)) begin
      ring_ns = text.atoreal();
    end
    clocks_ready = 1'b1;
    fork
      forever begin
        #(clk_ns - $floor(clk_ns * 500.0) / 1000.0);
        clk = 1'b1;
        #($floor(clk_ns * 500.0) / 1000.0);
        clk = 1'b0;
      end
      begin
        // start the ring clock off the core clock's edges
        #(0.237);
        forever begin
          #(ring_ns / 2.0);
          ring_clk = 1'b1;
          #(ring_ns / 2.0);
          ring_clk = 1'b0;
        end
      end
    join_none
  end

  // the whole run, in simulated time
  initial begin
    int limit_us;
    limit_us = 2000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // reset state seen by both domains

  logic checks_on;
  int core_low_clk;
  int core_high_clk;
  int reset_grace = 3;
  int credit_reserve = 0;
  // the revision's versions in LANE_INFO and ENGINE_INFO
  int lane_version = 1;
  int engine_version = 1;
  bit verbose = 1'b0;
  int core_low_ring;
  int ring_low_ring;
  int since_ring_release;
  realtime core_release_time;

  // ---------------------------------------------------------------------------
  // case memories

  logic [63:0] ring_mem [RING_MAX];
  logic [95:0] reply_mem [RING_MAX];
  logic [131:0] stream_mem [STREAM_MAX];
  logic [131:0] expect_mem [EXPECT_MAX];
  logic [31:0] size_mem [16];
  logic [31:0] phase_mem [1];

  int stream_count;
  int expect_count;
  longint header_cycle [RESULT_MAX];
  realtime header_time [RESULT_MAX];

  // ---------------------------------------------------------------------------
  // core-clock side: sender, receiver and output checks

  longint clk_cycle;
  bit send_enable;
  int sent_count;
  int send_gap_percent;
  int received_count;
  int results_seen;

  bit rx_reset;
  bit rx_stall;
  int rx_consume_percent;
  bit rx_vary;
  bit rx_drain;
  int drain_owed;
  longint release_cycle;
  int release_count;
  int rx_fill;
  int rx_owed;
  bit rx_tx_seen;
  bit rx_up_seen;
  bit rx_burst;
  int rx_hold;
  int rx_idle;

  // credit test tallies
  longint level_cycles [LE_CREDITS + 1];
  bit [5:0] result_lanes [RESULT_MAX];
  int result_closes;
  int lane_results [6];
  bit result_good;

  task automatic check_le_beat();
    logic [131:0] expected;
    if (received_count >= expect_count) begin
      fail($sformatf("le beat %0d beyond the %0d expected: first %0b data %032h",
                     received_count, expect_count, le_first, le_data));
      received_count++;
      return;
    end
    expected = expect_mem[received_count];
    if (expected[128]) begin
      result_good = 1'b1;
    end
    if (le_first !== expected[128] || le_data !== expected[127:0]) begin
      fail($sformatf("le beat %0d: got first %0b data %032h, expected first %0b data %032h",
                     received_count, le_first, le_data, expected[128], expected[127:0]));
      result_good = 1'b0;
    end
    if (received_count % 3 == 2 && result_good && received_count / 3 < result_closes) begin
      for (int lane = 0; lane < 6; lane++) begin
        lane_results[lane] += int'(result_lanes[received_count / 3][lane]);
      end
    end
    if (expected[128] && results_seen < RESULT_MAX) begin
      header_cycle[results_seen] = clk_cycle;
      header_time[results_seen] = $realtime;
      results_seen++;
    end
    received_count++;
  endtask

  // le_data holds the last beat sent until the next one
  logic [127:0] le_held;
  bit le_held_known;

  task automatic check_le_idle();
    if (core_high_clk < 8) begin
      le_held_known = 1'b0;
      return;
    end
    if (le_valid === 1'b1) begin
      le_held = le_data;
      le_held_known = 1'b1;
      return;
    end
    if (le_first !== 1'b0) begin
      fail($sformatf("le_first %b between beats", le_first));
    end
    if (!le_held_known) begin
      le_held = le_data;
      le_held_known = 1'b1;
    end else if (le_data !== le_held) begin
      fail($sformatf("le_data changed between beats: %032h, last beat %032h", le_data, le_held));
      le_held = le_data;
    end
  endtask

  task automatic core_side_checks();
    if (rst_n === 1'b0) begin
      core_low_clk++;
      core_high_clk = 0;
    end else begin
      core_low_clk = 0;
      core_high_clk++;
    end
    if (!checks_on) begin
      return;
    end
    check_le_idle();
    if (core_low_clk >= reset_grace) begin
      if (mp_ready !== 1'b0 || le_tx_up !== 1'b0 || le_valid !== 1'b0) begin
        fail($sformatf("%0d cycles into a core reset: mp_ready %b, le_tx_up %b, le_valid %b",
                       core_low_clk, mp_ready, le_tx_up, le_valid));
      end
    end else if ($isunknown({mp_ready, le_valid, le_tx_up, ring_out_valid})) begin
      fail("unknown control output after reset");
    end
    if (le_valid === 1'b1) begin
      if (le_tx_up !== 1'b1) begin
        fail("le_valid while le_tx_up is low");
      end
      check_le_beat();
    end
    check_drain();
  endtask

  // with every credit back, a result leaves in three consecutive cycles
  task automatic check_drain();
    if (!rx_drain || clk_cycle - release_cycle < 2 * LE_CREDITS) begin
      drain_owed = 0;
      return;
    end
    if (drain_owed > 0) begin
      if (le_valid !== 1'b1) begin
        fail($sformatf("gap inside a result with %0d credits in hand", LE_CREDITS));
        drain_owed = 0;
        return;
      end
      drain_owed--;
    end else if (le_valid === 1'b1 && le_first === 1'b1) begin
      drain_owed = 2;
    end
  endtask

  // local-evaluation receiver with a 16-beat buffer
  task automatic receiver();
    bit tx;
    int level;
    tx = (le_tx_up === 1'b1);
    if (rx_reset) begin
      le_rx_up <= 1'b0;
      le_credit <= 1'b0;
      rx_fill = 0;
      rx_owed = 0;
      rx_up_seen = 1'b0;
      rx_tx_seen = tx;
      return;
    end
    rx_idle++;
    if (le_valid === 1'b1 && le_rx_up === 1'b1) begin
      rx_fill++;
      rx_idle = 0;
      if (rx_fill > LE_CREDITS - credit_reserve) begin
        fail($sformatf("receiver overrun: %0d beats in a %0d-beat buffer, %0d kept free", rx_fill,
                       LE_CREDITS, credit_reserve));
      end
    end
    if ((tx && !rx_tx_seen) || (tx && le_rx_up === 1'b1 && !rx_up_seen)) begin
      rx_fill = 0;
      rx_owed = LE_CREDITS;
    end
    rx_up_seen = (le_rx_up === 1'b1);
    rx_tx_seen = tx;
    le_rx_up <= 1'b1;
    if (rx_vary && below(400) == 0) begin
      rx_consume_percent = 5 + below(96);
    end
    if (rx_burst) begin
      free_burst();
    end else if (rx_fill > 0 && !rx_stall && (rx_drain || below(100) < rx_consume_percent)) begin
      rx_fill--;
      rx_owed++;
    end
    if (tx && rx_up_seen && rx_owed > 0) begin
      le_credit <= 1'b1;
      rx_owed--;
    end else begin
      le_credit <= 1'b0;
    end

    // credits in hand as the ports show them, while results are still due
    level = LE_CREDITS - rx_fill - rx_owed;
    if (rx_burst && tx && rx_up_seen && received_count > 0 && received_count < expect_count &&
        level >= 0) begin
      level_cycles[level]++;
    end
  endtask

  // Waits until the buffer holds every beat that the engine may send, then 20 to 300 cycles
  // more, and frees two to five beats at once. A timer alone would return credits faster than
  // results come, since a conversion pass takes 512 cycles. After 3,000 cycles without a beat
  // it frees anyway, so an engine that stops early fails the level check instead of hanging.
  task automatic free_burst();
    int count;
    if (rx_hold < 0) begin
      if (rx_fill < LE_CREDITS - credit_reserve && received_count < expect_count &&
          (received_count == 0 || rx_idle < 3000)) begin
        return;
      end
      rx_hold = 20 + below(281);
    end
    if (rx_hold > 0) begin
      rx_hold--;
      return;
    end
    count = 2 + below(4);
    if (count > rx_fill) begin
      count = rx_fill;
    end
    rx_fill -= count;
    rx_owed += count;
    rx_hold = -1;
  endtask

  // multipole sender: random gaps, withdrawn offers, junk on idle cycles
  task automatic sender();
    logic [131:0] beat;
    if (mp_valid === 1'b1 && mp_ready === 1'b1) begin
      sent_count++;
    end
    if (send_enable && sent_count < stream_count && below(100) >= send_gap_percent) begin
      beat = stream_mem[sent_count];
      mp_valid <= 1'b1;
      mp_first <= beat[128];
      mp_data <= beat[127:0];
    end else begin
      mp_valid <= 1'b0;
      mp_first <= below(2) == 1;
      mp_data <= random_beat();
    end
  endtask

  always @(posedge clk) begin
    clk_cycle++;
    core_side_checks();
    receiver();
    sender();
  end

  // ---------------------------------------------------------------------------
  // ring side: master and checker

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    int id;
  } ring_packet_t;

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    int id;
    longint t_in;
    bit optional;
    int core_low;
  } ring_entry_t;

  ring_packet_t send_queue [$];
  ring_entry_t expect_queue [$];
  ring_entry_t served [$];

  longint ring_cycle;
  int ring_latency;
  int next_id;
  int send_state;
  int send_gap;
  int send_gap_max;
  ring_packet_t sending;
  int last_sent_id;
  bit pass_enable;
  int pass_count;
  int in_place_count;
  int served_not_served;

  int out_state;
  logic [31:0] out_header;
  longint out_time;

  bit reply_got [int];
  bit reply_lost [int];
  bit reply_in_place [int];
  logic [31:0] reply_header [int];
  logic [31:0] reply_data [int];
  logic [31:0] request_header [int];

  function automatic bit is_reply(input logic [31:0] header);
    return header[27];
  endfunction

  function automatic bit echoes(input logic [31:0] reply, input logic [31:0] request);
    return reply[27] && reply[26] == request[26] && reply[23:20] == request[23:20] &&
           reply[19:8] == 12'h000 && reply[7:0] == request[7:0];
  endfunction

  function automatic logic [31:0] passed_header(input logic [31:0] header);
    if (is_reply(header)) begin
      return header;
    end
    return {header[31:28] - 4'd1, header[27:0]};
  endfunction

  task automatic deliver(input int id, input logic [31:0] header, input logic [31:0] data,
                         input bit in_place);
    if (reply_got.exists(id)) begin
      fail($sformatf("second reply to ring request %0d: %08h", id, header));
      return;
    end
    reply_got[id] = 1'b1;
    reply_header[id] = header;
    reply_data[id] = data;
    reply_in_place[id] = in_place;
    if (header[25:24] == 2'(ST_NOT_SERVED)) begin
      if (in_place) begin
        in_place_count++;
      end else begin
        served_not_served++;
      end
    end
  endtask

  task automatic ring_packet_out(input logic [31:0] header, input logic [31:0] data,
                                 input longint t);
    ring_entry_t entry;
    if (ring_latency < 0 && expect_queue.size() > 0) begin
      ring_latency = int'(t - expect_queue[0].t_in);
      if (ring_latency < 1 || ring_latency > 16) begin
        fail($sformatf("ring latency of %0d cycles", ring_latency));
      end
    end
    if (expect_queue.size() > 0 && expect_queue[0].t_in + longint'(ring_latency) == t) begin
      entry = expect_queue.pop_front();
      if (entry.id < 0) begin
        if (header !== passed_header(entry.header) || data !== entry.data) begin
          fail($sformatf("passing packet %08h %08h came out as %08h %08h",
                         entry.header, entry.data, header, data));
        end
        pass_count++;
        return;
      end
      if (echoes(header, entry.header) && header[25:24] == 2'(ST_NOT_SERVED)) begin
        if (entry.header[26] && data !== 32'h0) begin
          fail($sformatf("NOT_SERVED reply %08h with data %08h", header, data));
        end
        deliver(entry.id, header, data, 1'b1);
        return;
      end
      take_off(entry);
    end
    if (is_reply(header) && served.size() > 0) begin
      for (int i = 0; i < served.size(); i++) begin
        if (echoes(header, served[i].header)) begin
          entry = served[i];
          served.delete(i);
          deliver(entry.id, header, data, 1'b0);
          return;
        end
      end
    end
    fail($sformatf("unexpected packet %08h %08h on ring_out", header, data));
  endtask

  task automatic take_off(input ring_entry_t entry);
    if (entry.core_low >= 4) begin
      fail($sformatf("request %08h taken in while the core was in reset", entry.header));
    end
    served.push_back(entry);
  endtask

  task automatic clear_ring_state();
    foreach (expect_queue[i]) begin
      if (expect_queue[i].id >= 0) begin
        reply_lost[expect_queue[i].id] = 1'b1;
      end
    end
    foreach (served[i]) begin
      reply_lost[served[i].id] = 1'b1;
    end
    expect_queue.delete();
    served.delete();
    out_state = 0;
  endtask

  task automatic ring_monitor();
    ring_entry_t entry;
    if (rst_n === 1'b0) begin
      core_low_ring++;
    end else begin
      core_low_ring = 0;
    end
    if (ring_rst_n !== 1'b1) begin
      ring_low_ring++;
      since_ring_release = 0;
      clear_ring_state();
      if (checks_on && ring_low_ring >= 3 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high while the ring half is in reset");
      end
      return;
    end
    ring_low_ring = 0;
    since_ring_release++;
    if (!checks_on) begin
      return;
    end

    // packets on ring_out: two beats, then at least one idle cycle
    if (out_state == 1) begin
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring packet %08h without a data beat", out_header));
        out_state = 0;
      end else begin
        ring_packet_out(out_header, ring_out_data, out_time);
        out_state = 2;
      end
    end else if (ring_out_valid === 1'b1) begin
      if (out_state == 2) begin
        fail("ring packets without an idle cycle between them");
      end
      out_header = ring_out_data;
      out_time = ring_cycle;
      out_state = 1;
    end else begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
      out_state = 0;
    end

    // a packet that did not come out in its place
    while (ring_latency >= 0 && expect_queue.size() > 0 &&
           expect_queue[0].t_in + longint'(ring_latency) < ring_cycle - 1) begin
      entry = expect_queue.pop_front();
      if (entry.id >= 0) begin
        take_off(entry);
      end else if (!entry.optional) begin
        fail($sformatf("passing packet %08h %08h was lost", entry.header, entry.data));
      end
    end
  endtask

  task automatic ring_drive();
    ring_entry_t entry;
    if (send_state == 1) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= sending.data;
      send_state = 0;
      send_gap = 1 + below(send_gap_max);
      return;
    end
    if (send_gap > 0) begin
      send_gap--;
      ring_in_valid <= 1'b0;
      ring_in_data <= random_word();
      return;
    end
    if (pass_enable && send_queue.size() == 0 && below(8) == 0) begin
      push_passing_packet();
    end
    if (send_queue.size() > 0 && ring_rst_n === 1'b1) begin
      sending = send_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= sending.header;
      send_state = 1;
      entry.header = sending.header;
      entry.data = sending.data;
      entry.id = sending.id;
      entry.t_in = ring_cycle + 1;
      entry.optional = since_ring_release < 4;
      entry.core_low = (rst_n === 1'b0) ? core_low_ring + 1 : 0;
      expect_queue.push_back(entry);
      last_sent_id = sending.id;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= random_word();
    end
  endtask

  task automatic push_passing_packet();
    ring_packet_t packet;
    packet.header = random_word();
    packet.data = random_word();
    packet.id = -1;
    if (!packet.header[27] && packet.header[31:28] == 4'd0) begin
      packet.header[31:28] = 4'd1 + 4'(below(15));
    end
    send_queue.push_back(packet);
  endtask

  always @(ring_rst_n or rst_n) begin
    if (verbose) begin
      $display("%0.1f ns: rst_n %b, ring_rst_n %b", $realtime, rst_n, ring_rst_n);
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_monitor();
    ring_drive();
  end

  // ---------------------------------------------------------------------------
  // ring requests

  task automatic ring_send(input logic [31:0] header, input logic [31:0] data, output int id);
    ring_packet_t packet;
    id = next_id;
    next_id++;
    packet.header = header;
    packet.data = data;
    packet.id = id;
    request_header[id] = header;
    send_queue.push_back(packet);
  endtask

  task automatic ring_wait(input int id, input int limit, output int outcome,
                           output logic [31:0] header, output logic [31:0] data);
    int waited;
    waited = 0;
    outcome = GOT_NOTHING;
    header = 32'h0;
    data = 32'h0;
    while (waited < limit) begin
      if (reply_got.exists(id)) begin
        outcome = GOT_REPLY;
        header = reply_header[id];
        data = reply_data[id];
        return;
      end
      if (reply_lost.exists(id)) begin
        outcome = GOT_LOST;
        return;
      end
      // a request that arrived while the ring half was leaving its reset
      if (waited > 100) begin
        foreach (served[i]) begin
          if (served[i].id == id && served[i].optional) begin
            served.delete(i);
            outcome = GOT_LOST;
            return;
          end
        end
      end
      @(posedge ring_clk);
      waited++;
    end
  endtask

  function automatic bit not_served_allowed();
    return rst_n !== 1'b1 || $realtime - core_release_time < 12.0 * ring_ns + 64.0 * clk_ns;
  endfunction

  // one request answered OK or ERROR, repeated after NOT_SERVED or a loss
  task automatic ring_call(input logic [31:0] header, input logic [31:0] data,
                           output int status, output logic [31:0] rdata);
    int id;
    int outcome;
    logic [31:0] reply;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ring_send(header, data, id);
      ring_wait(id, 3000, outcome, reply, rdata);
      if (outcome == GOT_NOTHING) begin
        fail($sformatf("no reply to ring request %08h %08h", header, data));
        status = -1;
        return;
      end
      if (outcome == GOT_REPLY && reply[25:24] != 2'(ST_NOT_SERVED)) begin
        if (!echoes(reply, header)) begin
          fail($sformatf("reply header %08h to request %08h", reply, header));
        end
        if (header[26] && rdata !== 32'h0) begin
          fail($sformatf("write reply %08h with data %08h", reply, rdata));
        end
        status = int'(reply[25:24]);
        return;
      end
      if (outcome == GOT_REPLY && !not_served_allowed()) begin
        fail($sformatf("NOT_SERVED to request %08h with the core running", header));
      end
      if (verbose) begin
        $display("%0.1f ns: request %08h %s, sent again", $realtime, header,
                 outcome == GOT_LOST ? "lost" : "not served");
      end
      repeat (2 + below(6)) @(posedge ring_clk);
    end
    fail($sformatf("ring request %08h never served", header));
    status = -1;
  endtask

  task automatic ring_check(input logic [31:0] header, input logic [31:0] data,
                            input int expect_status, input logic [31:0] mask,
                            input logic [31:0] expect_data, input string what);
    int status;
    logic [31:0] rdata;
    ring_call(header, data, status, rdata);
    if (status < 0) begin
      return;
    end
    if (status != expect_status) begin
      fail($sformatf("%s: request %08h %08h got status %0d, expected %0d",
                     what, header, data, status, expect_status));
    end else if (!header[26] && status == ST_OK && ((rdata ^ expect_data) & mask) != 0) begin
      fail($sformatf("%s: read %08h got %08h, expected %08h (mask %08h)",
                     what, header, rdata, expect_data, mask));
    end
  endtask

  function automatic logic [31:0] request(input int target, input int addr, input bit write);
    return {4'd0, 1'b0, write, 2'd0, 4'(target), 12'd0, 8'(addr)};
  endfunction

  task automatic reg_write(input int target, input int addr, input logic [31:0] data,
                           input int expect_status);
    ring_check(request(target, addr, 1'b1), data, expect_status, 32'h0, 32'h0, "write");
  endtask

  task automatic reg_read(input int target, input int addr, output int status,
                          output logic [31:0] rdata);
    ring_call(request(target, addr, 1'b0), random_word(), status, rdata);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // assert at a random point of the cycle, hold for the minimum length
  task automatic pulse_resets(input bit core, input bit ring);
    #(below(1000) * clk_ns / 1000.0);
    if (core) begin
      rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    fork
      wait_clk(32);
      wait_ring(5);
    join
    #(below(1000) * clk_ns / 1000.0);
    if (core) begin
      rst_n = 1'b1;
      core_release_time = $realtime;
    end
    if (ring) begin
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic receiver_reset();
    rx_reset = 1'b1;
    wait_clk(8 + below(24));
    rx_reset = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // cases

  int translators_read;

  task automatic wait_for(input string what, input longint limit_cycles, ref int counter,
                          input int target);
    longint start;
    start = clk_cycle;
    while (counter < target) begin
      @(posedge clk);
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("timeout waiting for %s: %0d of %0d", what, counter, target));
        return;
      end
    end
  endtask

  task automatic wait_receiver_idle();
    longint start;
    start = clk_cycle;
    while (rx_fill != 0 || rx_owed != 0 || le_credit === 1'b1) begin
      @(posedge clk);
      if (clk_cycle - start > 100000) begin
        fail("timeout waiting for the receiver to drain");
        return;
      end
    end
    wait_clk(8);
  endtask

  task automatic ring_group(input int first, input int count, input string where);
    logic [95:0] reply;
    for (int i = first; i < first + count; i++) begin
      reply = reply_mem[i];
      ring_check(ring_mem[i][63:32], ring_mem[i][31:0], int'(reply[95:64]), reply[63:32],
                 reply[31:0], $sformatf("%s request %0d", where, i));
    end
  endtask

  task automatic load_phase(input string folder);
    for (int i = 0; i < 16; i++) begin
      size_mem[i] = 32'h0;
    end
    $readmemh({folder, "/sizes.memh"}, size_mem);
    $readmemh({folder, "/ring.memh"}, ring_mem);
    $readmemh({folder, "/replies.memh"}, reply_mem);
    $readmemh({folder, "/stream.memh"}, stream_mem);
    if (TRANSLATORS == 1 && size_mem[SZ_EXPECT_ONE] != 0) begin
      $readmemh({folder, "/expect_t1.memh"}, expect_mem);
    end else begin
      $readmemh({folder, "/expect.memh"}, expect_mem);
    end
    stream_count = int'(size_mem[SZ_STREAM]);
    expect_count = int'(size_mem[SZ_EXPECT]);
    sent_count = 0;
    received_count = 0;
    results_seen = 0;
    if (test_name == "credit") begin
      find_lane_work();
    end
  endtask

  // Lanes with entries on the slot of each CLOSE since its last CLOSE. Only SOURCEs and
  // CLOSEs are read, which is all that the credit case holds.
  task automatic find_lane_work();
    bit [5:0] open_lanes [8];
    logic [127:0] header;
    int beat;
    int list_beat;
    int count;
    int slot;
    foreach (open_lanes[i]) begin
      open_lanes[i] = '0;
    end
    result_closes = 0;
    beat = 0;
    while (beat < stream_count) begin
      header = stream_mem[beat][127:0];
      if (stream_mem[beat][128] && header[1:0] == 2'd1) begin
        list_beat = beat + 3;
        for (int lane = 0; lane < 6; lane++) begin
          count = int'(header[8 * lane + 32 +: 6]);
          for (int i = 0; i < count && i < 32; i++) begin
            slot = int'(stream_mem[list_beat + i / 16][8 * (i % 16) + 5 +: 3]);
            open_lanes[slot][lane] = 1'b1;
          end
          list_beat += (count + 15) / 16;
        end
        beat = list_beat;
      end else if (stream_mem[beat][128] && header[1:0] == 2'd2) begin
        if (result_closes < RESULT_MAX) begin
          result_lanes[result_closes] = open_lanes[header[10:8]];
        end
        open_lanes[header[10:8]] = '0;
        result_closes++;
        beat++;
      end else begin
        beat++;
      end
    end
    if (3 * result_closes != expect_count) begin
      fail($sformatf("%0d CLOSEs in the stream for %0d result beats", result_closes,
                     expect_count));
    end
  endtask

  task automatic check_interval(input string where);
    int first;
    int last;
    int limit;
    longint span;
    int interval;
    first = int'(size_mem[SZ_WINDOW_FIRST]);
    last = int'(size_mem[SZ_WINDOW_LAST]);
    limit = int'(TRANSLATORS == 1 ? size_mem[SZ_LIMIT_ONE] : size_mem[SZ_LIMIT_TWO]);
    if (last >= results_seen || last <= first) begin
      fail($sformatf("%s: results %0d to %0d not seen", where, first, last));
      return;
    end
    span = header_cycle[last] - header_cycle[first];
    interval = int'((span + longint'((last - first) / 2)) / longint'(last - first));
    $display("%s: %0d results from %0.1f to %0.1f ns, %0d cycles apart (limit %0d)", where,
             last - first, header_time[first], header_time[last], interval, limit);
    if (span > longint'(limit) * longint'(last - first)) begin
      fail($sformatf("%s: results %0d cycles apart, limit %0d", where, interval, limit));
    end
    if (test_name == "workload") begin
      $display("FIGURE box_interval_cycles %0d", interval);
      $display("FIGURE steady_start_ns %0d", longint'(header_time[first]));
      $display("FIGURE steady_end_ns %0d", longint'(header_time[last]));
    end
  endtask

  // one phase, ended early by a core reset
  task automatic run_phase(input string folder, input bit after_reset, output bit reset_ended);
    int ring_count;
    int final_count;
    int mid_count;
    int pre_count;
    int event_kind;
    bit whole;
    bit final_done;
    int trigger;

    ring_count = int'(size_mem[SZ_RING]);
    final_count = int'(size_mem[SZ_FINAL]);
    mid_count = int'(size_mem[SZ_MID]);
    pre_count = ring_count - mid_count - final_count;
    event_kind = int'(size_mem[SZ_EVENT]);
    rx_stall = size_mem[SZ_STALL] != 0;
    reset_ended = 1'b0;
    final_done = 1'b0;
    $display("phase %s: %0d requests, %0d beats in, %0d beats out, event %0d", folder,
             ring_count, stream_count, expect_count, event_kind);

    // the lanes are stopped after a reset, so traffic may start with the configuration
    if (after_reset) begin
      send_enable = 1'b1;
    end
    ring_group(0, pre_count, folder);
    send_enable = 1'b1;
    $display("configured at %0.1f ns", $realtime);

    if (event_kind != EVENT_NONE) begin
      trigger = int'(size_mem[SZ_TRIGGER_RECEIVED]);
      // a stalled receiver gets fewer beats when the engine keeps credits back
      if (rx_stall && trigger > LE_CREDITS - credit_reserve) begin
        trigger = LE_CREDITS - credit_reserve;
      end
      wait_for("the event's output beats", 60000, received_count, trigger);
      wait_for("the event's input beats", 60000, sent_count, int'(size_mem[SZ_TRIGGER_SENT]));
      whole = size_mem[SZ_TRIGGER_RECEIVED] == size_mem[SZ_EXPECT] &&
              size_mem[SZ_TRIGGER_SENT] == size_mem[SZ_STREAM];
      if (whole) begin
        wait_receiver_idle();
        ring_group(ring_count - final_count, final_count, folder);
        final_done = 1'b1;
      end
      if (event_kind == EVENT_MID_REQUESTS) begin
        wait_clk(4000);
      end else begin
        wait_clk(below(40));
      end
      case (event_kind)
        EVENT_RX_RESET: begin
          $display("receiver reset after %0d beats", received_count);
          receiver_reset();
        end
        EVENT_RING_RESET: begin
          $display("ring reset after %0d beats", received_count);
          pulse_resets(1'b0, 1'b1);
        end
        EVENT_CORE_RESET, EVENT_BOTH_RESETS: begin
          $display("core reset%s after %0d beats in, %0d beats out",
                   event_kind == EVENT_BOTH_RESETS ? " with the ring reset" : "", sent_count,
                   received_count);
          reset_ended = 1'b1;
          return;
        end
        EVENT_MID_REQUESTS: begin
          ring_group(pre_count, mid_count, folder);
        end
        EVENT_RELEASE: begin
          $display("receiver released after %0d beats in, %0d beats out", sent_count,
                   received_count);
          release_cycle = clk_cycle;
          release_count = received_count;
          rx_drain = 1'b1;
        end
        default: fail($sformatf("unknown event %0d", event_kind));
      endcase
      rx_stall = 1'b0;
    end

    wait_for("output beats", 200000, received_count, expect_count);
    wait_for("input beats", 100000, sent_count, stream_count);
    if (event_kind == EVENT_RELEASE) begin
      $display("%0d beats out in %0d cycles after the release", received_count - release_count,
               clk_cycle - release_cycle);
      rx_drain = 1'b0;
    end
    if (size_mem[SZ_LIMIT_TWO] != 0) begin
      check_interval(folder);
    end
    if (!final_done) begin
      wait_receiver_idle();
      ring_group(ring_count - final_count, final_count, folder);
    end
    $display("phase done at %0.1f ns", $realtime);
  endtask

  task automatic run_case(input string name);
    string folder;
    string phase_folder;
    int phases;
    bit after_reset;
    bit reset_ended;
    int event_kind;
    folder = {"tests/cases/", name};
    phase_mem[0] = 32'h0;
    $readmemh({folder, "/phases.memh"}, phase_mem);
    phases = int'(phase_mem[0]);
    if (phases == 0) begin
      fail($sformatf("no case in %s", folder));
      return;
    end
    phase_folder = phases == 1 ? folder : {folder, "/p0"};
    load_phase(phase_folder);
    after_reset = 1'b1;
    for (int phase = 0; phase < phases; phase++) begin
      run_phase(phase_folder, after_reset, reset_ended);
      after_reset = reset_ended;
      if (phase + 1 < phases) begin
        phase_folder = $sformatf("%s/p%0d", folder, phase + 1);
      end
      if (reset_ended) begin
        // the next phase is offered from inside the reset on
        event_kind = int'(size_mem[SZ_EVENT]);
        fork
          pulse_resets(1'b1, event_kind == EVENT_BOTH_RESETS);
          begin
            wait_clk(3);
            send_enable = 1'b0;
            if (phase + 1 < phases) begin
              load_phase(phase_folder);
            end
            send_enable = 1'b1;
          end
        join
        if (phase + 1 == phases) begin
          fail("a case ends in a reset");
        end
      end else if (phase + 1 < phases) begin
        send_enable = 1'b0;
        load_phase(phase_folder);
      end
    end
    send_enable = 1'b0;
  endtask

  // With credits kept free (+credit_reserve) the merge stops one level higher, so the
  // levels that must be reached move up with it.
  task automatic credit_summary();
    for (int level = 0; level <= 3; level++) begin
      $display("FIGURE credit_level_%0d_cycles %0d", level, level_cycles[level]);
    end
    $display("results checked with entries of lanes 0 to 5: %0d %0d %0d %0d %0d %0d",
             lane_results[0], lane_results[1], lane_results[2], lane_results[3], lane_results[4],
             lane_results[5]);
    for (int lane = 0; lane < 6; lane++) begin
      if (lane_results[lane] == 0) begin
        fail($sformatf("no checked result carried entries of lane %0d", lane));
      end
    end
    for (int level = credit_reserve; level <= credit_reserve + 2; level++) begin
      if (level_cycles[level] == 0) begin
        fail($sformatf("the link never held %0d credits while results were due", level));
      end
    end
  endtask

  task automatic check_info();
    int status;
    logic [31:0] rdata;
    reg_read(7, 0, status, rdata);
    translators_read = int'(rdata[13:12]);
    if (status != ST_OK || rdata[7:0] !== 8'(engine_version) || rdata[11:8] != 4'd6 ||
        translators_read != TRANSLATORS) begin
      fail($sformatf("ENGINE_INFO %08h, status %0d, expected version %0d", rdata, status,
                     engine_version));
    end
    for (int lane = 0; lane < 6; lane++) begin
      reg_read(lane, 0, status, rdata);
      if (status != ST_OK ||
          rdata !== (32'(lane) | 32'(TRANSLATORS) << 4 | 32'(lane_version) << 8)) begin
        fail($sformatf("LANE_INFO of lane %0d is %08h, status %0d, expected version %0d", lane,
                       rdata, status, lane_version));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // register ring around resets

  logic [63:0] known_word;
  int sweep_word;

  // reset during a TABLE_HI write (write_op) or a TABLE_LO read, delay steps after the header
  task automatic ring_reset_step(input bit core, input bit ring, input bit write_op,
                                 input int delay, input realtime step);
    int id;
    int outcome;
    int status;
    logic [31:0] reply;
    logic [31:0] rdata;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] address;
    logic [63:0] new_word;
    bit replied;

    new_word = {random_word(), random_word()};
    reg_write(2, 4, 32'h500 | 32'(sweep_word), ST_OK);
    if (write_op) begin
      reg_write(2, 5, new_word[31:0], ST_OK);
    end
    ring_send(request(2, write_op ? 6 : 5, write_op), write_op ? new_word[63:32] : 32'h0, id);
    while (last_sent_id != id) begin
      @(posedge ring_clk);
    end
    // the header is sampled at the next edge
    @(posedge ring_clk);
    #(delay * step + below(1000) * step / 1000.0);
    pulse_resets(core, ring);

    ring_wait(id, 600, outcome, reply, rdata);
    replied = outcome == GOT_REPLY;
    if (core && !ring && !replied) begin
      fail($sformatf("core reset %0d steps into a request: no reply", delay));
    end
    if (replied && reply[25:24] == 2'(ST_OK) && !write_op && rdata !== known_word[31:0]) begin
      fail($sformatf("TABLE_LO read around a reset returned %08h, expected %08h", rdata,
                     known_word[31:0]));
    end
    if (replied && reply[25:24] == 2'(ST_ERROR)) begin
      fail($sformatf("ERROR reply %08h around a reset", reply));
    end

    // the word address moves at most once, and a core reset clears it
    reg_read(2, 4, status, address);
    if (core) begin
      if (address !== 32'h0) begin
        fail($sformatf("TABLE_ADDR %08h after a core reset", address));
      end
    end else if (address !== (32'h500 | 32'(sweep_word)) &&
                 !(write_op && address === (32'h500 | 32'(sweep_word + 1)))) begin
      fail($sformatf("TABLE_ADDR %08h after a ring reset, word %0d", address, sweep_word));
    end
    reg_write(2, 4, 32'h500 | 32'(sweep_word), ST_OK);
    reg_read(2, 5, status, low);
    reg_read(2, 6, status, high);
    if ({high, low} !== known_word && !(write_op && {high, low} === new_word)) begin
      fail($sformatf("table word %016h after a reset, before %016h, written %016h",
                     {high, low}, known_word, new_word));
    end
    if (!core && write_op && ((address[7:0] != 8'(sweep_word)) != ({high, low} === new_word))) begin
      fail("TABLE_HI write and its address step disagree after a ring reset");
    end
    if (core && write_op && replied && reply[25:24] == 2'(ST_OK) && {high, low} !== new_word) begin
      fail("TABLE_HI write answered OK did not take effect");
    end
    known_word = {high, low};
  endtask

  task automatic ring_tests();
    int status;
    int id;
    int outcome;
    logic [31:0] rdata;
    logic [31:0] reply;
    longint start;
    int span;
    realtime step;
    int steps;
    int first_id;

    check_info();

    // passing packets around requests for this node
    pass_enable = 1'b1;
    for (int i = 0; i < 40; i++) begin
      reg_write(i % 6, 2, random_word(), ST_OK);
    end
    pass_enable = 1'b0;

    // requests while the core is in reset get NOT_SERVED in their place
    rst_n = 1'b0;
    wait_ring(6);
    pass_enable = 1'b1;
    for (int i = 0; i < 6; i++) begin
      ring_send(request(i, 1, i[0]), 32'h1, id);
      ring_wait(id, 200, outcome, reply, rdata);
      if (outcome != GOT_REPLY || reply[25:24] != 2'(ST_NOT_SERVED) || !reply_in_place[id]) begin
        fail($sformatf("request during a core reset: outcome %0d reply %08h", outcome, reply));
      end
    end
    wait_clk(40);
    pass_enable = 1'b0;
    rst_n = 1'b1;
    core_release_time = $realtime;
    reg_write(3, 1, 32'h0, ST_OK);

    // a second request while one is served
    ring_send(request(7, 0, 1'b0), 32'h0, first_id);
    ring_send(request(5, 0, 1'b0), 32'h0, id);
    ring_wait(id, 600, outcome, reply, rdata);
    if (outcome != GOT_REPLY || reply[25:24] != 2'(ST_NOT_SERVED) || !reply_in_place[id]) begin
      fail($sformatf("request during another: outcome %0d reply %08h", outcome, reply));
    end
    ring_wait(first_id, 600, outcome, reply, rdata);
    if (outcome != GOT_REPLY || reply[25:24] != 2'(ST_OK) || rdata[11:8] != 4'd6) begin
      fail($sformatf("request served during another: outcome %0d reply %08h %08h", outcome,
                     reply, rdata));
    end

    // how long a table read takes, for the sweeps
    sweep_word = 17;
    known_word = {random_word(), random_word()};
    reg_write(2, 4, 32'h500 | 32'(sweep_word), ST_OK);
    reg_write(2, 5, known_word[31:0], ST_OK);
    reg_write(2, 6, known_word[63:32], ST_OK);
    reg_write(2, 4, 32'h500 | 32'(sweep_word), ST_OK);
    start = ring_cycle;
    reg_read(2, 5, status, rdata);
    span = int'(ring_cycle - start);
    if (rdata !== known_word[31:0]) begin
      fail($sformatf("table read %08h, expected %08h", rdata, known_word[31:0]));
    end
    step = ring_ns > 2.0 * clk_ns ? ring_ns : clk_ns;
    steps = int'(span * ring_ns / step) + 4;
    $display("table read took %0d ring cycles; sweeping %0d steps of %0.3f ns", span, steps,
             step);

    // resets in every phase of a write and a read
    for (int kind = 0; kind < 3; kind++) begin
      for (int write_op = 0; write_op < 2; write_op++) begin
        $display("resets (core %0d, ring %0d) during a table %0s at %0.1f ns", kind != 1, kind != 0,
                 write_op != 0 ? "write" : "read", $realtime);
        for (int delay = 0; delay < steps; delay++) begin
          ring_reset_step(kind != 1, kind != 0, write_op[0], delay, step);
        end
      end
    end
    $display("%0d NOT_SERVED replies in place, %0d after service began, %0d packets passed",
             in_place_count, served_not_served, pass_count);
    check_info();
  endtask

  // ---------------------------------------------------------------------------
  // main sequence

  initial begin
    string name;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_grace=%d", reset_grace));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("credit_reserve=%d", credit_reserve));
    void'($value$plusargs("lane_version=%d", lane_version));
    void'($value$plusargs("engine_version=%d", engine_version));
    void'($value$plusargs("max_failures=%d", max_failures));
    wait (clocks_ready);
    rng_state = 64'h9E3779B97F4A7C15 ^ longint'(seed) * 64'h2545F4914F6CDD1D;
    fail_count = 0;
    checks_on = 1'b0;
    clk_cycle = 0;
    ring_cycle = 0;
    core_low_clk = 0;
    core_high_clk = 0;
    le_held_known = 1'b0;
    core_low_ring = 0;
    ring_low_ring = 0;
    since_ring_release = 0;
    core_release_time = 0.0;
    send_enable = 1'b0;
    sent_count = 0;
    stream_count = 0;
    expect_count = 0;
    received_count = 0;
    results_seen = 0;
    send_gap_percent = 20;
    rx_reset = 1'b0;
    rx_stall = 1'b0;
    rx_consume_percent = 70;
    rx_vary = 1'b0;
    rx_drain = 1'b0;
    drain_owed = 0;
    rx_fill = 0;
    rx_owed = 0;
    rx_tx_seen = 1'b0;
    rx_up_seen = 1'b0;
    ring_latency = -1;
    next_id = 0;
    last_sent_id = -1;
    send_state = 0;
    send_gap = 0;
    send_gap_max = 4;
    pass_enable = 1'b0;
    pass_count = 0;
    in_place_count = 0;
    served_not_served = 0;
    out_state = 0;
    sweep_word = 0;
    known_word = 64'h0;
    translators_read = 0;
    rx_burst = 1'b0;
    rx_hold = -1;
    rx_idle = 0;
    result_closes = 0;
    result_good = 1'b0;
    foreach (level_cycles[i]) begin
      level_cycles[i] = 0;
    end
    foreach (lane_results[i]) begin
      lane_results[i] = 0;
    end

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    mp_valid = 1'b0;
    mp_first = 1'b0;
    mp_data = 128'h0;
    le_credit = 1'b0;
    le_rx_up = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 29'h0;

    case (test_name)
      "workload": begin
        send_gap_percent = 10;
        rx_consume_percent = 90;
      end
      "random": begin
        send_gap_percent = below(50);
        rx_vary = 1'b1;
        send_gap_max = 8;
      end
      "credit": begin
        send_gap_percent = 5;
        rx_burst = 1'b1;
      end
      default: begin
        send_gap_percent = 5 + below(30);
        rx_vary = 1'b1;
      end
    endcase
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns, TRANSLATORS %0d", test_name,
             seed, clk_ns, ring_ns, TRANSLATORS);
    $display("versions: lane %0d, engine %0d", lane_version, engine_version);

    // both resets at their minimum length from the start state
    wait_clk(2);
    fork
      wait_clk(32);
      wait_ring(5);
    join
    checks_on = 1'b1;
    wait_clk(1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release_time = $realtime;

    // ring latency from one passing packet
    wait_ring(6);
    push_passing_packet();
    while (ring_latency < 0) begin
      @(posedge ring_clk);
      if (ring_cycle > 400) begin
        fail("no packet came out of the ring node");
        finish_bench();
      end
    end

    case (test_name)
      "workload": begin
        check_info();
        $display("FIGURE translators %0d", translators_read);
        run_case("workload");
      end
      "random": begin
        pass_enable = 1'b1;
        run_case($sformatf("random_%0d", seed));
      end
      "directed", "reset_core", "reset_link": begin
        pass_enable = 1'b1;
        run_case(test_name);
      end
      "regs": begin
        pass_enable = 1'b1;
        check_info();
        run_case("regs");
      end
      "credit": begin
        pass_enable = 1'b1;
        run_case("credit");
        credit_summary();
      end
      "ring": ring_tests();
      "case": begin
        void'($value$plusargs("case=%s", name));
        pass_enable = 1'b1;
        run_case(name);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    if (send_queue.size() != 0 || served.size() != 0) begin
      fail("ring requests left without a reply");
    end
    $display("%0d results checked in the last phase, %0d ring packets passed, %0.1f us", results_seen,
             pass_count, $realtime / 1000.0);
    finish_bench();
  end

endmodule
