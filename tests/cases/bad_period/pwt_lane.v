// A lane reduced to one register path behind its own clock tree. The tree and the path fit a core
// clock of 909 ps and miss one of 833 ps.
module pwt_lane (bc_credit,
    bc_first,
    bc_valid,
    cfg_error,
    cfg_ready,
    cfg_valid,
    cfg_write,
    clk,
    lc_credit,
    lc_valid,
    rst_n,
    scan_en,
    test_mode,
    bc_data,
    cfg_addr,
    cfg_rdata,
    cfg_wdata,
    lane_id,
    lc_data,
    scan_in,
    scan_out);
 output bc_credit;
 input bc_first;
 input bc_valid;
 output cfg_error;
 output cfg_ready;
 input cfg_valid;
 input cfg_write;
 input clk;
 input lc_credit;
 output lc_valid;
 input rst_n;
 input scan_en;
 input test_mode;
 input [127:0] bc_data;
 input [7:0] cfg_addr;
 output [31:0] cfg_rdata;
 input [31:0] cfg_wdata;
 input [2:0] lane_id;
 output [127:0] lc_data;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clock0;
 wire clock1;
 wire clock2;
 wire clock3;
 wire clock4;
 wire clock5;
 wire start;
 wire stage0;
 wire stage1;
 wire stage2;
 wire stage3;
 wire stage4;
 wire stage5;
 wire late;

 BUFx2_ASAP7_75t_L clock_buffer0 (.A(clk), .Y(clock0));
 BUFx2_ASAP7_75t_L clock_buffer1 (.A(clock0), .Y(clock1));
 BUFx2_ASAP7_75t_L clock_buffer2 (.A(clock1), .Y(clock2));
 BUFx2_ASAP7_75t_L clock_buffer3 (.A(clock2), .Y(clock3));
 BUFx2_ASAP7_75t_L clock_buffer4 (.A(clock3), .Y(clock4));
 BUFx2_ASAP7_75t_L clock_buffer5 (.A(clock4), .Y(clock5));
 DFFHQNx1_ASAP7_75t_L first (.CLK(clock5), .D(bc_valid), .QN(start));
 DFFHQNx1_ASAP7_75t_L second (.CLK(clock5), .D(stage5), .QN(late));
 BUFx2_ASAP7_75t_L buffer0 (.A(start), .Y(stage0));
 BUFx2_ASAP7_75t_L buffer1 (.A(stage0), .Y(stage1));
 BUFx2_ASAP7_75t_L buffer2 (.A(stage1), .Y(stage2));
 BUFx2_ASAP7_75t_L buffer3 (.A(stage2), .Y(stage3));
 BUFx2_ASAP7_75t_L buffer4 (.A(stage3), .Y(stage4));
 BUFx2_ASAP7_75t_L buffer5 (.A(stage4), .Y(stage5));
 INVx2_ASAP7_75t_L drive (.A(late), .Y(lc_valid));
endmodule
