// Unit test of pwt_sync and pwt_reset_sync
`timescale 1ns/1ps
module pwt_sync_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] in = '0;
  logic [2:0] out;
  logic       arst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_n_out;
  logic       clock_on = 1'b1;
  int         errors = 0;
  int         checks = 0;

  pwt_sync #(
    .WIDTH(3)
  ) dut_sync (
    .clk(clk),
    .rst_n(rst_n),
    .in(in),
    .out(out)
  );

  pwt_reset_sync dut_reset (
    .clk(clk),
    .arst_n(arst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_out)
  );

  always #5 if (clock_on) clk = !clk;

  task automatic expect_bit(input logic actual, input logic expected, input string what);
    checks++;
    if (actual !== expected) begin
      $error("%0t: %s is %b, expected %b", $time, what, actual, expected);
      errors++;
    end
  endtask

  // two-flop synchronizer model, cleared by reset
  logic [2:0] model_stage1;
  logic [2:0] model_stage2;
  logic       model_known = 1'b0;

  always @(posedge clk) begin
    if (model_known) begin
      checks++;
      if (out !== model_stage2) begin
        $error("%0t: sync out %b, expected %b", $time, out, model_stage2);
        errors++;
      end
    end
    if (!rst_n) begin
      model_known <= 1'b1;
    end
    model_stage2 <= rst_n ? model_stage1 : 3'b000;
    model_stage1 <= rst_n ? in : 3'b000;
    in <= 3'($urandom);
  end

  initial begin
    // synchronizer with a reset in the middle
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (200) @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (100) @(posedge clk);

    // reset synchronizer: release takes two edges
    #2;
    arst_n = 1'b1;
    #1;
    expect_bit(rst_n_out, 1'b0, "rst_n_out before the first edge");
    @(posedge clk);
    #1;
    expect_bit(rst_n_out, 1'b0, "rst_n_out after one edge");
    @(posedge clk);
    #1;
    expect_bit(rst_n_out, 1'b1, "rst_n_out after two edges");

    // assertion without a clock edge, and with the clock stopped
    #2;
    arst_n = 1'b0;
    #0.1;
    expect_bit(rst_n_out, 1'b0, "rst_n_out right after assertion");
    @(negedge clk);
    clock_on = 1'b0;
    #20;
    arst_n = 1'b1;
    #20;
    expect_bit(rst_n_out, 1'b0, "rst_n_out released with no clock");
    clock_on = 1'b1;
    #20;
    expect_bit(rst_n_out, 1'b1, "rst_n_out two edges after the clock restarts");
    @(posedge clk);
    #2;
    arst_n = 1'b0;
    @(posedge clk);
    #1;
    arst_n = 1'b1;
    @(posedge clk);
    #1;
    expect_bit(rst_n_out, 1'b0, "rst_n_out one edge after a short pulse");
    @(posedge clk);
    #1;
    expect_bit(rst_n_out, 1'b1, "rst_n_out two edges after a short pulse");

    // test mode follows the pin in both directions
    test_mode = 1'b1;
    #1;
    arst_n = 1'b0;
    #0.1;
    expect_bit(rst_n_out, 1'b0, "rst_n_out in test mode, pin low");
    #1;
    arst_n = 1'b1;
    #0.1;
    expect_bit(rst_n_out, 1'b1, "rst_n_out in test mode, pin high");
    arst_n = 1'b0;
    #0.1;
    test_mode = 1'b0;
    arst_n = 1'b1;
    #0.1;
    expect_bit(rst_n_out, 1'b0, "rst_n_out leaving test mode during reset");

    repeat (3) @(posedge clk);
    if (errors == 0) begin
      $display("pwt_sync_tb: %0d checks, PASS", checks);
    end else begin
      $fatal(1, "pwt_sync_tb: %0d errors in %0d checks, FAIL", errors, checks);
    end
    $finish;
  end

endmodule
