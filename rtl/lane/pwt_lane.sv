// One direction lane. The parser and sequencer feed the conversion engine and
// two translators, whose results reach four accumulator banks through the
// scatter crossbar, and finished passes leave through the result buffer.
// Every input is registered at its pin and every output comes from a
// register, and the pin register of rst_n resets everything else.
module pwt_lane
  import pwt_lane_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // broadcast input
  input logic bc_valid,
  input logic bc_first,
  input logic [127:0] bc_data,
  output logic bc_credit,

  // contribution output
  output logic lc_valid,
  output logic [127:0] lc_data,
  input logic lc_credit,

  // register bus
  input logic cfg_valid,
  input logic cfg_write,
  input logic [7:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  output logic cfg_ready,
  output logic cfg_error,
  output logic [31:0] cfg_rdata,

  // strap
  input logic [2:0] lane_id,

  // test
  input logic scan_en,
  input logic test_mode,
  input logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // reset pin register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis. The clock gates take scan_en,
  // and the lane has no other use for test_mode.
  assign scan_out = 4'd0;

  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);

  // settings from the register port
  logic       run;
  logic [4:0] m2e_shift;
  logic [4:0] e2l_shift;
  logic [4:0] operand_shift;
  logic [4:0] xlat_shift;
  logic [2:0] lane_number;

  // parser to sequencer
  logic         record_free;
  logic         record_write;
  logic [1:0]   record_part;
  logic [127:0] record_data;
  logic         source_commit;
  logic         source_empty;
  logic [5:0]   source_count;
  logic [7:0]   source_closed;
  logic         close_room;
  logic         close_push;
  logic [2:0]   close_slot;
  logic [15:0]  close_tag;
  logic         input_empty;

  pwt_lane_input u_input (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .lane_id(lane_number),
    .bc_valid(bc_valid),
    .bc_first(bc_first),
    .bc_data(bc_data),
    .bc_credit(bc_credit),
    .record_free(record_free),
    .record_write(record_write),
    .record_part(record_part),
    .record_data(record_data),
    .source_commit(source_commit),
    .source_empty(source_empty),
    .source_count(source_count),
    .source_closed(source_closed),
    .close_room(close_room),
    .close_push(close_push),
    .close_slot(close_slot),
    .close_tag(close_tag),
    .input_empty(input_empty)
  );

  // sequencer
  logic        conv_free;
  logic        e2l_running;
  logic        e2l_last_row;
  logic        e2l_capture;
  logic        e2l_entry_now;
  logic        result_room;
  logic        mp_start;
  logic        mp_record;
  logic        e2l_start;
  logic [2:0]  e2l_slot;
  logic [15:0] e2l_tag;
  logic        e2l_entry;
  logic        coeff_record;
  logic [2:0]  coeff_index;
  logic [31:0] coeff_word;
  logic        mp_result;
  logic [5:0]  mp_result_term;
  logic        mp_result_half;
  logic        pair_active;
  logic [5:0]  pair_position;
  logic        pair_record;
  logic        pair_dual;
  logic [4:0]  pair_offset0;
  logic [2:0]  pair_slot0;
  logic [4:0]  pair_offset1;
  logic [2:0]  pair_slot1;
  logic [7:0]  sat_slots;
  logic        capture_sat;
  logic        source_done;

  pwt_lane_sequencer u_sequencer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .run(run),
    .record_free(record_free),
    .record_write(record_write),
    .record_part(record_part),
    .record_data(record_data),
    .source_commit(source_commit),
    .source_count(source_count),
    .source_closed(source_closed),
    .close_room(close_room),
    .close_push(close_push),
    .close_slot(close_slot),
    .close_tag(close_tag),
    .conv_free(conv_free),
    .e2l_running(e2l_running),
    .e2l_last_row(e2l_last_row),
    .e2l_capture(e2l_capture),
    .result_room(result_room),
    .mp_start(mp_start),
    .mp_record(mp_record),
    .e2l_start(e2l_start),
    .e2l_slot(e2l_slot),
    .e2l_tag(e2l_tag),
    .coeff_record(coeff_record),
    .coeff_index(coeff_index),
    .coeff_word(coeff_word),
    .mp_result(mp_result),
    .mp_result_term(mp_result_term),
    .mp_result_half(mp_result_half),
    .pair_active(pair_active),
    .pair_position(pair_position),
    .pair_record(pair_record),
    .pair_dual(pair_dual),
    .pair_offset0(pair_offset0),
    .pair_slot0(pair_slot0),
    .pair_offset1(pair_offset1),
    .pair_slot1(pair_slot1),
    .sat_slots(sat_slots),
    .capture_sat(capture_sat),
    .source_done(source_done)
  );

  // conversion engine
  logic             conv0_read;
  logic             conv1_read;
  logic [7:0]       conv_addr;
  logic [63:0]      conv0_rdata;
  logic [63:0]      conv1_rdata;
  logic [3:0]       pass_valid;
  logic [6:0]       pass_addr;
  logic             pass_clear;
  logic [3:0]       pass_data_valid;
  logic [3:0][63:0] pass_data;
  logic             stage_write;
  logic [5:0]       stage_waddr;
  logic [63:0]      stage_wdata;
  logic             mp_sat;
  logic             result_write;
  logic             result_entry;
  logic [2:0]       result_index;
  logic [31:0]      result_data;
  logic             result_sat;
  logic             operand_sat;
  logic             operand_entry;
  logic             convert_busy;

  pwt_lane_convert u_convert (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .m2e_shift(m2e_shift),
    .e2l_shift(e2l_shift),
    .operand_shift(operand_shift),
    .mp_start(mp_start),
    .mp_record(mp_record),
    .e2l_start(e2l_start),
    .e2l_slot(e2l_slot),
    .e2l_entry(e2l_entry),
    .conv_free(conv_free),
    .e2l_running(e2l_running),
    .e2l_last_row(e2l_last_row),
    .e2l_capture(e2l_capture),
    .e2l_entry_now(e2l_entry_now),
    .coeff_record(coeff_record),
    .coeff_index(coeff_index),
    .coeff_word(coeff_word),
    .conv0_read(conv0_read),
    .conv1_read(conv1_read),
    .conv_addr(conv_addr),
    .conv0_rdata(conv0_rdata),
    .conv1_rdata(conv1_rdata),
    .pass_valid(pass_valid),
    .pass_addr(pass_addr),
    .pass_clear(pass_clear),
    .pass_data_valid(pass_data_valid),
    .pass_data(pass_data),
    .stage_write(stage_write),
    .stage_waddr(stage_waddr),
    .stage_wdata(stage_wdata),
    .mp_result(mp_result),
    .mp_result_term(mp_result_term),
    .mp_result_half(mp_result_half),
    .mp_sat(mp_sat),
    .result_write(result_write),
    .result_entry(result_entry),
    .result_index(result_index),
    .result_data(result_data),
    .result_sat(result_sat),
    .operand_sat(operand_sat),
    .operand_entry(operand_entry),
    .busy(convert_busy)
  );

  // translators
  logic                      stage_read;
  logic [5:0]                stage_raddr;
  logic [63:0]               stage_rdata;
  logic [3:0]                factor_read;
  logic [7:0]                factor_addr;
  logic [3:0][63:0]          factor_rdata;
  logic                      out0_valid;
  logic [63:0]               out0_q;
  logic                      out0_sat;
  logic [TERM_TAG_WIDTH-1:0] out0_tag;
  logic                      out1_valid;
  logic [63:0]               out1_q;
  logic                      out1_sat;
  logic [TERM_TAG_WIDTH-1:0] out1_tag;
  logic                      translate_busy;

  pwt_lane_translate u_translate (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .xlat_shift(xlat_shift),
    .pair_active(pair_active),
    .pair_position(pair_position),
    .pair_record(pair_record),
    .pair_dual(pair_dual),
    .pair_offset0(pair_offset0),
    .pair_slot0(pair_slot0),
    .pair_offset1(pair_offset1),
    .pair_slot1(pair_slot1),
    .stage_read(stage_read),
    .stage_raddr(stage_raddr),
    .stage_rdata(stage_rdata),
    .factor_read(factor_read),
    .factor_addr(factor_addr),
    .factor_rdata(factor_rdata),
    .out0_valid(out0_valid),
    .out0_q(out0_q),
    .out0_sat(out0_sat),
    .out0_tag(out0_tag),
    .out1_valid(out1_valid),
    .out1_q(out1_q),
    .out1_sat(out1_sat),
    .out1_tag(out1_tag),
    .busy(translate_busy)
  );

  // scatter crossbar
  logic [3:0]       upd_valid;
  logic [3:0][6:0]  upd_addr;
  logic [3:0][63:0] upd_q;
  logic [3:0]       upd_done;
  logic [3:0]       upd_sat;
  logic             product_sat;
  logic             sum_sat;
  logic             scatter_busy;

  pwt_lane_scatter u_scatter (
    .clk(clk),
    .reset_n(reset_n),
    .out0_valid(out0_valid),
    .out0_q(out0_q),
    .out0_sat(out0_sat),
    .out0_tag(out0_tag),
    .out1_valid(out1_valid),
    .out1_q(out1_q),
    .out1_sat(out1_sat),
    .out1_tag(out1_tag),
    .upd_valid(upd_valid),
    .upd_addr(upd_addr),
    .upd_q(upd_q),
    .upd_done(upd_done),
    .upd_sat(upd_sat),
    .sat_slots(sat_slots),
    .product_sat(product_sat),
    .sum_sat(sum_sat),
    .busy(scatter_busy)
  );

  // result buffer and contribution output
  logic output_pending;
  logic close_done;

  pwt_lane_output u_output (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .alloc(e2l_start),
    .alloc_slot(e2l_slot),
    .alloc_tag(e2l_tag),
    .alloc_entry(e2l_entry),
    .room(result_room),
    .result_write(result_write),
    .result_entry(result_entry),
    .result_index(result_index),
    .result_data(result_data),
    .result_sat(result_sat),
    .operand_sat(operand_sat),
    .operand_entry(operand_entry),
    .capture(e2l_capture),
    .capture_entry(e2l_entry_now),
    .capture_sat(capture_sat),
    .lc_credit(lc_credit),
    .lc_valid(lc_valid),
    .lc_data(lc_data),
    .close_done(close_done),
    .pending(output_pending)
  );

  // register port
  logic             busy;
  logic             table_access;
  logic             table_write;
  logic [2:0]       table_select;
  logic [7:0]       table_word;
  logic [63:0]      table_wdata;
  logic [5:0][63:0] table_rdata;

  assign busy = convert_busy || translate_busy || scatter_busy || output_pending;

  pwt_lane_regs u_regs (
    .clk(clk),
    .reset_n(reset_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ready(cfg_ready),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .lane_id(lane_id),
    .lane_number(lane_number),
    .run(run),
    .m2e_shift(m2e_shift),
    .e2l_shift(e2l_shift),
    .operand_shift(operand_shift),
    .xlat_shift(xlat_shift),
    .busy(busy),
    .input_empty(input_empty),
    .product_sat(product_sat),
    .sum_sat(sum_sat),
    .operand_sat(operand_sat),
    .result_sat(mp_sat || (result_write && result_sat)),
    .source_done(source_done),
    .source_empty(source_empty),
    .close_done(close_done),
    .table_access(table_access),
    .table_write(table_write),
    .table_select(table_select),
    .table_word(table_word),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata)
  );

  // conversion tables
  // The register port reaches a table only while the lane is stopped and
  // idle, so the table address follows the register port whenever no pass
  // or pair is reading.
  logic [5:0] table_hit;
  logic [7:0] conv_table_addr;
  logic [7:0] factor_table_addr;

  always_comb begin
    table_hit[0] = table_access && (table_select == TABLE_CONV0);
    table_hit[1] = table_access && (table_select == TABLE_CONV1);
    for (int t = 0; t < 4; t++) begin
      table_hit[2 + t] = table_access && (table_select == TABLE_FACTOR0 + 3'(t));
    end
  end

  assign conv_table_addr = (conv0_read || conv1_read) ? conv_addr : table_word;
  assign factor_table_addr = pair_active ? factor_addr : table_word;

  pwt_table_ram u_conv0 (
    .clk(clk),
    .enable(conv0_read || table_hit[0]),
    .write(table_hit[0] && table_write),
    .addr(conv_table_addr),
    .wdata(table_wdata),
    .rdata(conv0_rdata)
  );

  pwt_table_ram u_conv1 (
    .clk(clk),
    .enable(conv1_read || table_hit[1]),
    .write(table_hit[1] && table_write),
    .addr(conv_table_addr),
    .wdata(table_wdata),
    .rdata(conv1_rdata)
  );

  // factor tables, offset o in table o mod 4
  pwt_table_ram u_factor0 (
    .clk(clk),
    .enable(factor_read[0] || table_hit[2]),
    .write(table_hit[2] && table_write),
    .addr(factor_table_addr),
    .wdata(table_wdata),
    .rdata(factor_rdata[0])
  );

  pwt_table_ram u_factor1 (
    .clk(clk),
    .enable(factor_read[1] || table_hit[3]),
    .write(table_hit[3] && table_write),
    .addr(factor_table_addr),
    .wdata(table_wdata),
    .rdata(factor_rdata[1])
  );

  pwt_table_ram u_factor2 (
    .clk(clk),
    .enable(factor_read[2] || table_hit[4]),
    .write(table_hit[4] && table_write),
    .addr(factor_table_addr),
    .wdata(table_wdata),
    .rdata(factor_rdata[2])
  );

  pwt_table_ram u_factor3 (
    .clk(clk),
    .enable(factor_read[3] || table_hit[5]),
    .write(table_hit[5] && table_write),
    .addr(factor_table_addr),
    .wdata(table_wdata),
    .rdata(factor_rdata[3])
  );

  assign table_rdata = {factor_rdata, conv1_rdata, conv0_rdata};

  // staging memory, half n mod 2 for source n
  pwt_stage_rf u_stage (
    .clk(clk),
    .read(stage_read),
    .raddr(stage_raddr),
    .rdata(stage_rdata),
    .write(stage_write),
    .waddr(stage_waddr),
    .wdata(stage_wdata)
  );

  // accumulator banks, terms k mod 4 = b at word 16t + k/4
  pwt_acc_bank u_bank0 (
    .clk(clk),
    .rst_n(reset_n),
    .upd_valid(upd_valid[0]),
    .upd_addr(upd_addr[0]),
    .upd_q(upd_q[0]),
    .upd_done(upd_done[0]),
    .upd_sat(upd_sat[0]),
    .pass_valid(pass_valid[0]),
    .pass_addr(pass_addr),
    .pass_clear(pass_clear),
    .pass_data_valid(pass_data_valid[0]),
    .pass_data(pass_data[0])
  );

  pwt_acc_bank u_bank1 (
    .clk(clk),
    .rst_n(reset_n),
    .upd_valid(upd_valid[1]),
    .upd_addr(upd_addr[1]),
    .upd_q(upd_q[1]),
    .upd_done(upd_done[1]),
    .upd_sat(upd_sat[1]),
    .pass_valid(pass_valid[1]),
    .pass_addr(pass_addr),
    .pass_clear(pass_clear),
    .pass_data_valid(pass_data_valid[1]),
    .pass_data(pass_data[1])
  );

  pwt_acc_bank u_bank2 (
    .clk(clk),
    .rst_n(reset_n),
    .upd_valid(upd_valid[2]),
    .upd_addr(upd_addr[2]),
    .upd_q(upd_q[2]),
    .upd_done(upd_done[2]),
    .upd_sat(upd_sat[2]),
    .pass_valid(pass_valid[2]),
    .pass_addr(pass_addr),
    .pass_clear(pass_clear),
    .pass_data_valid(pass_data_valid[2]),
    .pass_data(pass_data[2])
  );

  pwt_acc_bank u_bank3 (
    .clk(clk),
    .rst_n(reset_n),
    .upd_valid(upd_valid[3]),
    .upd_addr(upd_addr[3]),
    .upd_q(upd_q[3]),
    .upd_done(upd_done[3]),
    .upd_sat(upd_sat[3]),
    .pass_valid(pass_valid[3]),
    .pass_addr(pass_addr),
    .pass_clear(pass_clear),
    .pass_data_valid(pass_data_valid[3]),
    .pass_data(pass_data[3])
  );

  // bank hazards
  logic [2:0] pass_slot;
  logic [5:0] pass_term;
  logic       pair_names_pass_slot;

  always_comb begin
    pass_term = {pass_addr[3:0], 2'd0};
    for (int b = 0; b < 4; b++) begin
      if (pass_valid[b]) begin
        pass_term = {pass_addr[3:0], 2'(b)};
      end
    end
  end

  assign pass_slot = pass_addr[6:4];
  assign pair_names_pass_slot = pair_active && ((pair_slot0 == pass_slot) || (pair_dual && (pair_slot1 == pass_slot)));

  // Assertions start at the first reset, since every register is unknown until then.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checked) begin
      // one user per bank port and per table
      assert ((upd_valid & pass_valid) == 4'd0);
      assert (!(table_access && (pair_active || conv0_read || conv1_read)));
      // A pass reads a slot that a pair is updating only in its last row and
      // ahead of that pair's update of the term.
      assert (!((pass_valid != 4'd0) && pair_names_pass_slot && !(pass_clear && (7'(pair_position) < 7'(pass_term) + 7'd7))));
      assert (!((pass_valid != 4'd0) && out0_valid && (out0_tag == {pass_slot, pass_term})));
      assert (!((pass_valid != 4'd0) && out1_valid && (out1_tag == {pass_slot, pass_term})));
    end
  end

endmodule
