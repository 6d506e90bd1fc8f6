module pwt_engine
  import pwt_lane_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic ring_clk,
  input logic ring_rst_n,

  // multipole input, west edge
  input logic mp_valid,
  input logic mp_first,
  input logic [127:0] mp_data,
  output logic mp_ready,

  // local output, east edge
  output logic le_valid,
  output logic le_first,
  output logic [127:0] le_data,
  input logic le_credit,
  output logic le_tx_up,
  input logic le_rx_up,

  // register ring, north edge
  input logic ring_in_valid,
  input logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,

  // test, south edge
  input logic scan_en,
  input logic test_mode,
  input logic [28:0] scan_in,
  output logic [28:0] scan_out
);

endmodule
