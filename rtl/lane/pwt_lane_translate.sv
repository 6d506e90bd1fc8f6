// Translators and their operand feed. A pair reads one staging word (two
// terms) every second cycle, and translator 1 takes each term one cycle
// before translator 0. The two read their factor words on alternate cycles,
// so both offsets may sit in one single-port factor table.
module pwt_lane_translate
  import pwt_lane_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic [4:0]                xlat_shift,

  // pair from the sequencer
  input  logic                      pair_active,
  input  logic [5:0]                pair_position,
  input  logic                      pair_record,
  input  logic                      pair_dual,
  input  logic [4:0]                pair_offset0,
  input  logic [2:0]                pair_slot0,
  input  logic [4:0]                pair_offset1,
  input  logic [2:0]                pair_slot1,

  // staging memory read port
  output logic                      stage_read,
  output logic [5:0]                stage_raddr,
  input  logic [63:0]               stage_rdata,

  // factor tables
  output logic [3:0]                factor_read,
  output logic [7:0]                factor_addr,
  input  logic [3:0][63:0]          factor_rdata,

  // translator results
  output logic                      out0_valid,
  output logic [63:0]               out0_q,
  output logic                      out0_sat,
  output logic [TERM_TAG_WIDTH-1:0] out0_tag,
  output logic                      out1_valid,
  output logic [63:0]               out1_q,
  output logic                      out1_sat,
  output logic [TERM_TAG_WIDTH-1:0] out1_tag,

  output logic                      busy
);

  // staging and translator 1's factor read on even positions, translator 0's
  // factor on odd ones
  logic read_even;
  logic read_odd;

  assign read_even = pair_active && !pair_position[0];
  assign read_odd = pair_active && pair_position[0];

  assign stage_read = read_even;
  assign stage_raddr = {pair_record, pair_position[5:1]};
  assign factor_addr = pair_position[0] ? {pair_offset0[4:2], pair_position[5:1]} : {pair_offset1[4:2], pair_position[5:1]};

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      factor_read[t] = (read_even && pair_dual && (pair_offset1[1:0] == 2'(t))) || (read_odd && (pair_offset0[1:0] == 2'(t)));
    end
  end

  // read data
  logic       word_valid;
  logic [4:0] word_index;
  logic [2:0] word_slot0;
  logic [2:0] word_slot1;
  logic       word_dual;
  logic [1:0] word_table0;
  logic [1:0] word_table1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_even;
    end
  end

  always_ff @(posedge clk) begin
    word_index <= pair_position[5:1];
    word_slot0 <= pair_slot0;
    word_slot1 <= pair_slot1;
    word_dual <= pair_dual;
    word_table0 <= pair_offset0[1:0];
    word_table1 <= pair_offset1[1:0];
  end

  // the staging word and translator 1's factor word load together
  logic        word_clk;
  logic [63:0] stage_word;

  pwt_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .reset_open(!reset_n),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    stage_word <= stage_rdata;
  end

  // two cycles per word, even term first
  logic       term_valid;
  logic       term_odd;
  logic [4:0] term_index;
  logic [2:0] term_slot0;
  logic [2:0] term_slot1;
  logic       term_dual;
  logic [1:0] term_table0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
      term_odd <= 1'b0;
    end else if (word_valid) begin
      term_valid <= 1'b1;
      term_odd <= 1'b0;
    end else if (term_valid && !term_odd) begin
      term_odd <= 1'b1;
    end else begin
      term_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      term_index <= word_index;
      term_slot0 <= word_slot0;
      term_slot1 <= word_slot1;
      term_dual <= word_dual;
      term_table0 <= word_table0;
    end
  end

  // translator 0's factor word, read one cycle after translator 1's
  logic        factor_clk0;
  logic [63:0] factor_word0;

  pwt_clock_gate u_factor_gate0 (
    .clk(clk),
    .enable(term_valid && !term_odd),
    .test_enable(scan_en),
    .reset_open(!reset_n),
    .gclk(factor_clk0)
  );

  always_ff @(posedge factor_clk0) begin
    factor_word0 <= factor_rdata[term_table0];
  end

  // translator 1 operands
  logic                      operand1_valid;
  logic                      operand1_dual;
  logic [31:0]               operand1_e;
  logic [5:0]                operand1_term;
  logic [2:0]                operand1_slot0;
  logic [2:0]                operand1_slot1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand1_valid <= 1'b0;
    end else begin
      operand1_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand1_dual <= term_dual;
    operand1_e <= term_odd ? stage_word[63:32] : stage_word[31:0];
    operand1_term <= {term_index, term_odd};
    operand1_slot0 <= term_slot0;
    operand1_slot1 <= term_slot1;
  end

  // translator 0 operands, one cycle later on the same term
  logic                      operand0_valid;
  logic [31:0]               operand0_e;
  logic [31:0]               operand0_f;
  logic [5:0]                operand0_term;
  logic [2:0]                operand0_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand0_valid <= 1'b0;
    end else begin
      operand0_valid <= operand1_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand0_e <= operand1_e;
    operand0_f <= operand1_term[0] ? factor_word0[63:32] : factor_word0[31:0];
    operand0_term <= operand1_term;
    operand0_slot <= operand1_slot0;
  end

  pwt_translator #(
    .TAG_WIDTH(TERM_TAG_WIDTH)
  ) u_translator0 (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(operand0_valid),
    .e(operand0_e),
    .f(operand0_f),
    .shift(xlat_shift),
    .in_tag({operand0_slot, operand0_term}),
    .out_valid(out0_valid),
    .q(out0_q),
    .q_sat(out0_sat),
    .out_tag(out0_tag)
  );

  // A translator shows no valid outside for two cycles of its pipeline, so
  // busy keeps a copy of translator 0's valid pipeline.
  logic [1:0] multiplying;

  if (TRANSLATORS == 2) begin : g_second
    logic [63:0] factor_word1;
    logic [31:0] operand1_f;

    always_ff @(posedge word_clk) begin
      factor_word1 <= factor_rdata[word_table1];
    end

    always_ff @(posedge clk) begin
      operand1_f <= term_odd ? factor_word1[63:32] : factor_word1[31:0];
    end

    pwt_translator #(
      .TAG_WIDTH(TERM_TAG_WIDTH)
    ) u_translator1 (
      .clk(clk),
      .rst_n(reset_n),
      .in_valid(operand1_valid && operand1_dual),
      .e(operand1_e),
      .f(operand1_f),
      .shift(xlat_shift),
      .in_tag({operand1_slot1, operand1_term}),
      .out_valid(out1_valid),
      .q(out1_q),
      .q_sat(out1_sat),
      .out_tag(out1_tag)
    );
  end else begin : g_single
    logic unused_second;

    assign unused_second = ^{word_table1, operand1_dual, operand1_slot1};
    assign out1_valid = 1'b0;
    assign out1_q = '0;
    assign out1_sat = 1'b0;
    assign out1_tag = '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      multiplying <= '0;
    end else begin
      multiplying <= {multiplying[0], operand0_valid};
    end
  end

  assign busy = pair_active || word_valid || term_valid || operand1_valid || operand0_valid || (multiplying != 2'd0) || out0_valid;

endmodule
