// 128x64 two-port target-sum bank, whole-word writes
module pwt_bank_rf (
  input logic clk,
  input logic read,
  input logic [6:0] raddr,
  output logic [63:0] rdata,
  input logic write,
  input logic [6:0] waddr,
  input logic [63:0] wdata
);

  fakeregfile_128x64 u_macro (
    .rdata_out(rdata),
    .raddr_in(raddr),
    .ren_in(read),
    .rclk(clk),
    .wdata_in(wdata),
    .waddr_in(waddr),
    .wen_in(write),
    .wmask_in({64{1'b1}}),
    .wclk(clk)
  );

endmodule
