// Scatter crossbar. Each translator result is registered into the update
// port of the bank of its term (bank k mod 4, word 16t + k/4), and saturation
// from the translators and the banks is sorted by slot.
module pwt_lane_scatter
  import pwt_lane_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  // translator results
  input  logic                      out0_valid,
  input  logic [63:0]               out0_q,
  input  logic                      out0_sat,
  input  logic [TERM_TAG_WIDTH-1:0] out0_tag,
  input  logic                      out1_valid,
  input  logic [63:0]               out1_q,
  input  logic                      out1_sat,
  input  logic [TERM_TAG_WIDTH-1:0] out1_tag,

  // bank update ports
  output logic [3:0]                upd_valid,
  output logic [3:0][6:0]           upd_addr,
  output logic [3:0][63:0]          upd_q,
  input  logic [3:0]                upd_done,
  input  logic [3:0]                upd_sat,

  // saturation
  output logic [7:0]                sat_slots,
  output logic                      product_sat,
  output logic                      sum_sat,

  output logic                      busy
);

  logic [3:0] take0;
  logic [3:0] take1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      take0[b] = out0_valid && (out0_tag[1:0] == 2'(b));
      take1[b] = out1_valid && (out1_tag[1:0] == 2'(b));
    end
  end

  // crossbar registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_valid <= '0;
    end else begin
      upd_valid <= take0 | take1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      upd_addr[b] <= take1[b] ? {out1_tag[8:6], out1_tag[5:2]} : {out0_tag[8:6], out0_tag[5:2]};
      upd_q[b] <= take1[b] ? out1_q : out0_q;
    end
  end

  // slot of each update until the bank reports its sum
  logic [3:0]      adding;
  logic [3:0][2:0] adding_slot;
  logic [3:0][2:0] done_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      adding <= '0;
    end else begin
      adding <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      adding_slot[b] <= upd_addr[b][6:4];
      done_slot[b] <= adding_slot[b];
    end
  end

  // saturation
  always_comb begin
    sat_slots = 8'd0;
    if (out0_valid && out0_sat) begin
      sat_slots[out0_tag[8:6]] = 1'b1;
    end
    if (out1_valid && out1_sat) begin
      sat_slots[out1_tag[8:6]] = 1'b1;
    end
    for (int b = 0; b < 4; b++) begin
      if (upd_done[b] && upd_sat[b]) begin
        sat_slots[done_slot[b]] = 1'b1;
      end
    end
  end

  assign product_sat = (out0_valid && out0_sat) || (out1_valid && out1_sat);
  assign sum_sat = (upd_done & upd_sat) != 4'd0;
  assign busy = (upd_valid != 4'd0) || (adding != 4'd0) || (upd_done != 4'd0);

  // The bank phases keep the two translators on different banks.
  // Assertions start at the first reset, since every register is unknown until then.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checked) begin
      assert ((take0 & take1) == 4'd0);
    end
  end

endmodule
