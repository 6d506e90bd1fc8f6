// Two scan chains of three flops. The middle flop of chain 1 has its scan enable tied low,
// so it takes D in place of SI, which the chain's wiring alone does not show.
module scan_pair (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire low;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L a_0 (.CLK(clk), .D(low), .QN(a0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L a_1 (.CLK(clk), .D(low), .QN(a1), .SE(scan_en), .SI(a0));
 SDFHx1_ASAP7_75t_L a_2 (.CLK(clk), .D(low), .QN(a2), .SE(scan_en), .SI(a1));
 BUFx2_ASAP7_75t_L a_out (.A(a2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L b_0 (.CLK(clk), .D(low), .QN(b0), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L b_1 (.CLK(clk), .D(low), .QN(b1), .SE(low), .SI(b0));
 SDFHx1_ASAP7_75t_L b_2 (.CLK(clk), .D(low), .QN(b2), .SE(scan_en), .SI(b1));
 INVx2_ASAP7_75t_SL b_out (.A(b2), .Y(scan_out[1]));
endmodule
