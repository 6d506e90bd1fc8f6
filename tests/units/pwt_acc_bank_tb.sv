// Unit test of pwt_acc_bank: random updates and pass reads against a model
`timescale 1ns/1ps
module pwt_acc_bank_tb;

  localparam int CYCLES = 40000;
  localparam int RESET_AT = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        upd_valid = 1'b0;
  logic [6:0]  upd_addr = '0;
  logic [63:0] upd_q = '0;
  logic        upd_done;
  logic        upd_sat;
  logic        pass_valid = 1'b0;
  logic [6:0]  pass_addr = '0;
  logic        pass_clear = 1'b0;
  logic        pass_data_valid;
  logic [63:0] pass_data;

  pwt_acc_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .upd_valid(upd_valid),
    .upd_addr(upd_addr),
    .upd_q(upd_q),
    .upd_done(upd_done),
    .upd_sat(upd_sat),
    .pass_valid(pass_valid),
    .pass_addr(pass_addr),
    .pass_clear(pass_clear),
    .pass_data_valid(pass_data_valid),
    .pass_data(pass_data)
  );

  always #5 clk = !clk;

  // reference bank
  logic [63:0] model_word [128];
  logic        model_valid [128];

  logic        expect_done [int];
  logic        expect_sat [int];
  logic        expect_pass [int];
  logic [63:0] expect_data [int];
  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int updates = 0;
  int adds = 0;
  int saturations = 0;
  int passes = 0;
  int nonzero_reads = 0;
  logic       last_update = 1'b0;
  logic [6:0] last_update_addr = '0;
  logic [6:0] hot_addr [4];

  function automatic logic [31:0] pick32(input int kind);
    case (kind)
      1: return ($urandom_range(0, 1) != 0) ? 32'h7fff_0000 + $urandom_range(0, 65535) : 32'h8000_ffff - $urandom_range(0, 65535);
      2: return 32'($signed($urandom) >>> $urandom_range(0, 31));
      default: return $urandom;
    endcase
  endfunction

  // sat32(x + y) with the clip flag
  function automatic logic [32:0] add_ref(input logic [31:0] x, input logic [31:0] y);
    longint s;
    s = longint'($signed(x)) + longint'($signed(y));
    if (s > 64'sh7fff_ffff) return {1'b1, 32'h7fff_ffff};
    if (s < -64'sh8000_0000) return {1'b1, 32'h8000_0000};
    return {1'b0, 32'(s)};
  endfunction

  initial begin
    for (int i = 0; i < 128; i++) model_valid[i] = 1'b0;
    for (int i = 0; i < 4; i++) hot_addr[i] = 7'($urandom);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // check this cycle
    if (rst_n) begin
      checks++;
      if (upd_done !== (expect_done.exists(cycle) ? 1'b1 : 1'b0)) begin
        $error("cycle %0d: upd_done %b", cycle, upd_done);
        errors++;
      end else if (upd_done && upd_sat !== expect_sat[cycle]) begin
        $error("cycle %0d: upd_sat %b, expected %b", cycle, upd_sat, expect_sat[cycle]);
        errors++;
      end
      if (pass_data_valid !== (expect_pass.exists(cycle) ? 1'b1 : 1'b0)) begin
        $error("cycle %0d: pass_data_valid %b", cycle, pass_data_valid);
        errors++;
      end else if (pass_data_valid && pass_data !== expect_data[cycle]) begin
        $error("cycle %0d: pass_data %h, expected %h", cycle, pass_data, expect_data[cycle]);
        errors++;
      end
    end

    // reset at the start and once in the middle, with no traffic around it
    if (cycle == 4 || cycle == RESET_AT + 40) begin
      rst_n <= 1'b1;
    end
    if (cycle == RESET_AT) begin
      rst_n <= 1'b0;
      for (int i = 0; i < 128; i++) model_valid[i] = 1'b0;
    end

    // next request
    upd_valid <= 1'b0;
    pass_valid <= 1'b0;
    upd_addr <= 7'($urandom);
    pass_addr <= 7'($urandom);
    upd_q <= {$urandom, $urandom};
    pass_clear <= 1'($urandom);
    if (cycle > 5 && cycle < CYCLES && !(cycle > RESET_AT - 10 && cycle < RESET_AT + 45)) begin
      int choice;
      logic [6:0] address;
      choice = $urandom_range(0, 99);
      case ($urandom_range(0, 3))
        0: address = last_update_addr;
        1: address = hot_addr[$urandom_range(0, 3)];
        default: address = 7'($urandom);
      endcase

      if (choice < 60) begin
        // update, the sum checked by a later pass
        logic [31:0] q_re;
        logic [31:0] q_im;
        logic [32:0] re_new;
        logic [32:0] im_new;
        int kind;
        kind = $urandom_range(0, 2);
        q_re = pick32(kind);
        q_im = pick32(kind);
        upd_valid <= 1'b1;
        upd_addr <= address;
        upd_q <= {q_im, q_re};
        expect_done[cycle + 3] = 1'b1;
        if (model_valid[address]) begin
          re_new = add_ref(model_word[address][31:0], q_re);
          im_new = add_ref(model_word[address][63:32], q_im);
          model_word[address] = {im_new[31:0], re_new[31:0]};
          expect_sat[cycle + 3] = re_new[32] || im_new[32];
          adds++;
          if (re_new[32] || im_new[32]) saturations++;
        end else begin
          model_word[address] = {q_im, q_re};
          expect_sat[cycle + 3] = 1'b0;
        end
        model_valid[address] = 1'b1;
        last_update <= 1'b1;
        last_update_addr <= address;
        updates++;
      end else begin
        last_update <= 1'b0;
        // no pass reads the word that an update writes in the same cycle
        if (choice < 90 && !(last_update && address == last_update_addr)) begin
          logic clear;
          clear = $urandom_range(0, 3) == 0;
          pass_valid <= 1'b1;
          pass_addr <= address;
          pass_clear <= clear;
          expect_pass[cycle + 3] = 1'b1;
          expect_data[cycle + 3] = model_valid[address] ? model_word[address] : '0;
          if (model_valid[address]) nonzero_reads++;
          if (clear) model_valid[address] = 1'b0;
          passes++;
        end
      end
    end else begin
      last_update <= 1'b0;
    end

    if (cycle == CYCLES + 10) begin
      if (errors == 0 && saturations > 0) begin
        $display("pwt_acc_bank_tb: %0d updates (%0d adds, %0d saturated), %0d passes (%0d valid), %0d checks, PASS",
                 updates, adds, saturations, passes, nonzero_reads, checks);
      end else begin
        $fatal(1, "pwt_acc_bank_tb: %0d errors in %0d checks, FAIL", errors, checks);
      end
      $finish;
    end
  end

endmodule
