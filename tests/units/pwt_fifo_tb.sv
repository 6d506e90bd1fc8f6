// Unit test of pwt_fifo at depths 1, 3, 4 and 8 against a queue
`timescale 1ns/1ps
module pwt_fifo_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors_total = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4 || cycle == CYCLES / 2 + 8) begin
      rst_n <= 1'b1;
    end
    if (cycle == CYCLES / 2) begin
      rst_n <= 1'b0;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_depth
    localparam int DEPTH = (index == 0) ? 1 : (index == 1) ? 3 : (index == 2) ? 4 : 8;
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    logic                   push = 1'b0;
    logic                   pop = 1'b0;
    logic [11:0]            push_data = '0;
    logic [11:0]            head;
    logic                   empty;
    logic                   full;
    logic [COUNT_WIDTH-1:0] count;
    logic [11:0]            model [$];
    int                     checks = 0;
    int                     errors = 0;
    int                     full_seen = 0;

    pwt_fifo #(
      .WIDTH(12),
      .DEPTH(DEPTH)
    ) dut (
      .clk(clk),
      .rst_n(rst_n),
      .push(push),
      .push_data(push_data),
      .pop(pop),
      .head(head),
      .empty(empty),
      .full(full),
      .count(count)
    );

    always @(posedge clk) begin
      // check this cycle
      if (rst_n) begin
        checks++;
        if (count !== COUNT_WIDTH'(model.size()) || empty !== (model.size() == 0) || full !== (model.size() == DEPTH)) begin
          $error("depth %0d cycle %0d: count %0d empty %b full %b, model holds %0d", DEPTH, cycle, count, empty,
                 full, model.size());
          errors++;
        end else if (model.size() != 0 && head !== model[0]) begin
          $error("depth %0d cycle %0d: head %h, expected %h", DEPTH, cycle, head, model[0]);
          errors++;
        end
        if (full) full_seen++;
      end

      // apply the transfer taken on this edge
      if (rst_n && pop) begin
        void'(model.pop_front());
      end
      if (rst_n && push) begin
        model.push_back(push_data);
      end
      if (!rst_n) begin
        model.delete();
      end

      // next request, within the caller's rules
      begin
        int size;
        logic next_pop;
        logic next_push;
        size = model.size();
        next_pop = size != 0 && $urandom_range(0, 99) < ((cycle / 1000) % 2 == 0 ? 40 : 70);
        next_push = (size < DEPTH || next_pop) && $urandom_range(0, 99) < 60;
        if (cycle < 6 || cycle >= CYCLES || (cycle >= CYCLES / 2 - 2 && cycle < CYCLES / 2 + 10)) begin
          next_pop = 1'b0;
          next_push = 1'b0;
        end
        pop <= next_pop;
        push <= next_push;
        push_data <= 12'($urandom);
      end

      if (cycle == CYCLES + 10) begin
        if (errors == 0 && full_seen > 0) begin
          $display("pwt_fifo_tb depth %0d: %0d checks (%0d full), PASS", DEPTH, checks, full_seen);
        end else begin
          $error("pwt_fifo_tb depth %0d: %0d errors in %0d checks, FAIL", DEPTH, errors, checks);
        end
        errors_total += errors + (full_seen == 0 ? 1 : 0);
      end
    end
  end

  always @(posedge clk) begin
    if (cycle == CYCLES + 12) begin
      if (errors_total != 0) begin
        $fatal(1, "pwt_fifo_tb: FAIL");
      end
      $finish;
    end
  end

endmodule
