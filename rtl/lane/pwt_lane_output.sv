// Result buffer and contribution output. An entry is taken when its pass
// starts, collects L[0] to L[7] and the saturation flag while the pass runs,
// and leaves as three beats on lc_ once complete, one beat per credit. The
// credit counter starts at zero and counts the engine's returned credits.
module pwt_lane_output
  import pwt_lane_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // entry allocation at the pass start
  input  logic         alloc,
  input  logic [2:0]   alloc_slot,
  input  logic [15:0]  alloc_tag,
  output logic         alloc_entry,
  output logic         room,

  // pass results and saturation
  input  logic         result_write,
  input  logic         result_entry,
  input  logic [2:0]   result_index,
  input  logic [31:0]  result_data,
  input  logic         result_sat,
  input  logic         operand_sat,
  input  logic         operand_entry,
  input  logic         capture,
  input  logic         capture_entry,
  input  logic         capture_sat,

  // contribution pins
  input  logic         lc_credit,
  output logic         lc_valid,
  output logic [127:0] lc_data,

  output logic         close_done,
  output logic         pending
);

  logic                      send_entry;
  logic [RESULTS-1:0][15:0]  tags;
  logic [RESULTS-1:0][2:0]   slots;
  logic [RESULTS-1:0]        sats;
  logic [RESULTS-1:0][255:0] values;

  // entries, each L[j] word behind its own clock gate
  for (genvar e = 0; e < RESULTS; e++) begin : g_entry
    logic        here_alloc;
    logic        here_write;
    logic        here_sat;
    logic [15:0] tag;
    logic [2:0]  slot;
    logic        sat;

    assign here_alloc = alloc && (alloc_entry == 1'(e));
    assign here_write = result_write && (result_entry == 1'(e));
    assign here_sat = (here_write && result_sat) || (operand_sat && (operand_entry == 1'(e))) || (capture && capture_sat && (capture_entry == 1'(e)));

    always_ff @(posedge clk) begin
      if (here_alloc) begin
        tag <= alloc_tag;
        slot <= alloc_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (here_alloc) begin
        sat <= 1'b0;
      end else if (here_sat) begin
        sat <= 1'b1;
      end
    end

    for (genvar j = 0; j < 8; j++) begin : g_word
      logic        word_clk;
      logic [31:0] word;

      pwt_clock_gate u_gate (
        .clk(clk),
        .enable(here_write && (result_index == 3'(j))),
        .test_enable(scan_en),
        .reset_open(!reset_n),
        .gclk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= result_data;
      end

      assign values[e][32 * j +: 32] = word;
    end

    assign tags[e] = tag;
    assign slots[e] = slot;
    assign sats[e] = sat;
  end

  // entry state
  logic               credit_in;
  logic [RESULTS-1:0] complete;
  logic [1:0]         count;
  logic [1:0]         beat;
  logic [2:0]         credits;
  logic               send;
  logic               send_last;

  assign room = count != 2'(RESULTS);
  assign pending = count != 2'd0;
  assign send = complete[send_entry] && (credits != 3'd0);
  assign send_last = send && (beat == 2'd2);
  assign close_done = send_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= lc_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_entry <= 1'b0;
      send_entry <= 1'b0;
      complete <= '0;
      count <= 2'd0;
      beat <= 2'd0;
      credits <= 3'd0;
    end else begin
      for (int e = 0; e < RESULTS; e++) begin
        if (result_write && (result_entry == 1'(e)) && (result_index == 3'd7)) begin
          complete[e] <= 1'b1;
        end else if (send_last && (send_entry == 1'(e))) begin
          complete[e] <= 1'b0;
        end
      end
      if (alloc) begin
        alloc_entry <= !alloc_entry;
      end
      if (send_last) begin
        send_entry <= !send_entry;
        beat <= 2'd0;
      end else if (send) begin
        beat <= beat + 2'd1;
      end
      count <= count + 2'(alloc) - 2'(send_last);
      credits <= credits + 3'(credit_in) - 3'(send);
    end
  end

  // beats
  logic [127:0] beat_data;

  always_comb begin
    case (beat)
      2'd0: beat_data = {103'd0, sats[send_entry], 5'd0, slots[send_entry], tags[send_entry]};
      2'd1: beat_data = values[send_entry][127:0];
      default: beat_data = values[send_entry][255:128];
    endcase
  end

  // The data pins are zero between beats, so the engine may add them
  // without looking at lc_valid.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lc_valid <= 1'b0;
    end else begin
      lc_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    lc_data <= send ? beat_data : 128'd0;
  end

  // Assertions start at the first reset, since every register is unknown until then.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checked) begin
      assert (!(alloc && !room));
      assert (!(result_write && complete[result_entry]));
      assert (credits <= 3'(LC_DEPTH));
      assert (!(count == 2'd0 && send));
    end
  end

endmodule
