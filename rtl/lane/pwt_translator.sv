// Translator multiply in three stages. Each 16x16 product is split at the
// byte: stage 1 forms the byte products, stage 2 joins them into the full
// product, and stage 3 adds the products, shifts the sum right and saturates
// it to 32 bits.
module pwt_translator #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          e,
  input  logic [31:0]          f,
  input  logic [4:0]           shift,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [63:0]          q,
  output logic                 q_sat,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // operand bytes, the high byte signed and the low byte unsigned
  logic signed [8:0] e_re_high;
  logic signed [8:0] e_re_low;
  logic signed [8:0] e_im_high;
  logic signed [8:0] e_im_low;
  logic signed [8:0] f_re_high;
  logic signed [8:0] f_re_low;
  logic signed [8:0] f_im_high;
  logic signed [8:0] f_im_low;

  assign e_re_high = {e[15], e[15:8]};
  assign e_re_low = {1'b0, e[7:0]};
  assign e_im_high = {e[31], e[31:24]};
  assign e_im_low = {1'b0, e[23:16]};
  assign f_re_high = {f[15], f[15:8]};
  assign f_re_low = {1'b0, f[7:0]};
  assign f_im_high = {f[31], f[31:24]};
  assign f_im_low = {1'b0, f[23:16]};

  // stage 1: byte products
  logic                 valid_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [4:0]           shift_1;
  logic signed [15:0]   rr_high_1;
  logic [15:0]          rr_low_1;
  logic signed [17:0]   rr_cross_1;
  logic signed [15:0]   ii_high_1;
  logic [15:0]          ii_low_1;
  logic signed [17:0]   ii_cross_1;
  logic signed [15:0]   ri_high_1;
  logic [15:0]          ri_low_1;
  logic signed [17:0]   ri_cross_1;
  logic signed [15:0]   ir_high_1;
  logic [15:0]          ir_low_1;
  logic signed [17:0]   ir_cross_1;

  always_ff @(posedge clk) begin
    rr_high_1 <= 16'(e_re_high * f_re_high);
    rr_low_1 <= 16'(e_re_low * f_re_low);
    rr_cross_1 <= 18'(e_re_high * f_re_low) + 18'(e_re_low * f_re_high);
    ii_high_1 <= 16'(e_im_high * f_im_high);
    ii_low_1 <= 16'(e_im_low * f_im_low);
    ii_cross_1 <= 18'(e_im_high * f_im_low) + 18'(e_im_low * f_im_high);
    ri_high_1 <= 16'(e_re_high * f_im_high);
    ri_low_1 <= 16'(e_re_low * f_im_low);
    ri_cross_1 <= 18'(e_re_high * f_im_low) + 18'(e_re_low * f_im_high);
    ir_high_1 <= 16'(e_im_high * f_re_high);
    ir_low_1 <= 16'(e_im_low * f_re_low);
    ir_cross_1 <= 18'(e_im_high * f_re_low) + 18'(e_im_low * f_re_high);
    shift_1 <= shift;
    tag_1 <= in_tag;
  end

  // stage 2: full products
  logic                 valid_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic [4:0]           shift_2;
  logic signed [31:0]   rr_2;
  logic signed [31:0]   ii_2;
  logic signed [31:0]   ri_2;
  logic signed [31:0]   ir_2;

  always_ff @(posedge clk) begin
    rr_2 <= {rr_high_1, rr_low_1} + (32'(rr_cross_1) <<< 8);
    ii_2 <= {ii_high_1, ii_low_1} + (32'(ii_cross_1) <<< 8);
    ri_2 <= {ri_high_1, ri_low_1} + (32'(ri_cross_1) <<< 8);
    ir_2 <= {ir_high_1, ir_low_1} + (32'(ir_cross_1) <<< 8);
    shift_2 <= shift_1;
    tag_2 <= tag_1;
  end

  // stage 3: sums, shift and saturation
  // The real part stays within +-(2^31 - 2^15) and cannot saturate. The
  // imaginary part overflows only at +2^31 with no shift, so its clip value
  // is always the positive limit.
  logic signed [31:0] re_sum;
  logic signed [32:0] im_sum;
  logic signed [31:0] re_shifted;
  logic signed [32:0] im_shifted;
  logic               im_clip;

  assign re_sum = rr_2 - ii_2;
  assign im_sum = 33'(ri_2) + 33'(ir_2);
  assign re_shifted = re_sum >>> shift_2;
  assign im_shifted = im_sum >>> shift_2;
  assign im_clip = im_shifted[32] != im_shifted[31];

  always_ff @(posedge clk) begin
    q[31:0] <= re_shifted;
    q[63:32] <= im_clip ? 32'h7fff_ffff : im_shifted[31:0];
    q_sat <= im_clip;
    out_tag <= tag_2;
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      out_valid <= valid_2;
    end
  end

endmodule
