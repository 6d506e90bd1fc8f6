// The engine's ports around six reduced lanes. le_valid comes from a flop that holds its own
// output and that no reset reaches, so it stays unknown from the start state.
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

 wire high;

 TIEHIx1_ASAP7_75t_L tie_high (.H(high));
 DFFHQNx1_ASAP7_75t_L ready (.CLK(clk), .D(high), .QN(mp_ready));
 DFFHQNx1_ASAP7_75t_L link (.CLK(clk), .D(high), .QN(le_tx_up));
 DFFHQNx1_ASAP7_75t_L ring (.CLK(ring_clk), .D(high), .QN(ring_out_valid));
 DFFHQNx1_ASAP7_75t_L valid (.CLK(clk), .D(le_valid), .QN(le_valid));
 pwt_lane u_lane_xpos (.clk(clk), .rst_n(rst_n), .bc_credit(), .lc_valid(), .cfg_ready());
 pwt_lane u_lane_xneg (.clk(clk), .rst_n(rst_n), .bc_credit(), .lc_valid(), .cfg_ready());
 pwt_lane u_lane_ypos (.clk(clk), .rst_n(rst_n), .bc_credit(), .lc_valid(), .cfg_ready());
 pwt_lane u_lane_yneg (.clk(clk), .rst_n(rst_n), .bc_credit(), .lc_valid(), .cfg_ready());
 pwt_lane u_lane_zpos (.clk(clk), .rst_n(rst_n), .bc_credit(), .lc_valid(), .cfg_ready());
 pwt_lane u_lane_zneg (.clk(clk), .rst_n(rst_n), .bc_credit(), .lc_valid(), .cfg_ready());
endmodule
