// The engine's ports around six reduced lanes, its own registers behind a clock tree about as long
// as the lanes'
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
 wire ring_tree;
 wire ring_stage0;
 wire ring_stage1;
 wire ring_stage2;
 wire clock0;
 wire clock1;
 wire clock2;
 wire clock3;
 wire clock4;
 wire clock5;

 assign mp_ready = 1'b0;
 assign le_first = 1'b0;
 assign le_data = 128'd0;
 assign le_tx_up = 1'b0;
 assign ring_out_data = 32'd0;
 assign scan_out = 29'd0;
 BUFx2_ASAP7_75t_L clock_buffer0 (.A(clk), .Y(clock0));
 BUFx2_ASAP7_75t_L clock_buffer1 (.A(clock0), .Y(clock1));
 BUFx2_ASAP7_75t_L clock_buffer2 (.A(clock1), .Y(clock2));
 BUFx2_ASAP7_75t_L clock_buffer3 (.A(clock2), .Y(clock3));
 BUFx2_ASAP7_75t_L clock_buffer4 (.A(clock3), .Y(clock4));
 BUFx2_ASAP7_75t_L clock_buffer5 (.A(clock4), .Y(clock5));
 DFFHQNx1_ASAP7_75t_L take (.CLK(clock5), .D(launch), .QN(launch));
 DFFHQNx1_ASAP7_75t_L give (.CLK(clock5), .D(returned[0]), .QN(le_valid));
 // The ring's register, behind one buffer, which gives the ring clock a register of the engine's own
 BUFx2_ASAP7_75t_L ring_buffer (.A(ring_clk), .Y(ring_tree));
 // The ring's input comes through a few buffers, to hold it past the ring register's tree
 BUFx2_ASAP7_75t_L ring_delay0 (.A(ring_in_valid), .Y(ring_stage0));
 BUFx2_ASAP7_75t_L ring_delay1 (.A(ring_stage0), .Y(ring_stage1));
 BUFx2_ASAP7_75t_L ring_delay2 (.A(ring_stage1), .Y(ring_stage2));
 DFFHQNx1_ASAP7_75t_L ring_hold (.CLK(ring_tree), .D(ring_stage2), .QN(ring_out_valid));
 pwt_lane u_lane_xpos (.clk(clk), .bc_valid(launch), .lc_valid(returned[0]));
 pwt_lane u_lane_xneg (.clk(clk), .bc_valid(launch), .lc_valid(returned[1]));
 pwt_lane u_lane_ypos (.clk(clk), .bc_valid(launch), .lc_valid(returned[2]));
 pwt_lane u_lane_yneg (.clk(clk), .bc_valid(launch), .lc_valid(returned[3]));
 pwt_lane u_lane_zpos (.clk(clk), .bc_valid(launch), .lc_valid(returned[4]));
 pwt_lane u_lane_zneg (.clk(clk), .bc_valid(launch), .lc_valid(returned[5]));
endmodule
