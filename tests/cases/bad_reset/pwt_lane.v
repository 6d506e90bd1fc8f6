// A lane reduced to its qualifying outputs, each from a flop with a synchronous reset
module pwt_lane (clk,
    rst_n,
    bc_credit,
    lc_valid,
    cfg_ready);
 input clk;
 input rst_n;
 output bc_credit;
 output lc_valid;
 output cfg_ready;

 wire held;

 AND2x2_ASAP7_75t_L hold_low (.A(rst_n), .B(bc_credit), .Y(held));
 DFFHQNx1_ASAP7_75t_L credit (.CLK(clk), .D(held), .QN(bc_credit));
 TIELOx1_ASAP7_75t_L valid_tie (.L(lc_valid));
 TIELOx1_ASAP7_75t_L ready_tie (.L(cfg_ready));
endmodule
