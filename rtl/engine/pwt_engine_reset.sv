// Reset synchronizers and the core reset pipeline to the lane columns
module pwt_engine_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       ring_side_rst_n,
  output logic [2:0] lane_rst_n
);

  logic core_released;
  logic ring_released;

  pwt_reset_sync u_core_reset_sync (
    .clk,
    .arst_n(rst_n),
    .test_mode,
    .rst_n_out(core_released)
  );

  pwt_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .test_mode,
    .rst_n_out(ring_released)
  );

  // One register feeds the engine's own logic and one more per lane column
  // carries the reset east, so every lane leaves reset after the engine and
  // its first bc_credit finds the engine running.
  always_ff @(posedge clk) begin
    core_rst_n <= core_released;
    lane_rst_n[0] <= core_rst_n;
    lane_rst_n[1] <= lane_rst_n[0];
    lane_rst_n[2] <= lane_rst_n[1];
  end

  always_ff @(posedge ring_clk) begin
    ring_side_rst_n <= ring_released;
  end

endmodule
