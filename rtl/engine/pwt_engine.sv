// Translation engine: six direction lanes around the broadcast, the merge
// tree with its output credit link, and the register-ring node. The lanes
// stand in two rows of three on the spine, and the broadcast, merge and
// register bus keep one register per lane column on every spine wire.
module pwt_engine
  import pwt_lane_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic ring_clk,
  input logic ring_rst_n,

  // multipole input, west edge
  input logic mp_valid,
  input logic mp_first,
  input logic [127:0] mp_data,
  output logic mp_ready,

  // local output, east edge
  output logic le_valid,
  output logic le_first,
  output logic [127:0] le_data,
  input logic le_credit,
  output logic le_tx_up,
  input logic le_rx_up,

  // register ring, north edge
  input logic ring_in_valid,
  input logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,

  // test, south edge
  input logic scan_en,
  input logic test_mode,
  input logic [28:0] scan_in,
  output logic [28:0] scan_out
);

  // resets
  logic       core_rst_n;
  logic       ring_side_rst_n;
  logic [2:0] lane_rst_n;

  pwt_engine_reset u_reset (
    .clk,
    .rst_n,
    .ring_clk,
    .ring_rst_n,
    .test_mode,
    .core_rst_n,
    .ring_side_rst_n,
    .lane_rst_n
  );

  // broadcast
  logic [2:0]        bc_valid;
  logic [2:0]        bc_first;
  logic [2:0][127:0] bc_data;
  logic [5:0]        bc_credit;
  logic [5:0]        bc_credit_column;

  pwt_broadcast u_broadcast (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .mp_valid,
    .mp_first,
    .mp_data,
    .mp_ready,
    .bc_valid,
    .bc_first,
    .bc_data,
    .bc_credit,
    .bc_credit_column
  );

  // merge tree and output link
  logic [5:0]        lc_valid;
  logic [5:0][127:0] lc_data;
  logic [5:0]        lc_credit;
  logic              rx_up;
  logic [3:0]        link_stage;
  logic              take;
  logic [4:0]        credit_count;
  logic              credit_in_hand;
  logic              merged_live;
  logic [1:0]        merged_position;
  logic [18:0]       merged_tag_slot;
  logic              merged_saturated;
  logic              merged_mismatch;
  logic [7:0][18:0]  merged_sum;
  logic [1:0]        status_clear;
  logic [1:0]        engine_status;
  logic [15:0]       result_count;

  pwt_merge u_merge (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .lc_valid,
    .lc_data,
    .lc_credit,
    .lane_credit(bc_credit_column),
    .link_stage(link_stage[2:0]),
    .credit_in_hand,
    .take,
    .merged_live,
    .merged_position,
    .merged_tag_slot,
    .merged_saturated,
    .merged_mismatch,
    .merged_sum
  );

  pwt_output_credit u_output_credit (
    .clk,
    .rst_n(core_rst_n),
    .le_credit,
    .le_rx_up,
    .le_tx_up,
    .rx_up,
    .link_stage,
    .take,
    .credit_count,
    .credit_in_hand
  );

  pwt_merge_output u_merge_output (
    .clk,
    .rst_n(core_rst_n),
    .scan_en,
    .link_up(link_stage[3]),
    .merged_live,
    .merged_position,
    .merged_tag_slot,
    .merged_saturated,
    .merged_mismatch,
    .merged_sum,
    .le_valid,
    .le_first,
    .le_data,
    .status_clear,
    .engine_status,
    .result_count
  );

  // register-ring node
  logic        request;
  logic        request_write;
  logic [3:0]  request_target;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        reply_error;
  logic [31:0] reply_data;

  pwt_ring_side u_ring_side (
    .ring_clk,
    .rst_n(ring_side_rst_n),
    .core_rst_n,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data,
    .request,
    .request_write,
    .request_target,
    .request_address,
    .request_data,
    .acknowledge,
    .reply_error,
    .reply_data
  );

  logic [5:0]  access_lanes;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [5:0]  lane_ready;
  logic [5:0]  lane_error;
  logic [31:0] lane_rdata;

  pwt_ring_core u_ring_core (
    .clk,
    .rst_n(core_rst_n),
    .ring_rst_n(ring_side_rst_n),
    .request,
    .request_write,
    .request_target,
    .request_address,
    .request_data,
    .acknowledge,
    .reply_error,
    .reply_data,
    .access_lanes,
    .access_write,
    .access_address,
    .access_data,
    .lane_ready,
    .lane_error,
    .lane_rdata,
    .engine_status,
    .status_clear,
    .credit_count,
    .le_tx_up,
    .rx_up,
    .result_count
  );

  logic [5:0]       cfg_valid;
  logic [2:0]       cfg_write;
  logic [2:0][7:0]  cfg_addr;
  logic [2:0][31:0] cfg_wdata;
  logic [5:0]       cfg_ready;
  logic [5:0]       cfg_error;
  logic [5:0][31:0] cfg_rdata;

  pwt_config_spine u_config_spine (
    .clk,
    .rst_n(core_rst_n),
    .access_lanes,
    .access_write,
    .access_address,
    .access_data,
    .lane_ready,
    .lane_error,
    .lane_rdata,
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_ready,
    .cfg_error,
    .cfg_rdata
  );

  // lanes, upper row +x +y +z and lower row -x -y -z
  pwt_lane u_lane_xpos (
    .clk,
    .rst_n(lane_rst_n[0]),
    .bc_valid(bc_valid[0]),
    .bc_first(bc_first[0]),
    .bc_data(bc_data[0]),
    .bc_credit(bc_credit[0]),
    .lc_valid(lc_valid[0]),
    .lc_data(lc_data[0]),
    .lc_credit(lc_credit[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_ready(cfg_ready[0]),
    .cfg_error(cfg_error[0]),
    .cfg_rdata(cfg_rdata[0]),
    .lane_id(3'd0),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  pwt_lane u_lane_xneg (
    .clk,
    .rst_n(lane_rst_n[0]),
    .bc_valid(bc_valid[0]),
    .bc_first(bc_first[0]),
    .bc_data(bc_data[0]),
    .bc_credit(bc_credit[1]),
    .lc_valid(lc_valid[1]),
    .lc_data(lc_data[1]),
    .lc_credit(lc_credit[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_ready(cfg_ready[1]),
    .cfg_error(cfg_error[1]),
    .cfg_rdata(cfg_rdata[1]),
    .lane_id(3'd1),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  pwt_lane u_lane_ypos (
    .clk,
    .rst_n(lane_rst_n[1]),
    .bc_valid(bc_valid[1]),
    .bc_first(bc_first[1]),
    .bc_data(bc_data[1]),
    .bc_credit(bc_credit[2]),
    .lc_valid(lc_valid[2]),
    .lc_data(lc_data[2]),
    .lc_credit(lc_credit[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_ready(cfg_ready[2]),
    .cfg_error(cfg_error[2]),
    .cfg_rdata(cfg_rdata[2]),
    .lane_id(3'd2),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  pwt_lane u_lane_yneg (
    .clk,
    .rst_n(lane_rst_n[1]),
    .bc_valid(bc_valid[1]),
    .bc_first(bc_first[1]),
    .bc_data(bc_data[1]),
    .bc_credit(bc_credit[3]),
    .lc_valid(lc_valid[3]),
    .lc_data(lc_data[3]),
    .lc_credit(lc_credit[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_ready(cfg_ready[3]),
    .cfg_error(cfg_error[3]),
    .cfg_rdata(cfg_rdata[3]),
    .lane_id(3'd3),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  pwt_lane u_lane_zpos (
    .clk,
    .rst_n(lane_rst_n[2]),
    .bc_valid(bc_valid[2]),
    .bc_first(bc_first[2]),
    .bc_data(bc_data[2]),
    .bc_credit(bc_credit[4]),
    .lc_valid(lc_valid[4]),
    .lc_data(lc_data[4]),
    .lc_credit(lc_credit[4]),
    .cfg_valid(cfg_valid[4]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_ready(cfg_ready[4]),
    .cfg_error(cfg_error[4]),
    .cfg_rdata(cfg_rdata[4]),
    .lane_id(3'd4),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  pwt_lane u_lane_zneg (
    .clk,
    .rst_n(lane_rst_n[2]),
    .bc_valid(bc_valid[2]),
    .bc_first(bc_first[2]),
    .bc_data(bc_data[2]),
    .bc_credit(bc_credit[5]),
    .lc_valid(lc_valid[5]),
    .lc_data(lc_data[5]),
    .lc_credit(lc_credit[5]),
    .cfg_valid(cfg_valid[5]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_ready(cfg_ready[5]),
    .cfg_error(cfg_error[5]),
    .cfg_rdata(cfg_rdata[5]),
    .lane_id(3'd5),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  // The engine's own chains, 24 to 27 on clk and 28 on ring_clk, are
  // stitched after synthesis, so their ports stay open here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] engine_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign engine_scan_in = scan_in[28:24];
  assign scan_out[28:24] = '0;

endmodule
