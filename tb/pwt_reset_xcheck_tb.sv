// Control outputs of the engine and its lanes must be known once both resets have acted
`timescale 1ns/10ps
module pwt_reset_xcheck_tb;

  localparam real CLK_NS = 1.0;
  localparam real RING_NS = 10.0;
  localparam int RESET_NS = 60;
  localparam int RUN_CYCLES = 300;
  localparam int CORE_GRACE = 3;
  localparam int LANE_GRACE = 16;
  localparam int RING_GRACE = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic le_credit = 1'b0;

  wire mp_ready;
  wire le_valid;
  wire le_first;
  wire [127:0] le_data;
  wire le_tx_up;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [28:0] scan_out;

  always #(CLK_NS / 2) clk = ~clk;
  always #(RING_NS / 2) ring_clk = ~ring_clk;

  // Idle traffic, a receiver that is up, no test
  pwt_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .mp_valid(1'b0),
    .mp_first(1'b0),
    .mp_data(128'd0),
    .mp_ready(mp_ready),
    .le_valid(le_valid),
    .le_first(le_first),
    .le_data(le_data),
    .le_credit(le_credit),
    .le_tx_up(le_tx_up),
    .le_rx_up(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(29'd0),
    .scan_out(scan_out)
  );

  // Lane outputs that qualify the others, as the engine sees them
  wire [5:0] lane_bc_credit = {dut.u_lane_zneg.bc_credit, dut.u_lane_zpos.bc_credit, dut.u_lane_yneg.bc_credit,
                               dut.u_lane_ypos.bc_credit, dut.u_lane_xneg.bc_credit, dut.u_lane_xpos.bc_credit};
  wire [5:0] lane_lc_valid = {dut.u_lane_zneg.lc_valid, dut.u_lane_zpos.lc_valid, dut.u_lane_yneg.lc_valid,
                              dut.u_lane_ypos.lc_valid, dut.u_lane_xneg.lc_valid, dut.u_lane_xpos.lc_valid};
  wire [5:0] lane_cfg_ready = {dut.u_lane_zneg.cfg_ready, dut.u_lane_zpos.cfg_ready, dut.u_lane_yneg.cfg_ready,
                               dut.u_lane_ypos.cfg_ready, dut.u_lane_xneg.cfg_ready, dut.u_lane_xpos.cfg_ready};

  int core_edges = 0;
  int ring_edges = 0;
  int unknown[string];
  realtime first[string];

  function automatic void report(string name, logic [5:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  // Checks start a few edges into the reset: the engine's outputs register it first, the lanes
  // get it through the engine's reset pipeline and their own pin register
  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (core_edges >= CORE_GRACE) begin
      report("mp_ready", {5'b0, mp_ready});
      report("le_valid", {5'b0, le_valid});
      report("le_tx_up", {5'b0, le_tx_up});
    end
    if (core_edges >= LANE_GRACE) begin
      report("lane bc_credit", lane_bc_credit);
      report("lane lc_valid", lane_lc_valid);
      report("lane cfg_ready", lane_cfg_ready);
    end
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_edges >= RING_GRACE) begin
      report("ring_out_valid", {5'b0, ring_out_valid});
    end
  end

  // The receiver returns its 16 credits once the link is up
  initial begin
    wait (le_tx_up === 1'b1);
    repeat (16) begin
      @(negedge clk) le_credit = 1'b1;
      @(negedge clk) le_credit = 1'b0;
    end
  end

  // Both resets from the start state, released off the clock edges
  initial begin
    #(RESET_NS + 0.3) rst_n = 1'b1;
    #(0.2) ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    foreach (unknown[name]) begin
      $display("XCHECK %s unknown at %0d edges from %0.1f ns", name, unknown[name], first[name]);
    end
    if (unknown.num()) begin
      $error("reset_xcheck: %0d control outputs unknown", unknown.num());
    end
    $display("reset_xcheck: %0d core edges, %0d ring edges, unknown outputs %0d, mp_ready %b, le_tx_up %b",
             core_edges, ring_edges, unknown.num(), mp_ready, le_tx_up);
    $finish;
  end

endmodule
