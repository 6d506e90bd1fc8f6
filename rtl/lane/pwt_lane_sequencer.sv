// Interaction-list sequencer. It keeps the SOURCE records and the CLOSE queue
// in stream order, starts the conversion engine's passes and hands pairs of
// list entries to the translators. Entries leave a record in list order, with
// those naming a slot closed since the previous SOURCE moved to the end, and
// a pair waits while a pass for a CLOSE ahead of its SOURCE on one of its
// slots has not begun its last row. A free-running phase keeps the bank users
// apart, with pairs starting at phase 0 and exponential-to-local passes
// issuing their first MAC at phase 1.
module pwt_lane_sequencer
  import pwt_lane_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         run,

  // parser
  output logic         record_free,
  input  logic         record_write,
  input  logic [1:0]   record_part,
  input  logic [127:0] record_data,
  input  logic         source_commit,
  input  logic [5:0]   source_count,
  input  logic [7:0]   source_closed,
  output logic         close_room,
  input  logic         close_push,
  input  logic [2:0]   close_slot,
  input  logic [15:0]  close_tag,

  // conversion engine
  input  logic         conv_free,
  input  logic         e2l_running,
  input  logic         e2l_last_row,
  input  logic         e2l_capture,
  input  logic         result_room,
  output logic         mp_start,
  output logic         mp_record,
  output logic         e2l_start,
  output logic [2:0]   e2l_slot,
  output logic [15:0]  e2l_tag,
  input  logic         coeff_record,
  input  logic [2:0]   coeff_index,
  output logic [31:0]  coeff_word,
  input  logic         mp_result,
  input  logic [5:0]   mp_result_term,
  input  logic         mp_result_half,

  // translators
  output logic         pair_active,
  output logic [5:0]   pair_position,
  output logic         pair_record,
  output logic         pair_dual,
  output logic [4:0]   pair_offset0,
  output logic [2:0]   pair_slot0,
  output logic [4:0]   pair_offset1,
  output logic [2:0]   pair_slot1,

  // saturation per slot
  input  logic [7:0]   sat_slots,
  output logic         capture_sat,

  output logic         source_done
);

  localparam int SW = SEQUENCE_WIDTH;

  // source records, one per staging half
  // Each list beat keeps a late bit per entry, set when the entry's slot was
  // closed since the previous SOURCE, so the scan needs no slot lookup.
  logic                      parse_pointer;
  logic [15:0]               beat_late;
  logic [RECORDS-1:0][255:0] coeffs;
  logic [RECORDS-1:0][255:0] lists;
  logic [RECORDS-1:0][31:0]  lates;
  logic [RECORDS-1:0][5:0]   counts;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_late[i] = source_closed[record_data[8 * i + 5 +: 3]];
    end
  end

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic              here;
    logic [3:0][127:0] beats;
    logic [1:0][15:0]  late;
    logic [5:0]        count;

    assign here = parse_pointer == 1'(r);

    // coefficient and list beats, each behind its own clock gate
    for (genvar p = 0; p < 4; p++) begin : g_beat
      logic         beat_clk;
      logic [127:0] data;

      pwt_clock_gate u_gate (
        .clk(clk),
        .enable(here && record_write && (record_part == 2'(p))),
        .test_enable(scan_en),
        .reset_open(!reset_n),
        .gclk(beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        data <= record_data;
      end

      assign beats[p] = data;

      if (p >= 2) begin : g_list
        logic [15:0] beat_entries_late;

        always_ff @(posedge beat_clk) begin
          beat_entries_late <= beat_late;
        end

        assign late[p - 2] = beat_entries_late;
      end
    end

    always_ff @(posedge clk) begin
      if (here && source_commit) begin
        count <= source_count;
      end
    end

    assign coeffs[r] = {beats[1], beats[0]};
    assign lists[r] = {beats[3], beats[2]};
    assign lates[r] = late;
    assign counts[r] = count;
  end

  // record state
  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0] record_converted;
  logic [RECORDS-1:0] record_scanned;
  logic [RECORDS-1:0] record_ready;
  logic               mp_pointer;
  logic               scan_pointer;
  logic               scan_load;
  logic [SW-1:0]      committed;
  logic [SW-1:0]      converted;
  logic [SW-1:0]      translated;

  assign record_free = !record_valid[parse_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= '0;
      record_converted <= '0;
      record_scanned <= '0;
      record_ready <= '0;
      parse_pointer <= 1'b0;
      mp_pointer <= 1'b0;
      committed <= '0;
      converted <= '0;
      translated <= '0;
    end else begin
      for (int r = 0; r < RECORDS; r++) begin
        if (source_done && (pair_record == 1'(r))) begin
          record_valid[r] <= 1'b0;
          record_converted[r] <= 1'b0;
          record_scanned[r] <= 1'b0;
          record_ready[r] <= 1'b0;
        end else begin
          if (source_commit && (parse_pointer == 1'(r))) begin
            record_valid[r] <= 1'b1;
          end
          if (mp_start && (mp_pointer == 1'(r))) begin
            record_converted[r] <= 1'b1;
          end
          if (scan_load && (scan_pointer == 1'(r))) begin
            record_scanned[r] <= 1'b1;
          end
          // term 56 is out, so translation can start behind the pass
          if (mp_result && (mp_result_term == 6'd56) && (mp_result_half == 1'(r))) begin
            record_ready[r] <= 1'b1;
          end
        end
      end
      if (source_commit) begin
        parse_pointer <= !parse_pointer;
        committed <= committed + 1'b1;
      end
      if (mp_start) begin
        mp_pointer <= !mp_pointer;
        converted <= converted + 1'b1;
      end
      if (source_done) begin
        translated <= translated + 1'b1;
      end
    end
  end

  assign coeff_word = coeffs[coeff_record][32 * coeff_index +: 32];

  // CLOSE queue, each entry with the number of SOURCEs ahead of it
  logic [CLOSE_DEPTH-1:0]         close_valid;
  logic [CLOSE_DEPTH-1:0][2:0]    close_slots;
  logic [CLOSE_DEPTH-1:0][15:0]   close_tags;
  logic [CLOSE_DEPTH-1:0][SW-1:0] close_ahead;
  logic [1:0]                     close_head;
  logic [1:0]                     close_tail;

  assign close_room = !close_valid[close_tail];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_valid <= '0;
      close_head <= 2'd0;
      close_tail <= 2'd0;
    end else begin
      for (int i = 0; i < CLOSE_DEPTH; i++) begin
        if (close_push && (close_tail == 2'(i))) begin
          close_valid[i] <= 1'b1;
        end else if (e2l_start && (close_head == 2'(i))) begin
          close_valid[i] <= 1'b0;
        end
      end
      if (close_push) begin
        close_tail <= close_tail + 2'd1;
      end
      if (e2l_start) begin
        close_head <= close_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_push) begin
      close_slots[close_tail] <= close_slot;
      close_tags[close_tail] <= close_tag;
      close_ahead[close_tail] <= committed;
    end
  end

  // conversion engine starts
  // A multipole pass waits for every pass of a CLOSE ahead of the previous
  // SOURCE, and a pass waits until every SOURCE ahead of its CLOSE has
  // finished its last pair. Both differences stay within -2 to 2.
  logic [1:0]    phase;
  logic [SW-1:0] mp_margin;
  logic [SW-1:0] e2l_margin;

  assign mp_margin = close_ahead[close_head] - converted;
  assign e2l_margin = translated - close_ahead[close_head];

  assign mp_start = conv_free && run && record_valid[mp_pointer] && !record_converted[mp_pointer] && (!close_valid[close_head] || !mp_margin[SW-1]);
  assign e2l_start = conv_free && run && (phase == 2'd0) && close_valid[close_head] && !e2l_margin[SW-1] && result_room && !mp_start;
  assign mp_record = mp_pointer;
  assign e2l_slot = close_slots[close_head];
  assign e2l_tag = close_tags[close_head];

  // pass in progress
  logic [2:0]    pass_slot;
  logic [SW-1:0] pass_ahead;

  always_ff @(posedge clk) begin
    if (e2l_start) begin
      pass_slot <= close_slots[close_head];
      pass_ahead <= close_ahead[close_head];
    end
  end

  // entry scan
  logic [255:0] scan_list;
  logic [31:0]  scan_late_bits;
  logic [5:0]   scan_count;
  logic [31:0]  early_entries;
  logic [31:0]  late_entries;

  assign scan_list = lists[scan_pointer];
  assign scan_late_bits = lates[scan_pointer];
  assign scan_count = counts[scan_pointer];

  always_comb begin
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      late_entries[i] = (6'(i) < scan_count) && scan_late_bits[i];
      early_entries[i] = (6'(i) < scan_count) && !scan_late_bits[i];
    end
  end

  logic          scan_busy;
  logic          scan_late;
  logic          picked;
  logic          picked_end;
  logic          picked_phase_end;
  logic [31:0]   scan_left;
  logic [SW-1:0] scan_index;
  logic          scan_pick;
  logic [31:0]   lowest;
  logic [31:0]   remaining;
  logic          phase_end;
  logic          list_end;
  logic          next_valid;

  assign scan_load = !scan_busy && record_valid[scan_pointer] && !record_scanned[scan_pointer];
  assign scan_pick = scan_busy && !picked && !next_valid;
  assign lowest = scan_left & (~scan_left + 32'd1);
  assign remaining = scan_left & ~lowest;
  assign phase_end = !several(scan_left);
  assign list_end = phase_end && (scan_late || (late_entries == 32'd0));

  // A pick takes two cycles. The end of the list and the change to the late
  // entries act in the second one, which keeps them off the path through
  // the pick.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_busy <= 1'b0;
      scan_pointer <= 1'b0;
      scan_index <= '0;
    end else if (scan_load) begin
      scan_busy <= 1'b1;
    end else if (picked && picked_end) begin
      scan_busy <= 1'b0;
      scan_pointer <= !scan_pointer;
      scan_index <= scan_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_load) begin
      scan_left <= (early_entries != 32'd0) ? early_entries : late_entries;
      scan_late <= early_entries == 32'd0;
    end else if (picked && picked_phase_end) begin
      scan_left <= late_entries;
      scan_late <= 1'b1;
    end else if (scan_pick) begin
      scan_left <= remaining;
    end
  end

  // picked entry, read from its record in the next cycle, before the scan
  // moves on to the next record
  logic [31:0] picked_one;
  logic [7:0]  entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      picked <= 1'b0;
    end else begin
      picked <= scan_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_pick) begin
      picked_one <= lowest;
      picked_end <= list_end;
      picked_phase_end <= phase_end;
    end
  end

  always_comb begin
    entry = 8'd0;
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      entry = entry | (scan_list[8 * i +: 8] & {8{picked_one[i]}});
    end
  end

  // next pair
  logic          next_half;
  logic [7:0]    next_entry0;
  logic [7:0]    next_entry1;
  logic          next_dual;
  logic          next_last;
  logic          next_record;
  logic [SW-1:0] next_index;
  logic          pair_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      next_half <= 1'b0;
    end else if (pair_go) begin
      next_valid <= 1'b0;
    end else if (picked) begin
      if (next_half) begin
        next_valid <= 1'b1;
        next_half <= 1'b0;
      end else if (picked_end || (TRANSLATORS == 1)) begin
        next_valid <= 1'b1;
      end else begin
        next_half <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (picked) begin
      next_last <= picked_end;
      if (next_half) begin
        next_entry1 <= entry;
        next_dual <= 1'b1;
      end else begin
        next_entry0 <= entry;
        next_dual <= 1'b0;
        next_record <= scan_pointer;
        next_index <= scan_index;
      end
    end
  end

  // hold for a pass ahead of the pair's SOURCE that has not begun its last row
  logic [7:0] named;
  logic       hold;

  always_comb begin
    named = 8'd1 << next_entry0[7:5];
    if (next_dual) begin
      named = named | (8'd1 << next_entry1[7:5]);
    end
    hold = e2l_running && !e2l_last_row && (pass_ahead == next_index) && named[pass_slot];
    for (int i = 0; i < CLOSE_DEPTH; i++) begin
      hold = hold || (close_valid[i] && (close_ahead[i] == next_index) && named[close_slots[i]]);
    end
  end

  // pairs, 64 cycles each from phase 0
  logic pair_end;
  logic pair_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign pair_end = pair_active && (pair_position == 6'd63);
  assign pair_go = (phase == 2'd3) && next_valid && (!pair_active || pair_end) && record_ready[next_record] && run && !hold;
  assign source_done = pair_end && pair_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_active <= 1'b0;
    end else if (pair_go) begin
      pair_active <= 1'b1;
    end else if (pair_end) begin
      pair_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_go) begin
      pair_position <= 6'd0;
      pair_record <= next_record;
      pair_dual <= next_dual;
      pair_last <= next_last;
      pair_offset0 <= next_entry0[4:0];
      pair_slot0 <= next_entry0[7:5];
      pair_offset1 <= next_entry1[4:0];
      pair_slot1 <= next_entry1[7:5];
    end else begin
      pair_position <= pair_position + 6'd1;
    end
  end

  // sticky saturation per slot
  // The pass takes its slot's flag when it begins its last row, which is
  // after the last update of any SOURCE ahead and before the first one of a
  // later SOURCE.
  logic [7:0] slot_sat;

  assign capture_sat = slot_sat[pass_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_sat <= '0;
    end else if (e2l_capture) begin
      slot_sat <= (slot_sat & ~(8'd1 << pass_slot)) | sat_slots;
    end else begin
      slot_sat <= slot_sat | sat_slots;
    end
  end

  // checks
  // Assertions start at the first reset, since every register is unknown until then.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checked) begin
      assert (!((record_write || source_commit) && record_valid[parse_pointer]));
      assert (!(close_push && !close_room));
      assert (!(e2l_start && !close_valid[close_head]));
      assert (!(pair_go && !record_converted[next_record]));
      // A staging word is written before the pair on its half reads it.
      assert (!(mp_result && mp_result_term[0] && pair_active && (pair_record == mp_result_half) && (pair_position[5:1] >= mp_result_term[5:1])));
    end
  end

  // more than one bit set, by a tree rather than through the carry chain of
  // the lowest-bit search
  function automatic logic several(input logic [31:0] bits);
    logic [31:0] any;
    logic [31:0] many;
    any = bits;
    many = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        many[i] = many[2 * i] || many[2 * i + 1] || (any[2 * i] && any[2 * i + 1]);
        any[i] = any[2 * i] || any[2 * i + 1];
      end
    end
    return many[0];
  endfunction

endmodule
