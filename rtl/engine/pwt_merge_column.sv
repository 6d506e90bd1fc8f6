// One lane column of the merge tree. It holds the FIFOs of its upper and
// lower lane and the column's stage of the running sum. In the cycle that a
// beat of the running sum arrives from the west, both FIFOs pop, and the stage
// either adds the two lanes' parts to the sum or, for a header, compares the
// lanes' tag and slot with those of lane +x and collects their saturation bit.
module pwt_merge_column
  import pwt_lane_pkg::*;
#(
  parameter bit FIRST = 1'b0,
  parameter int SUM_WIDTH = 17
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // lanes of this column, upper then lower
  input  logic [1:0]                lc_valid,
  input  logic [1:0][127:0]         lc_data,
  output logic [1:0]                lc_credit,
  input  logic [1:0]                lane_credit,
  output logic [1:0]                lane_waiting,

  // running sum from the west
  input  logic                      in_pop,
  input  logic                      in_live,
  input  logic [1:0]                in_position,
  input  logic [18:0]               in_tag_slot,
  input  logic                      in_saturated,
  input  logic                      in_mismatch,
  input  logic [7:0][SUM_WIDTH-2:0] in_sum,
  input  logic                      link_up,

  // running sum to the east
  output logic                      out_pop,
  output logic                      out_live,
  output logic [1:0]                out_position,
  output logic [18:0]               out_tag_slot,
  output logic                      out_saturated,
  output logic                      out_mismatch,
  output logic [7:0][SUM_WIDTH-1:0] out_sum
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam int COUNT_WIDTH = $clog2(LC_DEPTH + 1);

  // lane FIFOs
  logic                        fifo_clock;
  logic [1:0][127:0]           head;
  logic [1:0]                  fifo_empty;
  logic [1:0]                  fifo_full;
  // Only column 0 decides from its own FIFOs, by their empty flags.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][COUNT_WIDTH-1:0] fifo_count;
  /* verilator lint_on UNUSEDSIGNAL */

  pwt_clock_gate u_fifo_gate (
    .clk,
    .enable((|lc_valid) || in_pop),
    .test_enable(scan_en),
    .reset_open(!rst_n),
    .gclk(fifo_clock)
  );

  // Assertions start at the first reset, since every register is unknown until then.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    pwt_fifo #(
      .WIDTH(128),
      .DEPTH(LC_DEPTH)
    ) u_fifo (
      .clk(fifo_clock),
      .rst_n,
      .push(lc_valid[lane]),
      .push_data(lc_data[lane]),
      .pop(in_pop),
      .head(head[lane]),
      .empty(fifo_empty[lane]),
      .full(fifo_full[lane]),
      .count(fifo_count[lane])
    );

    // initial credits, after the lane's first bc_credit
    logic                   started;
    logic [COUNT_WIDTH-1:0] initial_left;
    logic                   initial_credit;

    assign initial_credit = started && initial_left != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        started <= 1'b0;
        initial_left <= COUNT_WIDTH'(LC_DEPTH);
        lc_credit[lane] <= 1'b0;
      end else begin
        if (lane_credit[lane]) begin
          started <= 1'b1;
        end
        if (initial_credit) begin
          initial_left <= initial_left - 1'b1;
        end
        lc_credit[lane] <= in_pop || initial_credit;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && checked) begin
        assert (!(lc_valid[lane] && fifo_full[lane]));
        assert (!(in_pop && fifo_empty[lane]));
        assert (!(in_pop && initial_credit));
      end
    end
  end

  assign lane_waiting = ~fifo_empty;

  // stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_pop <= 1'b0;
      out_live <= 1'b0;
    end else begin
      out_pop <= in_pop;
      out_live <= in_live && link_up;
    end
  end

  always_ff @(posedge clk) begin
    out_position <= in_position;
  end

  // header fields
  logic        header_beat;
  logic [18:0] reference;

  assign header_beat = in_pop && in_position == HEADER;
  assign reference = FIRST ? head[0][18:0] : in_tag_slot;

  always_ff @(posedge clk) begin
    if (header_beat) begin
      out_tag_slot <= reference;
      out_saturated <= in_saturated || head[0][24] || head[1][24];
      out_mismatch <= in_mismatch || head[0][18:0] != reference || head[1][18:0] != reference;
    end
  end

  // running sum, exact, so saturation happens once at the east edge
  logic sum_clock;

  pwt_clock_gate u_sum_gate (
    .clk,
    .enable(in_pop && in_position != HEADER),
    .test_enable(scan_en),
    .reset_open(!rst_n),
    .gclk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int part = 0; part < 8; part++) begin
      out_sum[part] <= SUM_WIDTH'(signed'(in_sum[part]))
        + SUM_WIDTH'(signed'(head[0][16*part +: 16]))
        + SUM_WIDTH'(signed'(head[1][16*part +: 16]));
    end
  end

endmodule
