// 64x64 two-port source staging memory
module pwt_stage_rf (
  input logic clk,
  input logic read,
  input logic [5:0] raddr,
  output logic [63:0] rdata,
  input logic write,
  input logic [5:0] waddr,
  input logic [63:0] wdata
);

  fakeregfile_64x64 u_macro (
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
