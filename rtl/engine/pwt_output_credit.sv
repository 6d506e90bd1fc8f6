// Output credit counter of the le_ link. The link state and the returned
// credits are registered at the east edge and carried west through one
// register per lane column to the counter beside the merge decision. A credit
// travels with the link state of its own cycle, so it counts only when the
// link was up then, and the counter is held at zero while the link is down.
// The same link state tells each merge stage when to drop its beat.
module pwt_output_credit
  import pwt_lane_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       le_credit,
  input  logic       le_rx_up,
  output logic       le_tx_up,
  output logic       rx_up,
  output logic [3:0] link_stage,

  input  logic       take,
  output logic [4:0] credit_count,
  output logic       credit_in_hand
);

  logic       link_east;
  logic [2:0] link_column;
  logic       credit_east;
  logic [2:0] credit_column;

  // east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      le_tx_up <= 1'b0;
      rx_up <= 1'b0;
      credit_east <= 1'b0;
    end else begin
      le_tx_up <= 1'b1;
      rx_up <= le_rx_up;
      credit_east <= le_credit;
    end
  end

  assign link_east = le_tx_up && rx_up;

  // one register per column on the way west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_column <= '0;
      credit_column <= '0;
    end else begin
      link_column <= {link_east, link_column[2:1]};
      credit_column <= {credit_east, credit_column[2:1]};
    end
  end

  // A merge stage at a column drops its beat while the link is down there.
  // Beats move east and the link state west, so every beat decided before a
  // drop of le_rx_up of two or more cycles meets it at some stage.
  assign link_stage = {link_east, link_column};

  // counter at column 0
  always_ff @(posedge clk) begin
    if (!rst_n || !link_column[0]) begin
      credit_count <= '0;
    end else if (credit_column[0] && !take) begin
      credit_count <= credit_count + 1'b1;
    end else if (take && !credit_column[0]) begin
      credit_count <= credit_count - 1'b1;
    end
  end

  // credit check
  always_comb begin
    credit_in_hand = credit_count >= 5'd1;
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
      assert (credit_count <= 5'(LE_CREDITS));
      assert (!(credit_count == 5'(LE_CREDITS) && credit_column[0] && link_column[0] && !take));
      assert (!(credit_count == '0 && take));
    end
  end

endmodule
