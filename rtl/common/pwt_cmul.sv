// Exact complex multiply in three stages. Each 16x16 product is split at the
// byte: stage 1 forms the high-by-high and low-by-low byte products and the
// sum of the two cross products, stage 2 joins them into the full product and
// stage 3 adds the products into the real and imaginary parts. Only the valid
// flops are reset.
module pwt_cmul #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [32:0]          p_re,
  output logic [32:0]          p_im,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // operand bytes, the high byte signed and the low byte unsigned
  logic signed [8:0] a_re_high;
  logic signed [8:0] a_re_low;
  logic signed [8:0] a_im_high;
  logic signed [8:0] a_im_low;
  logic signed [8:0] b_re_high;
  logic signed [8:0] b_re_low;
  logic signed [8:0] b_im_high;
  logic signed [8:0] b_im_low;

  assign a_re_high = {a[15], a[15:8]};
  assign a_re_low = {1'b0, a[7:0]};
  assign a_im_high = {a[31], a[31:24]};
  assign a_im_low = {1'b0, a[23:16]};
  assign b_re_high = {b[15], b[15:8]};
  assign b_re_low = {1'b0, b[7:0]};
  assign b_im_high = {b[31], b[31:24]};
  assign b_im_low = {1'b0, b[23:16]};

  // stage 1: byte products
  logic                 valid_1;
  logic [TAG_WIDTH-1:0] tag_1;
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
    rr_high_1 <= 16'(a_re_high * b_re_high);
    rr_low_1 <= 16'(a_re_low * b_re_low);
    rr_cross_1 <= 18'(a_re_high * b_re_low) + 18'(a_re_low * b_re_high);
    ii_high_1 <= 16'(a_im_high * b_im_high);
    ii_low_1 <= 16'(a_im_low * b_im_low);
    ii_cross_1 <= 18'(a_im_high * b_im_low) + 18'(a_im_low * b_im_high);
    ri_high_1 <= 16'(a_re_high * b_im_high);
    ri_low_1 <= 16'(a_re_low * b_im_low);
    ri_cross_1 <= 18'(a_re_high * b_im_low) + 18'(a_re_low * b_im_high);
    ir_high_1 <= 16'(a_im_high * b_re_high);
    ir_low_1 <= 16'(a_im_low * b_re_low);
    ir_cross_1 <= 18'(a_im_high * b_re_low) + 18'(a_im_low * b_re_high);
    tag_1 <= in_tag;
  end

  // stage 2: full products
  logic                 valid_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic signed [31:0]   rr_2;
  logic signed [31:0]   ii_2;
  logic signed [31:0]   ri_2;
  logic signed [31:0]   ir_2;

  always_ff @(posedge clk) begin
    rr_2 <= {rr_high_1, rr_low_1} + (32'(rr_cross_1) <<< 8);
    ii_2 <= {ii_high_1, ii_low_1} + (32'(ii_cross_1) <<< 8);
    ri_2 <= {ri_high_1, ri_low_1} + (32'(ri_cross_1) <<< 8);
    ir_2 <= {ir_high_1, ir_low_1} + (32'(ir_cross_1) <<< 8);
    tag_2 <= tag_1;
  end

  // stage 3: real and imaginary sums
  // The real part stays within 32 bits (its extremes are +-(2^31 - 2^15)),
  // so we keep 32 flops and sign-extend. Only the imaginary part reaches
  // 2^31, for four full-scale negative inputs.
  logic signed [31:0] re_3;

  always_ff @(posedge clk) begin
    re_3 <= rr_2 - ii_2;
    p_im <= 33'(ri_2) + 33'(ir_2);
    out_tag <= tag_2;
  end

  assign p_re = 33'(re_3);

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
