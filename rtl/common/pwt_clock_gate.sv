// Clock gate wrapper around the kit's integrated clock gate
module pwt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_open,
  output logic gclk
);

  // open while the domain is in reset, so gated flops take their reset
  ICGx1_ASAP7_75t_L u_icg (
    .ENA(enable || reset_open),
    .SE(test_enable),
    .CLK(clk),
    .GCLK(gclk)
  );

endmodule
