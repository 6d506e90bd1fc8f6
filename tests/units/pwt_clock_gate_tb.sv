// Unit test of pwt_clock_gate with the kit's cell model
`timescale 1ns/1ps
module pwt_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic reset_open = 1'b0;
  logic gclk;
  int   checks = 0;
  int   errors = 0;
  int   pulses = 0;
  int   blocked = 0;

  pwt_clock_gate dut (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .reset_open(reset_open),
    .gclk(gclk)
  );

  task automatic expect_gclk(input logic expected, input string phase);
    checks++;
    if (gclk !== expected) begin
      $error("%0t: gclk %b, expected %b (%s)", $time, gclk, expected, phase);
      errors++;
    end
  endtask

  // Inputs change at random points of both phases. The gate passes a high
  // phase exactly when an opening input was high just before the rising edge.
  initial begin
    logic open;
    for (int period = 0; period < 4000; period++) begin
      // low phase
      for (int step = 0; step < 4; step++) begin
        #1;
        expect_gclk(1'b0, "low phase");
        if ($urandom_range(0, 3) == 0) enable = 1'($urandom);
        if ($urandom_range(0, 15) == 0) reset_open = 1'($urandom);
        if ($urandom_range(0, 15) == 0) test_enable = 1'($urandom);
      end
      #1;
      open = enable || reset_open || test_enable;
      clk = 1'b1;

      // high phase, with the inputs still moving
      for (int step = 0; step < 4; step++) begin
        #1;
        expect_gclk(open, "high phase");
        if ($urandom_range(0, 1) == 0) enable = 1'($urandom);
        if ($urandom_range(0, 7) == 0) reset_open = 1'($urandom);
        if ($urandom_range(0, 7) == 0) test_enable = 1'($urandom);
      end
      #1;
      if (open) pulses++;
      else blocked++;
      clk = 1'b0;
    end

    if (errors == 0 && pulses > 0 && blocked > 0) begin
      $display("pwt_clock_gate_tb: %0d checks, %0d pulses passed, %0d blocked, PASS", checks, pulses, blocked);
    end else begin
      $fatal(1, "pwt_clock_gate_tb: %0d errors in %0d checks, FAIL", errors, checks);
    end
    $finish;
  end

endmodule
