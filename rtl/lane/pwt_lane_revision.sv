// Version of the lane, from a pair of tie cells a bit
module pwt_lane_revision #(
  parameter logic [7:0] VERSION = 8'h01
) (
  output logic [7:0] version
);

  // A metal-only revision moves a bit's net to the other cell of its pair, so
  // both cells and their nets must survive synthesis and layout.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    (* dont_touch = "true" *) logic high;
    (* dont_touch = "true" *) logic low;

    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_low (.L(low));

    assign version[index] = VERSION[index] ? high : low;
  end

endmodule
