module pwt_lane
  import pwt_lane_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // broadcast input
  input logic bc_valid,
  input logic bc_first,
  input logic [127:0] bc_data,
  output logic bc_credit,

  // contribution output
  output logic lc_valid,
  output logic [127:0] lc_data,
  input logic lc_credit,

  // register bus
  input logic cfg_valid,
  input logic cfg_write,
  input logic [7:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  output logic cfg_ready,
  output logic cfg_error,
  output logic [31:0] cfg_rdata,

  // strap
  input logic [2:0] lane_id,

  // test
  input logic scan_en,
  input logic test_mode,
  input logic [3:0] scan_in,
  output logic [3:0] scan_out
);

endmodule
