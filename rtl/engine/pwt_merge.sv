// Merge tree of the six lane contributions. The decision sits at column 0: a
// beat is taken when every lane has a beat waiting and an output credit
// remains, and the pop then moves east with the running sum, so column c pops
// its FIFOs c cycles after the decision. Pushes into the FIFOs of columns 1
// and 2 are reported back through one register per column, which keeps the
// count of their waiting beats behind the FIFOs and never ahead of them.
module pwt_merge
  import pwt_lane_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [5:0]        lc_valid,
  input  logic [5:0][127:0] lc_data,
  output logic [5:0]        lc_credit,
  input  logic [5:0]        lane_credit,

  input  logic [2:0]        link_stage,
  input  logic              credit_in_hand,
  output logic              take,

  output logic              merged_live,
  output logic [1:0]        merged_position,
  output logic [18:0]       merged_tag_slot,
  output logic              merged_saturated,
  output logic              merged_mismatch,
  output logic [7:0][18:0]  merged_sum
);

  localparam int WAITING_WIDTH = $clog2(LC_DEPTH + 1);
  localparam logic [1:0] LAST_BEAT = 2'd2;

  logic [5:0] lane_waiting;
  logic [5:0] lane_available;

  // beat position within a result
  logic [1:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (take) begin
      position <= (position == LAST_BEAT) ? 2'd0 : position + 2'd1;
    end
  end

  // pushes of columns 1 and 2, reported at column 0
  logic [1:0] column1_notice;
  logic [1:0] column2_notice;
  logic [1:0] column2_relay;
  logic [5:2] arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column1_notice <= '0;
      column2_notice <= '0;
      column2_relay <= '0;
    end else begin
      column1_notice <= lc_valid[3:2];
      column2_notice <= lc_valid[5:4];
      column2_relay <= column2_notice;
    end
  end

  assign arrived = {column2_relay, column1_notice};
  assign lane_available[1:0] = lane_waiting[1:0];

  // Assertions start at the first reset, since every register is unknown until then.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end
  end

  for (genvar lane = 2; lane < 6; lane++) begin : g_waiting
    logic [WAITING_WIDTH-1:0] count;

    assign lane_available[lane] = count != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (arrived[lane] && !take) begin
        count <= count + 1'b1;
      end else if (take && !arrived[lane]) begin
        count <= count - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && checked) begin
        assert (count <= WAITING_WIDTH'(LC_DEPTH));
        assert (!(count == '0 && take));
        assert (!lane_available[lane] || lane_waiting[lane]);
      end
    end
  end

  // decision
  assign take = credit_in_hand && (&lane_available);

  // columns, west to east
  logic             column0_pop;
  logic             column0_live;
  logic [1:0]       column0_position;
  logic [18:0]      column0_tag_slot;
  logic             column0_saturated;
  logic             column0_mismatch;
  logic [7:0][16:0] column0_sum;

  logic             column1_pop;
  logic             column1_live;
  logic [1:0]       column1_position;
  logic [18:0]      column1_tag_slot;
  logic             column1_saturated;
  logic             column1_mismatch;
  logic [7:0][17:0] column1_sum;

  logic             column2_pop;

  pwt_merge_column #(
    .FIRST(1'b1),
    .SUM_WIDTH(17)
  ) u_column0 (
    .clk,
    .rst_n,
    .scan_en,
    .lc_valid(lc_valid[1:0]),
    .lc_data(lc_data[1:0]),
    .lc_credit(lc_credit[1:0]),
    .lane_credit(lane_credit[1:0]),
    .lane_waiting(lane_waiting[1:0]),
    .in_pop(take),
    .in_live(take),
    .in_position(position),
    .in_tag_slot('0),
    .in_saturated(1'b0),
    .in_mismatch(1'b0),
    .in_sum('0),
    .link_up(link_stage[0]),
    .out_pop(column0_pop),
    .out_live(column0_live),
    .out_position(column0_position),
    .out_tag_slot(column0_tag_slot),
    .out_saturated(column0_saturated),
    .out_mismatch(column0_mismatch),
    .out_sum(column0_sum)
  );

  pwt_merge_column #(
    .FIRST(1'b0),
    .SUM_WIDTH(18)
  ) u_column1 (
    .clk,
    .rst_n,
    .scan_en,
    .lc_valid(lc_valid[3:2]),
    .lc_data(lc_data[3:2]),
    .lc_credit(lc_credit[3:2]),
    .lane_credit(lane_credit[3:2]),
    .lane_waiting(lane_waiting[3:2]),
    .in_pop(column0_pop),
    .in_live(column0_live),
    .in_position(column0_position),
    .in_tag_slot(column0_tag_slot),
    .in_saturated(column0_saturated),
    .in_mismatch(column0_mismatch),
    .in_sum(column0_sum),
    .link_up(link_stage[1]),
    .out_pop(column1_pop),
    .out_live(column1_live),
    .out_position(column1_position),
    .out_tag_slot(column1_tag_slot),
    .out_saturated(column1_saturated),
    .out_mismatch(column1_mismatch),
    .out_sum(column1_sum)
  );

  pwt_merge_column #(
    .FIRST(1'b0),
    .SUM_WIDTH(19)
  ) u_column2 (
    .clk,
    .rst_n,
    .scan_en,
    .lc_valid(lc_valid[5:4]),
    .lc_data(lc_data[5:4]),
    .lc_credit(lc_credit[5:4]),
    .lane_credit(lane_credit[5:4]),
    .lane_waiting(lane_waiting[5:4]),
    .in_pop(column1_pop),
    .in_live(column1_live),
    .in_position(column1_position),
    .in_tag_slot(column1_tag_slot),
    .in_saturated(column1_saturated),
    .in_mismatch(column1_mismatch),
    .in_sum(column1_sum),
    .link_up(link_stage[2]),
    .out_pop(column2_pop),
    .out_live(merged_live),
    .out_position(merged_position),
    .out_tag_slot(merged_tag_slot),
    .out_saturated(merged_saturated),
    .out_mismatch(merged_mismatch),
    .out_sum(merged_sum)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!merged_live || column2_pop);
    end
  end

endmodule
