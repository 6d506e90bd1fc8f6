// A lane reduced to one input register path: buffers on long wires, far too slow for the core clock,
// and a register on the clock port's own net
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

 wire stage0;
 wire stage1;
 wire stage2;
 wire stage3;
 wire stage4;
 wire stage5;
 wire stage6;
 wire stage7;
 wire stage8;
 wire stage9;
 wire stage10;
 wire stage11;
 wire late;

 BUFx2_ASAP7_75t_L buffer0 (.A(bc_valid), .Y(stage0));
 BUFx2_ASAP7_75t_L buffer1 (.A(stage0), .Y(stage1));
 BUFx2_ASAP7_75t_L buffer2 (.A(stage1), .Y(stage2));
 BUFx2_ASAP7_75t_L buffer3 (.A(stage2), .Y(stage3));
 BUFx2_ASAP7_75t_L buffer4 (.A(stage3), .Y(stage4));
 BUFx2_ASAP7_75t_L buffer5 (.A(stage4), .Y(stage5));
 BUFx2_ASAP7_75t_L buffer6 (.A(stage5), .Y(stage6));
 BUFx2_ASAP7_75t_L buffer7 (.A(stage6), .Y(stage7));
 BUFx2_ASAP7_75t_L buffer8 (.A(stage7), .Y(stage8));
 BUFx2_ASAP7_75t_L buffer9 (.A(stage8), .Y(stage9));
 BUFx2_ASAP7_75t_L buffer10 (.A(stage9), .Y(stage10));
 BUFx2_ASAP7_75t_L buffer11 (.A(stage10), .Y(stage11));
 DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(stage11), .QN(late));
 INVx2_ASAP7_75t_L drive (.A(late), .Y(lc_valid));
endmodule
