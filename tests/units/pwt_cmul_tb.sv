// Unit test of pwt_cmul against a behavioral product, latency 3
`timescale 1ns/1ps
module pwt_cmul_tb;

  localparam int LATENCY = 3;
  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [15:0] in_tag = '0;
  logic        out_valid;
  logic [32:0] p_re;
  logic [32:0] p_im;
  logic [15:0] out_tag;

  pwt_cmul #(
    .TAG_WIDTH(16)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .p_re(p_re),
    .p_im(p_im),
    .out_tag(out_tag)
  );

  always #5 clk = !clk;

  // expected outputs by cycle
  logic        expect_valid [int];
  logic [32:0] expect_re [int];
  logic [32:0] expect_im [int];
  logic [15:0] expect_tag [int];
  int cycle = 0;
  int checks = 0;
  int errors = 0;

  function automatic logic [15:0] pick16();
    case ($urandom_range(0, 7))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      4: return 16'h8001;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [32:0] ref_part(input logic [31:0] x, input logic [31:0] y, input bit imaginary);
    longint xr;
    longint xi;
    longint yr;
    longint yi;
    longint r;
    xr = longint'($signed(x[15:0]));
    xi = longint'($signed(x[31:16]));
    yr = longint'($signed(y[15:0]));
    yi = longint'($signed(y[31:16]));
    r = imaginary ? xr * yi + xi * yr : xr * yr - xi * yi;
    return 33'(r);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // check this cycle
    if (rst_n) begin
      checks++;
      if (out_valid !== (expect_valid.exists(cycle) ? 1'b1 : 1'b0)) begin
        $error("cycle %0d: out_valid %b", cycle, out_valid);
        errors++;
      end else if (out_valid) begin
        if (p_re !== expect_re[cycle] || p_im !== expect_im[cycle] || out_tag !== expect_tag[cycle]) begin
          $error("cycle %0d: got %h %h tag %h, expected %h %h tag %h", cycle, p_re, p_im, out_tag,
                 expect_re[cycle], expect_im[cycle], expect_tag[cycle]);
          errors++;
        end
      end
    end

    // next input
    if (cycle == 4) begin
      rst_n <= 1'b1;
    end
    if (cycle > 5 && cycle < CYCLES) begin
      logic [31:0] next_a;
      logic [31:0] next_b;
      logic        next_valid;
      next_valid = $urandom_range(0, 3) != 0;
      if (cycle < 10) begin
        next_a = 32'h8000_8000;
        next_b = 32'h8000_8000;
      end else begin
        next_a = {pick16(), pick16()};
        next_b = {pick16(), pick16()};
      end
      in_valid <= next_valid;
      a <= next_a;
      b <= next_b;
      in_tag <= 16'(cycle);
      if (next_valid) begin
        expect_valid[cycle + 1 + LATENCY] = 1'b1;
        expect_re[cycle + 1 + LATENCY] = ref_part(next_a, next_b, 1'b0);
        expect_im[cycle + 1 + LATENCY] = ref_part(next_a, next_b, 1'b1);
        expect_tag[cycle + 1 + LATENCY] = 16'(cycle);
      end
    end else begin
      in_valid <= 1'b0;
    end

    if (cycle == CYCLES + 10) begin
      if (errors == 0) begin
        $display("pwt_cmul_tb: %0d checks, PASS", checks);
      end else begin
        $fatal(1, "pwt_cmul_tb: %0d errors in %0d checks, FAIL", errors, checks);
      end
      $finish;
    end
  end

endmodule
