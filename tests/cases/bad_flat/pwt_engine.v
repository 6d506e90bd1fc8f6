// The engine's ports around six reduced lanes. The path from the engine's register into
// each lane misses the core clock, which only flat timing sees.
module pwt_engine (clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    mp_valid,
    mp_first,
    mp_data,
    mp_ready,
    le_valid,
    le_first,
    le_data,
    le_credit,
    le_tx_up,
    le_rx_up,
    ring_in_valid,
    ring_in_data,
    ring_out_valid,
    ring_out_data,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input mp_valid;
 input mp_first;
 input [127:0] mp_data;
 output mp_ready;
 output le_valid;
 output le_first;
 output [127:0] le_data;
 input le_credit;
 output le_tx_up;
 input le_rx_up;
 input ring_in_valid;
 input [31:0] ring_in_data;
 output ring_out_valid;
 output [31:0] ring_out_data;
 input scan_en;
 input test_mode;
 input [28:0] scan_in;
 output [28:0] scan_out;

 wire launch;
 wire [5:0] returned;

 assign mp_ready = 1'b0;
 assign le_first = 1'b0;
 assign le_data = 128'd0;
 assign le_tx_up = 1'b0;
 assign ring_out_data = 32'd0;
 assign scan_out = 29'd0;
 DFFHQNx1_ASAP7_75t_L take (.CLK(clk), .D(launch), .QN(launch));
 DFFHQNx1_ASAP7_75t_L give (.CLK(clk), .D(returned[0]), .QN(le_valid));
 // The ring's register, which gives the ring clock a register of the engine's own
 DFFHQNx1_ASAP7_75t_L ring_hold (.CLK(ring_clk), .D(ring_in_valid), .QN(ring_out_valid));
 pwt_lane u_lane_xpos (.clk(clk), .bc_valid(launch), .lc_valid(returned[0]));
 pwt_lane u_lane_xneg (.clk(clk), .bc_valid(launch), .lc_valid(returned[1]));
 pwt_lane u_lane_ypos (.clk(clk), .bc_valid(launch), .lc_valid(returned[2]));
 pwt_lane u_lane_yneg (.clk(clk), .bc_valid(launch), .lc_valid(returned[3]));
 pwt_lane u_lane_zpos (.clk(clk), .bc_valid(launch), .lc_valid(returned[4]));
 pwt_lane u_lane_zneg (.clk(clk), .bc_valid(launch), .lc_valid(returned[5]));
endmodule
