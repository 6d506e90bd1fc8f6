// Complex multiply-accumulate of the conversion engine. Products from the
// three-stage multiplier are summed in 40-bit accumulators, a product with
// in_first starting a new sum, and the sum that in_last ends is narrowed with
// the shift sampled alongside it. From the in_last product to out_valid the
// latency is 5 cycles, and sums may follow each other without a gap.
module pwt_cmac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [4:0]  shift,
  output logic        out_valid,
  output logic [31:0] out,
  output logic        out_sat
);

  // multiply, with first, last and shift as the tag
  logic        product_valid;
  logic [32:0] product_re;
  logic [32:0] product_im;
  logic        product_first;
  logic        product_last;
  logic [4:0]  product_shift;

  pwt_cmul #(
    .TAG_WIDTH(7)
  ) u_cmul (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .in_tag({shift, in_last, in_first}),
    .out_valid(product_valid),
    .p_re(product_re),
    .p_im(product_im),
    .out_tag({product_shift, product_last, product_first})
  );

  // accumulate
  logic [39:0] sum_re;
  logic [39:0] sum_im;
  logic        sum_done;
  logic [4:0]  sum_shift;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_first) begin
        sum_re <= 40'($signed(product_re));
        sum_im <= 40'($signed(product_im));
      end else begin
        sum_re <= sum_re + 40'($signed(product_re));
        sum_im <= sum_im + 40'($signed(product_im));
      end
    end
    sum_shift <= product_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid && product_last;
    end
  end

  // narrow the finished sum
  pwt_narrow u_narrow (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(sum_done),
    .in_re(sum_re),
    .in_im(sum_im),
    .shift(sum_shift),
    .out_valid(out_valid),
    .out(out),
    .out_sat(out_sat)
  );

endmodule
