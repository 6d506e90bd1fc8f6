// Unit test of pwt_cmac: random sums, back to back and with gaps, latency 5
`timescale 1ns/1ps
module pwt_cmac_tb;

  localparam int LATENCY = 5;
  localparam int CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [4:0]  shift = '0;
  logic        out_valid;
  logic [31:0] out;
  logic        out_sat;

  pwt_cmac dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .a(a),
    .b(b),
    .shift(shift),
    .out_valid(out_valid),
    .out(out),
    .out_sat(out_sat)
  );

  always #5 clk = !clk;

  logic        expect_valid [int];
  logic [31:0] expect_out [int];
  logic        expect_sat [int];
  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int sums = 0;
  int saturated = 0;

  // current sum
  int     length = 0;
  int     position = 0;
  int     gap_percent = 0;
  int     mode = 0;
  longint sum_re = 0;
  longint sum_im = 0;

  function automatic logic [15:0] pick16(input int kind);
    if (kind == 1) return 16'h8000;
    if (kind == 2) return ($urandom_range(0, 1) != 0) ? 16'h7fff : 16'h8000;
    case ($urandom_range(0, 7))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      3: return 16'hffff;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [16:0] narrow_ref(input longint x, input int s);
    longint y;
    y = x >>> s;
    if (y > 32767) return {1'b1, 16'h7fff};
    if (y < -32768) return {1'b1, 16'h8000};
    return {1'b0, 16'(y)};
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
        if (out !== expect_out[cycle] || out_sat !== expect_sat[cycle]) begin
          $error("cycle %0d: got %h sat %b, expected %h sat %b", cycle, out, out_sat,
                 expect_out[cycle], expect_sat[cycle]);
          errors++;
        end
        if (out_sat) saturated++;
      end
    end

    if (cycle == 4) begin
      rst_n <= 1'b1;
    end

    // next product
    if (cycle > 5 && cycle < CYCLES) begin
      logic        next_valid;
      logic [31:0] next_a;
      logic [31:0] next_b;
      logic [4:0]  next_shift;
      if (position == length) begin
        // new sum: length, gaps and operand kind
        position = 0;
        case ($urandom_range(0, 5))
          0: length = 1;
          1: length = 8;
          2: length = 64;
          default: length = $urandom_range(1, 70);
        endcase
        gap_percent = ($urandom_range(0, 2) == 0) ? 30 : 0;
        mode = ($urandom_range(0, 9) < 2) ? $urandom_range(1, 2) : 0;
      end
      next_valid = $urandom_range(0, 99) >= gap_percent;
      next_a = {pick16(mode), pick16(mode)};
      next_b = {pick16(mode), pick16(mode)};
      case ($urandom_range(0, 3))
        0: next_shift = 5'd0;
        1: next_shift = 5'd31;
        default: next_shift = 5'($urandom);
      endcase
      in_valid <= next_valid;
      in_first <= next_valid ? (position == 0) : 1'($urandom);
      in_last <= next_valid ? (position == length - 1) : 1'($urandom);
      a <= next_a;
      b <= next_b;
      shift <= next_shift;
      if (next_valid) begin
        longint ar;
        longint ai;
        longint br;
        longint bi;
        ar = longint'($signed(next_a[15:0]));
        ai = longint'($signed(next_a[31:16]));
        br = longint'($signed(next_b[15:0]));
        bi = longint'($signed(next_b[31:16]));
        if (position == 0) begin
          sum_re = 0;
          sum_im = 0;
        end
        sum_re += ar * br - ai * bi;
        sum_im += ar * bi + ai * br;
        position++;
        if (position == length) begin
          logic [16:0] re_narrow;
          logic [16:0] im_narrow;
          re_narrow = narrow_ref(sum_re, int'(next_shift));
          im_narrow = narrow_ref(sum_im, int'(next_shift));
          expect_valid[cycle + 1 + LATENCY] = 1'b1;
          expect_out[cycle + 1 + LATENCY] = {im_narrow[15:0], re_narrow[15:0]};
          expect_sat[cycle + 1 + LATENCY] = re_narrow[16] || im_narrow[16];
          sums++;
        end
      end
    end else begin
      in_valid <= 1'b0;
    end

    if (cycle == CYCLES + 10) begin
      if (errors == 0 && saturated > 0) begin
        $display("pwt_cmac_tb: %0d sums, %0d checks (%0d saturated), PASS", sums, checks, saturated);
      end else begin
        $fatal(1, "pwt_cmac_tb: %0d errors in %0d checks, FAIL", errors, checks);
      end
      $finish;
    end
  end

endmodule
