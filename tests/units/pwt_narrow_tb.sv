// Unit test of pwt_narrow and pwt_operand_narrow against shift and saturate
`timescale 1ns/1ps
module pwt_narrow_tb;

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [39:0] in_re = '0;
  logic [39:0] in_im = '0;
  logic [63:0] in_word = '0;
  logic [4:0]  shift = '0;
  logic        sum_valid;
  logic [31:0] sum_out;
  logic        sum_sat;
  logic        operand_valid;
  logic [31:0] operand_out;
  logic        operand_sat;

  pwt_narrow dut_sum (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_re(in_re),
    .in_im(in_im),
    .shift(shift),
    .out_valid(sum_valid),
    .out(sum_out),
    .out_sat(sum_sat)
  );

  pwt_operand_narrow dut_operand (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in(in_word),
    .shift(shift),
    .out_valid(operand_valid),
    .out(operand_out),
    .out_sat(operand_sat)
  );

  always #5 clk = !clk;

  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int clipped = 0;
  logic        last_valid = 1'b0;
  logic [31:0] sum_expect;
  logic        sum_sat_expect;
  logic [31:0] operand_expect;
  logic        operand_sat_expect;

  // sat16(x >>> s) with the clip flag
  function automatic logic [16:0] narrow_ref(input longint x, input int s);
    longint y;
    y = x >>> s;
    if (y > 32767) return {1'b1, 16'h7fff};
    if (y < -32768) return {1'b1, 16'h8000};
    return {1'b0, 16'(y)};
  endfunction

  function automatic longint pick(input int bits);
    longint full;
    longint top;
    full = longint'({$urandom, $urandom});
    top = longint'(1) <<< (bits - 1);
    case ($urandom_range(0, 9))
      0: return top - 1;
      1: return -top;
      2: return 0;
      3: return -1;
      4: return 32767;
      5: return -32768;
      6: return longint'($urandom_range(0, 65535)) - 32768 + (longint'($urandom_range(0, 3)) - 1) * 65536;
      7: return full >>> $urandom_range(64 - bits, 63);
      default: return (full <<< (64 - bits)) >>> (64 - bits);
    endcase
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // check this cycle
    if (rst_n) begin
      checks++;
      if (sum_valid !== last_valid || operand_valid !== last_valid) begin
        $error("cycle %0d: valid %b %b, expected %b", cycle, sum_valid, operand_valid, last_valid);
        errors++;
      end else if (last_valid) begin
        if (sum_out !== sum_expect || sum_sat !== sum_sat_expect) begin
          $error("cycle %0d: sum narrow %h sat %b, expected %h sat %b", cycle, sum_out, sum_sat,
                 sum_expect, sum_sat_expect);
          errors++;
        end
        if (operand_out !== operand_expect || operand_sat !== operand_sat_expect) begin
          $error("cycle %0d: operand narrow %h sat %b, expected %h sat %b", cycle, operand_out,
                 operand_sat, operand_expect, operand_sat_expect);
          errors++;
        end
        if (sum_sat) clipped++;
      end
    end

    // next input, its result is due one cycle after the edge that takes it
    last_valid <= in_valid && rst_n;
    if (in_valid) begin
      logic [16:0] re_narrow;
      logic [16:0] im_narrow;
      re_narrow = narrow_ref(longint'($signed(in_re)), int'(shift));
      im_narrow = narrow_ref(longint'($signed(in_im)), int'(shift));
      sum_expect <= {im_narrow[15:0], re_narrow[15:0]};
      sum_sat_expect <= re_narrow[16] || im_narrow[16];
      re_narrow = narrow_ref(longint'($signed(in_word[31:0])), int'(shift));
      im_narrow = narrow_ref(longint'($signed(in_word[63:32])), int'(shift));
      operand_expect <= {im_narrow[15:0], re_narrow[15:0]};
      operand_sat_expect <= re_narrow[16] || im_narrow[16];
    end

    if (cycle == 4) begin
      rst_n <= 1'b1;
    end
    if (cycle > 5 && cycle < CYCLES) begin
      in_valid <= $urandom_range(0, 4) != 0;
      in_re <= 40'(pick(40));
      in_im <= 40'(pick(40));
      in_word <= {32'(pick(32)), 32'(pick(32))};
      case ($urandom_range(0, 5))
        0: shift <= 5'd0;
        1: shift <= 5'd31;
        default: shift <= 5'($urandom);
      endcase
    end else begin
      in_valid <= 1'b0;
    end

    if (cycle == CYCLES + 10) begin
      if (errors == 0) begin
        $display("pwt_narrow_tb: %0d checks (%0d clipped), PASS", checks, clipped);
      end else begin
        $fatal(1, "pwt_narrow_tb: %0d errors in %0d checks, FAIL", errors, checks);
      end
      $finish;
    end
  end

endmodule
