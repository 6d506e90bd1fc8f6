// Narrowing of a 40-bit complex sum to complex16, shift then saturate
module pwt_narrow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_re,
  input  logic [39:0] in_im,
  input  logic [4:0]  shift,
  output logic        out_valid,
  output logic [31:0] out,
  output logic        out_sat
);

  logic signed [39:0] re_shifted;
  logic signed [39:0] im_shifted;
  logic               re_clip;
  logic               im_clip;
  logic [15:0]        re_narrow;
  logic [15:0]        im_narrow;

  // arithmetic shift
  assign re_shifted = $signed(in_re) >>> shift;
  assign im_shifted = $signed(in_im) >>> shift;

  // saturate to 16 bits
  assign re_clip = !((&re_shifted[39:15]) || !(|re_shifted[39:15]));
  assign im_clip = !((&im_shifted[39:15]) || !(|im_shifted[39:15]));
  assign re_narrow = re_clip ? {re_shifted[39], {15{!re_shifted[39]}}} : re_shifted[15:0];
  assign im_narrow = im_clip ? {im_shifted[39], {15{!im_shifted[39]}}} : im_shifted[15:0];

  // output register
  always_ff @(posedge clk) begin
    out <= {im_narrow, re_narrow};
    out_sat <= re_clip || im_clip;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
