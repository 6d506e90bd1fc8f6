// Broadcast of the multipole stream to the six lanes. Beats wait in a
// two-slot skid buffer at the west edge and leave it only when every lane
// holds a credit, then move east one lane column per cycle, so both lanes of a
// column see a beat in the same cycle. The credit counters sit beside the skid
// buffer, and each lane's bc_credit comes back through one register per column.
module pwt_broadcast
  import pwt_lane_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              mp_valid,
  input  logic              mp_first,
  input  logic [127:0]      mp_data,
  output logic              mp_ready,

  output logic [2:0]        bc_valid,
  output logic [2:0]        bc_first,
  output logic [2:0][127:0] bc_data,
  input  logic [5:0]        bc_credit,
  output logic [5:0]        bc_credit_column
);

  localparam int CREDIT_WIDTH = $clog2(BC_DEPTH + 1);

  logic       send;
  logic [5:0] lane_has_credit;
  logic       all_lanes_credit;

  // Skid buffer of two slots. A free slot loads the pins in every cycle, so
  // mp_valid, which arrives late in the cycle, only sets a valid bit and
  // never enables the 129-bit slot registers.
  logic              accept;
  logic [1:0]        slot_valid;
  logic              write_slot;
  logic              read_slot;
  logic [128:0]      head;
  logic              skid_filling;

  assign accept = mp_valid && mp_ready;
  assign head = read_slot ? g_slot[1].beat : g_slot[0].beat;
  assign send = slot_valid[read_slot] && all_lanes_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (accept) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (send) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clock;
    logic [128:0] beat;

    pwt_clock_gate u_slot_gate (
      .clk,
      .enable(!slot_valid[slot]),
      .test_enable(scan_en),
      .reset_open(!rst_n),
      .gclk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      beat <= {mp_first, mp_data};
    end
  end

  // Assertions start at the first reset, since every register is unknown until then.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!(accept && slot_valid[write_slot]));
    end
  end

  // mp_ready is registered, so it drops one beat early
  assign skid_filling = !send && ((&slot_valid) || (accept && (|slot_valid)));

  logic lanes_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_ready <= 1'b0;
      mp_ready <= 1'b0;
    end else begin
      lanes_ready <= lanes_ready || all_lanes_credit;
      mp_ready <= (lanes_ready || all_lanes_credit) && !skid_filling;
    end
  end

  // credit returns, one register per column on the way west
  logic [1:0] credit_column2;
  logic [3:0] credit_column1;
  logic [5:0] credit_column0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_column2 <= '0;
      credit_column1 <= '0;
      credit_column0 <= '0;
    end else begin
      credit_column2 <= bc_credit[5:4];
      credit_column1 <= {credit_column2, bc_credit[3:2]};
      credit_column0 <= {credit_column1, bc_credit[1:0]};
    end
  end

  assign bc_credit_column = {credit_column2, credit_column1[1:0], credit_column0[1:0]};

  // credit counters
  for (genvar lane = 0; lane < 6; lane++) begin : g_credit
    logic [CREDIT_WIDTH-1:0] count;

    assign lane_has_credit[lane] = count != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (credit_column0[lane] && !send) begin
        count <= count + 1'b1;
      end else if (send && !credit_column0[lane]) begin
        count <= count - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && checked) begin
        assert (count <= CREDIT_WIDTH'(BC_DEPTH));
        assert (!(count == CREDIT_WIDTH'(BC_DEPTH) && credit_column0[lane] && !send));
        assert (!(count == '0 && send));
      end
    end
  end

  assign all_lanes_credit = &lane_has_credit;

  // column stages
  logic [2:0] column_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= {column_valid[1:0], send};
    end
  end

  for (genvar column = 0; column < 3; column++) begin : g_column
    logic         column_clock;
    logic         load;
    logic [128:0] source;
    logic [128:0] beat;

    if (column == 0) begin : g_west
      assign load = send;
      assign source = head;
    end else begin : g_east
      assign load = column_valid[column-1];
      assign source = g_column[column-1].beat;
    end

    pwt_clock_gate u_beat_gate (
      .clk,
      .enable(load),
      .test_enable(scan_en),
      .reset_open(!rst_n),
      .gclk(column_clock)
    );

    always_ff @(posedge column_clock) begin
      beat <= source;
    end

    assign bc_valid[column] = column_valid[column];
    assign bc_first[column] = beat[128];
    assign bc_data[column] = beat[127:0];
  end

endmodule
