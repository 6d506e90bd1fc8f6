// One register and one gate beside a lane
module pwt_engine(clk, mp_valid, le_valid);
  input clk;
  input mp_valid;
  output le_valid;
  wire _1_;
  wire _2_;
  DFFHQNx1_ASAP7_75t_L \u_broadcast.column_valid[0]$_DFF_P_  (
    .QN(_1_),
    .CLK(clk),
    .D(_2_)
  );
  INVx1_ASAP7_75t_L _3_ (
    .Y(_2_),
    .A(mp_valid)
  );
  pwt_lane u_lane_xpos (
    .clk(clk),
    .bc_valid(_1_),
    .lc_valid(le_valid)
  );
endmodule
