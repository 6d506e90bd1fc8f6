// Broadcast input of the lane: pin registers, the 8-beat input buffer with
// its credit return, and the message parser. The parser hands this lane's
// coefficients and list beats to the sequencer's source records as they
// arrive and commits the record only on the SOURCE's last beat, so a message
// that a new first beat cuts short leaves nothing behind.
module pwt_lane_input
  import pwt_lane_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [2:0]   lane_id,

  // broadcast pins
  input  logic         bc_valid,
  input  logic         bc_first,
  input  logic [127:0] bc_data,
  output logic         bc_credit,

  // source records
  input  logic         record_free,
  output logic         record_write,
  output logic [1:0]   record_part,
  output logic [127:0] record_data,
  output logic         source_commit,
  output logic         source_empty,
  output logic [5:0]   source_count,
  output logic [7:0]   source_closed,

  // CLOSE queue
  input  logic         close_room,
  output logic         close_push,
  output logic [2:0]   close_slot,
  output logic [15:0]  close_tag,

  output logic         input_empty
);

  // pin registers
  logic         beat_valid;
  logic         beat_first;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= bc_first;
    beat_data <= bc_data;
  end

  // input buffer, clocked only when it moves
  logic         fifo_pop;
  logic         fifo_clk;
  logic [128:0] head;
  logic         fifo_empty;

  pwt_clock_gate u_fifo_gate (
    .clk(clk),
    .enable(beat_valid || fifo_pop),
    .test_enable(scan_en),
    .reset_open(!reset_n),
    .gclk(fifo_clk)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  pwt_fifo #(
    .WIDTH(129),
    .DEPTH(BC_DEPTH)
  ) u_fifo (
    .clk(fifo_clk),
    .rst_n(reset_n),
    .push(beat_valid),
    .push_data({beat_first, beat_data}),
    .pop(fifo_pop),
    .head(head),
    .empty(fifo_empty),
    .full(),
    .count()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign input_empty = fifo_empty;

  // credit return
  // The counter starts at the buffer depth, so the first 8 credits go out
  // one per cycle after reset and later ones follow the pops.
  logic [3:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= 4'(BC_DEPTH);
      bc_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 4'(fifo_pop) - 4'(credits_owed != 4'd0);
      bc_credit <= credits_owed != 4'd0;
    end
  end

  // header fields
  // The six counts are kept from the header, and the places of this lane's
  // list beats are worked out from them while the body arrives.
  logic       head_first;
  logic [1:0] head_type;
  logic [5:0] counts [6];
  logic [5:0] own_count;
  logic [4:0] beats_ahead;
  logic [4:0] beats_all;

  assign head_first = head[128];
  assign head_type = head[1:0];

  always_comb begin
    own_count = counts[0];
    beats_ahead = 5'd0;
    beats_all = 5'd0;
    for (int d = 0; d < 6; d++) begin
      if (3'(d) == lane_id) begin
        own_count = counts[d];
      end
      if (3'(d) < lane_id) begin
        beats_ahead = beats_ahead + list_beats(counts[d]);
      end
      beats_all = beats_all + list_beats(counts[d]);
    end
  end

  // parser state
  logic       in_source;
  logic [4:0] beat;
  logic [4:0] list_beat;
  logic [4:0] last_beat;
  logic [7:0] closed;
  logic       body;
  logic       stall;

  assign list_beat = 5'd3 + beats_ahead;
  assign last_beat = 5'd2 + beats_all;

  // A SOURCE with work for this lane waits at its first coefficient beat
  // until a record is free. The parser also stops while the CLOSE queue is
  // full, whatever the next beat is, so that the pop does not wait for the
  // buffer's head.
  assign stall = !close_room || (in_source && (beat == 5'd1) && (own_count != 6'd0) && !record_free);

  assign fifo_pop = !fifo_empty && !stall;
  assign body = fifo_pop && !head_first && in_source;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_source <= 1'b0;
      closed <= '0;
    end else if (fifo_pop && head_first) begin
      in_source <= head_type == MSG_SOURCE;
      if (close_push) begin
        closed[close_slot] <= 1'b1;
      end
    end else if (body && (beat == last_beat)) begin
      in_source <= 1'b0;
      closed <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && head_first) begin
      beat <= 5'd1;
      for (int d = 0; d < 6; d++) begin
        counts[d] <= head[8 * d + 32 +: 6];
      end
    end else if (body) begin
      beat <= beat + 5'd1;
    end
  end

  // record writes
  // The second list beat is written even when the count is 16 or less, and
  // then holds another direction's list. The record's count masks it.
  assign record_write = body && (own_count != 6'd0) && ((beat == 5'd1) || (beat == 5'd2) || (beat == list_beat) || (beat == list_beat + 5'd1));
  assign record_data = head[127:0];

  always_comb begin
    if (beat == 5'd1) begin
      record_part = 2'd0;
    end else if (beat == 5'd2) begin
      record_part = 2'd1;
    end else if (beat == list_beat) begin
      record_part = 2'd2;
    end else begin
      record_part = 2'd3;
    end
  end

  assign source_commit = body && (beat == last_beat) && (own_count != 6'd0);
  assign source_empty = body && (beat == last_beat) && (own_count == 6'd0);
  assign source_count = own_count;
  assign source_closed = closed;

  // CLOSE
  assign close_push = fifo_pop && head_first && (head_type == MSG_CLOSE);
  assign close_slot = head[10:8];
  assign close_tag = head[31:16];

  // The buffer checks its own overflow, which means a beat came without a
  // credit.
  // Assertions start at the first reset, since every register is unknown until then.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checked) begin
      assert (credits_owed <= 4'(BC_DEPTH));
    end
  end

  function automatic logic [4:0] list_beats(input logic [5:0] count);
    return 5'(count[5:4]) + 5'(count[3:0] != 4'd0);
  endfunction

endmodule
