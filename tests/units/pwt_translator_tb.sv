// Unit test of pwt_translator against sat32(product >>> shift), latency 3
`timescale 1ns/1ps
module pwt_translator_tb;

  localparam int LATENCY = 3;
  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] e = '0;
  logic [31:0] f = '0;
  logic [4:0]  shift = '0;
  logic [15:0] in_tag = '0;
  logic        out_valid;
  logic [63:0] q;
  logic        q_sat;
  logic [15:0] out_tag;

  pwt_translator #(
    .TAG_WIDTH(16)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .e(e),
    .f(f),
    .shift(shift),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .q(q),
    .q_sat(q_sat),
    .out_tag(out_tag)
  );

  always #5 clk = !clk;

  logic        expect_valid [int];
  logic [63:0] expect_q [int];
  logic        expect_sat [int];
  logic [15:0] expect_tag [int];
  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int saturated = 0;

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

  // sat32(x >>> s) with the clip flag
  function automatic logic [32:0] narrow_ref(input longint x, input int s);
    longint y;
    y = x >>> s;
    if (y > 64'sh7fff_ffff) return {1'b1, 32'h7fff_ffff};
    if (y < -64'sh8000_0000) return {1'b1, 32'h8000_0000};
    return {1'b0, 32'(y)};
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
        if (q !== expect_q[cycle] || q_sat !== expect_sat[cycle] || out_tag !== expect_tag[cycle]) begin
          $error("cycle %0d: got %h sat %b tag %h, expected %h sat %b tag %h", cycle, q, q_sat, out_tag,
                 expect_q[cycle], expect_sat[cycle], expect_tag[cycle]);
          errors++;
        end
        if (q_sat) saturated++;
      end
    end

    // next input
    if (cycle == 4) begin
      rst_n <= 1'b1;
    end
    if (cycle > 5 && cycle < CYCLES) begin
      logic [31:0] next_e;
      logic [31:0] next_f;
      logic [4:0]  next_shift;
      logic        next_valid;
      longint      er;
      longint      ei;
      longint      fr;
      longint      fi;
      logic [32:0] re_q;
      logic [32:0] im_q;
      next_valid = $urandom_range(0, 3) != 0;
      if (cycle < 12 || $urandom_range(0, 50) == 0) begin
        next_e = 32'h8000_8000;
        next_f = 32'h8000_8000;
      end else begin
        next_e = {pick16(), pick16()};
        next_f = {pick16(), pick16()};
      end
      case ($urandom_range(0, 3))
        0: next_shift = 5'd0;
        1: next_shift = 5'd31;
        default: next_shift = 5'($urandom);
      endcase
      in_valid <= next_valid;
      e <= next_e;
      f <= next_f;
      shift <= next_shift;
      in_tag <= 16'(cycle);
      er = longint'($signed(next_e[15:0]));
      ei = longint'($signed(next_e[31:16]));
      fr = longint'($signed(next_f[15:0]));
      fi = longint'($signed(next_f[31:16]));
      re_q = narrow_ref(er * fr - ei * fi, int'(next_shift));
      im_q = narrow_ref(er * fi + ei * fr, int'(next_shift));
      if (next_valid) begin
        expect_valid[cycle + 1 + LATENCY] = 1'b1;
        expect_q[cycle + 1 + LATENCY] = {im_q[31:0], re_q[31:0]};
        expect_sat[cycle + 1 + LATENCY] = re_q[32] || im_q[32];
        expect_tag[cycle + 1 + LATENCY] = 16'(cycle);
      end
    end else begin
      in_valid <= 1'b0;
    end

    if (cycle == CYCLES + 10) begin
      if (errors == 0 && saturated > 0) begin
        $display("pwt_translator_tb: %0d checks (%0d saturated), PASS", checks, saturated);
      end else begin
        $fatal(1, "pwt_translator_tb: %0d errors in %0d checks (%0d saturated), FAIL", errors, checks,
               saturated);
      end
      $finish;
    end
  end

endmodule
