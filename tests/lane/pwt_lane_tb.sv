// Lane smoke test: loads the tables over the register port, plays a stream
// written by lane_case.py and compares every contribution beat with the
// reference model. +dir=PATH names the case folder.
`timescale 1ns/1ps
module pwt_lane_tb;
  import pwt_lane_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bc_valid = 1'b0;
  logic         bc_first = 1'b0;
  logic [127:0] bc_data = '0;
  logic         bc_credit;
  logic         lc_valid;
  logic [127:0] lc_data;
  logic         lc_credit = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ready;
  logic         cfg_error;
  logic [31:0]  cfg_rdata;
  logic [2:0]   lane_id = '0;
  logic [3:0]   scan_out;

  pwt_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(bc_valid),
    .bc_first(bc_first),
    .bc_data(bc_data),
    .bc_credit(bc_credit),
    .lc_valid(lc_valid),
    .lc_data(lc_data),
    .lc_credit(lc_credit),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .lane_id(lane_id),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #0.5 clk = !clk;

  string        dir;
  logic [63:0]  tables [6 * 256];
  logic [128:0] stream [4096];
  logic [127:0] expected [1024];
  logic [31:0]  params [7];
  int           errors = 0;
  longint       cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // register access
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic error, output logic [31:0] rdata);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    do @(posedge clk); while (!cfg_ready);
    error = cfg_error;
    rdata = cfg_rdata;
  endtask

  task automatic expect_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                               input logic error, input logic [31:0] rdata, input logic [31:0] mask);
    logic        got_error;
    logic [31:0] got_data;
    access(write, addr, data, got_error, got_data);
    if (got_error !== error || ((got_data ^ rdata) & mask) != 0) begin
      $display("register %02x %s: error %0d data %08x, expected %0d %08x", addr, write ? "write" : "read",
               got_error, got_data, error, rdata);
      errors++;
    end
  endtask

  // broadcast side: one beat per credit
  int beats_sent = 0;
  int bc_credits = 0;
  bit streaming = 0;

  always @(posedge clk) begin
    automatic int credits = bc_credits + int'(bc_credit);
    if (streaming && credits > 0 && beats_sent < int'(params[0])) begin
      bc_valid <= 1'b1;
      bc_first <= stream[beats_sent][128];
      bc_data <= stream[beats_sent][127:0];
      beats_sent <= beats_sent + 1;
      credits--;
    end else begin
      bc_valid <= 1'b0;
    end
    bc_credits <= credits;
  end

  // engine side: four initial credits after the first bc_credit, then one
  // back three cycles after each beat
  int   beats_seen = 0;
  bit   lane_up = 0;
  int   credits_owed = 0;
  logic [3:0] returning = '0;
  longint headers [400];

  always @(posedge clk) begin
    automatic int owed = credits_owed + int'(returning[3]) + ((bc_credit && !lane_up) ? LC_DEPTH : 0);
    returning <= {returning[2:0], lc_valid};
    lane_up <= lane_up || bc_credit;
    lc_credit <= owed > 0;
    credits_owed <= owed > 0 ? owed - 1 : 0;
    if (lc_valid) begin
      if (beats_seen % 3 == 0) begin
        headers[beats_seen / 3] = cycle;
      end
      if (lc_data !== expected[beats_seen]) begin
        $display("beat %0d: %032x, expected %032x", beats_seen, lc_data, expected[beats_seen]);
        errors++;
      end
      beats_seen <= beats_seen + 1;
    end
  end

  initial begin
    logic        error;
    logic [31:0] value;
    int          results;
    int          period;

    if (!$value$plusargs("dir=%s", dir)) dir = "build/lane-rtl/basic";
    $readmemh({dir, "/tables.memh"}, tables);
    $readmemh({dir, "/stream.memh"}, stream);
    $readmemh({dir, "/expect", TRANSLATORS == 1 ? "1" : "2", ".memh"}, expected);
    $readmemh({dir, "/params", TRANSLATORS == 1 ? "1" : "2", ".memh"}, params);
    lane_id = params[3][2:0];
    results = int'(params[1]) / 3;
    if (params[0] == 0) begin
      $display("no stream in %s", dir);
      errors++;
    end

    repeat (40) @(negedge clk);
    if ($isunknown({bc_credit, lc_valid, lc_data, cfg_ready, cfg_error, cfg_rdata, scan_out})) begin
      $display("unknown output in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // identity, tables, shifts
    expect_access(0, REG_LANE_INFO, 0, 0, {16'd0, LANE_VERSION, 2'd0, 2'(TRANSLATORS), 1'b0, lane_id}, '1);
    for (int t = 0; t < 6; t++) begin
      expect_access(1, REG_TABLE_ADDR, t << 8, 0, 0, '1);
      for (int w = 0; w < 256; w++) begin
        expect_access(1, REG_TABLE_LO, tables[256 * t + w][31:0], 0, 0, '1);
        expect_access(1, REG_TABLE_HI, tables[256 * t + w][63:32], 0, 0, '1);
      end
    end
    expect_access(1, REG_TABLE_ADDR, 3 << 8 | 255, 0, 0, '1);
    expect_access(0, REG_TABLE_LO, 0, 0, tables[3 * 256 + 255][31:0], '1);
    expect_access(0, REG_TABLE_HI, 0, 0, tables[3 * 256 + 255][63:32], '1);
    expect_access(0, REG_TABLE_ADDR, 0, 0, 3 << 8, '1);
    expect_access(1, REG_TABLE_ADDR, 7 << 8, 0, 0, '1);
    expect_access(0, REG_TABLE_LO, 0, 1, 0, '1);
    expect_access(1, REG_SHIFT, params[2], 0, 0, '1);
    expect_access(1, REG_CONTROL, 1, 0, 0, '1);
    expect_access(1, REG_SHIFT, 0, 1, 0, '1);
    expect_access(0, REG_STATUS, 0, 0, 32'h210, '1);
    expect_access(1, REG_STATUS, 32'h10, 0, 0, '1);
    expect_access(0, REG_SHIFT, 0, 0, params[2], '1);
    expect_access(0, 8'h08, 0, 1, 0, '1);

    // stream
    streaming = 1;
    fork
      begin
        wait (beats_seen == int'(params[1]));
        repeat (50) @(posedge clk);
      end
      begin
        repeat (40000 * (results + 2)) @(posedge clk);
        $display("time-out: %0d of %0d beats sent, %0d of %0d received", beats_sent, params[0], beats_seen, params[1]);
        errors++;
      end
    join_any
    disable fork;

    // end state, once the SOURCEs after the last CLOSE are done
    for (int i = 0; i < 1000; i++) begin
      access(0, REG_STATUS, 0, error, value);
      if (value[9:8] == 2'b10) break;
      repeat (20) @(posedge clk);
    end
    expect_access(0, REG_COUNT, 0, 0, params[4], '1);
    expect_access(0, REG_STATUS, 0, 0, {22'd0, 1'b1, 1'b0, 3'd0, params[5][4:0]}, '1);

    // throughput between result headers
    if (params[6] != 0) begin
      for (int i = 1; i < results; i++) begin
        $display("result %0d header after %0d cycles", i, headers[i] - headers[i - 1]);
      end
      period = TRANSLATORS == 1 ? 2048 : 1024;
      for (int i = 3; i < results; i++) begin
        if (headers[i] - headers[i - 1] != period) begin
          errors++;
        end
      end
    end

    $display("%0d results, %0d beats compared, %0d errors", results, beats_seen, errors);
    if (errors == 0) $display("LANE PASS");
    else $display("LANE FAIL");
    $finish;
  end

endmodule
