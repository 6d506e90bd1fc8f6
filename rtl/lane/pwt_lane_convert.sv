// Conversion engine control around the complex MAC. A multipole pass
// multiplies conversion table 0 by the SOURCE's coefficients and writes E[k]
// into its staging half. An exponential-to-local pass multiplies table 1 by
// the slot's sums, read through the banks' pass ports and narrowed, and
// writes L[j] into the result buffer. Both run 512 MACs from a 9-bit index
// whose upper 8 bits are the table word, so passes follow each other without
// a gap.
module pwt_lane_convert
  import pwt_lane_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [4:0]       m2e_shift,
  input  logic [4:0]       e2l_shift,
  input  logic [4:0]       operand_shift,

  // pass starts
  input  logic             mp_start,
  input  logic             mp_record,
  input  logic             e2l_start,
  input  logic [2:0]       e2l_slot,
  input  logic             e2l_entry,
  output logic             conv_free,
  output logic             e2l_running,
  output logic             e2l_last_row,
  output logic             e2l_capture,
  output logic             e2l_entry_now,

  // coefficients of the record being converted
  output logic             coeff_record,
  output logic [2:0]       coeff_index,
  input  logic [31:0]      coeff_word,

  // conversion tables
  output logic             conv0_read,
  output logic             conv1_read,
  output logic [7:0]       conv_addr,
  input  logic [63:0]      conv0_rdata,
  input  logic [63:0]      conv1_rdata,

  // bank pass ports
  output logic [3:0]       pass_valid,
  output logic [6:0]       pass_addr,
  output logic             pass_clear,
  input  logic [3:0]       pass_data_valid,
  input  logic [3:0][63:0] pass_data,

  // staging memory
  output logic             stage_write,
  output logic [5:0]       stage_waddr,
  output logic [63:0]      stage_wdata,
  output logic             mp_result,
  output logic [5:0]       mp_result_term,
  output logic             mp_result_half,
  output logic             mp_sat,

  // result buffer
  output logic             result_write,
  output logic             result_entry,
  output logic [2:0]       result_index,
  output logic [31:0]      result_data,
  output logic             result_sat,
  output logic             operand_sat,
  output logic             operand_entry,

  output logic             busy
);

  // pass steps
  // The target is the staging half of a multipole pass or the result entry
  // of an exponential-to-local pass.
  logic       step_active;
  logic       step_mp;
  logic       step_target;
  logic [8:0] step_index;
  logic [2:0] step_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_active <= 1'b0;
    end else if (mp_start || e2l_start) begin
      step_active <= 1'b1;
    end else if (step_index == 9'd511) begin
      step_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mp_start || e2l_start) begin
      step_index <= 9'd0;
      step_mp <= mp_start;
      step_target <= mp_start ? mp_record : e2l_entry;
      step_slot <= e2l_slot;
    end else begin
      step_index <= step_index + 9'd1;
    end
  end

  assign conv_free = !step_active || (step_index == 9'd511);
  assign e2l_running = step_active && !step_mp;
  assign e2l_last_row = e2l_running && (step_index[8:6] == 3'd7);
  assign e2l_capture = e2l_running && (step_index == 9'd448);
  assign e2l_entry_now = step_target;

  // bank read of term k = index[5:0] in row j = index[8:6]
  logic       s1_valid;
  logic       s1_mp;
  logic       s1_target;
  logic [8:0] s1_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      pass_valid <= '0;
    end else begin
      s1_valid <= step_active;
      for (int b = 0; b < 4; b++) begin
        pass_valid[b] <= e2l_running && (step_index[1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_mp <= step_mp;
    s1_target <= step_target;
    s1_index <= step_index;
    pass_addr <= {step_slot, step_index[5:2]};
    pass_clear <= step_index[8:6] == 3'd7;
  end

  // bank read edge
  logic       s2_valid;
  logic       s2_mp;
  logic       s2_target;
  logic [8:0] s2_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_mp <= s1_mp;
    s2_target <= s1_target;
    s2_index <= s1_index;
  end

  // table read on even indices, bank word out
  logic        s3_valid;
  logic        s3_mp;
  logic        s3_target;
  logic [8:0]  s3_index;
  logic        bank_valid;
  logic [63:0] pass_word;
  logic [63:0] bank_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_mp <= s2_mp;
    s3_target <= s2_target;
    s3_index <= s2_index;
  end

  assign conv0_read = s3_valid && s3_mp && !s3_index[0];
  assign conv1_read = s3_valid && !s3_mp && !s3_index[0];
  assign conv_addr = s3_index[8:1];

  // The bank word crosses the lane from the banks to the conversion engine,
  // so it is registered before the operand narrowing.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= pass_data_valid != 4'd0;
    end
  end

  always_comb begin
    pass_word = 64'd0;
    for (int b = 0; b < 4; b++) begin
      pass_word = pass_word | (pass_data[b] & {64{pass_data_valid[b]}});
    end
  end

  always_ff @(posedge clk) begin
    bank_word <= pass_word;
  end

  // table word and operand narrowing
  logic        s4_valid;
  logic        s4_mp;
  logic        s4_target;
  logic [5:0]  s4_index;
  logic [63:0] table_word;
  logic        operand_valid;
  logic [31:0] operand;
  logic        operand_clip;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_mp <= s3_mp;
    s4_target <= s3_target;
    s4_index <= s3_index[5:0];
  end

  logic table_clk;

  pwt_clock_gate u_table_gate (
    .clk(clk),
    .enable(s4_valid && !s4_index[0]),
    .test_enable(scan_en),
    .reset_open(!reset_n),
    .gclk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_word <= s4_mp ? conv0_rdata : conv1_rdata;
  end

  pwt_operand_narrow u_operand_narrow (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(bank_valid),
    .in(bank_word),
    .shift(operand_shift),
    .out_valid(operand_valid),
    .out(operand),
    .out_sat(operand_clip)
  );

  // MAC operands
  logic        s5_valid;
  logic        s5_mp;
  logic        s5_target;
  logic [5:0]  s5_index;
  logic        mac_valid;
  logic        mac_first;
  logic        mac_last;
  logic        mac_mp;
  logic        mac_target;
  logic [31:0] mac_a;
  logic [31:0] mac_b;
  logic [4:0]  mac_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s5_valid <= 1'b0;
      mac_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      mac_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_mp <= s4_mp;
    s5_target <= s4_target;
    s5_index <= s4_index;
  end

  assign coeff_record = s5_target;
  assign coeff_index = s5_index[2:0];
  assign operand_sat = operand_valid && operand_clip;
  assign operand_entry = s5_target;

  always_ff @(posedge clk) begin
    mac_a <= s5_mp ? coeff_word : operand;
    mac_b <= s5_index[0] ? table_word[63:32] : table_word[31:0];
    mac_first <= s5_mp ? (s5_index[2:0] == 3'd0) : (s5_index[5:0] == 6'd0);
    mac_last <= s5_mp ? (s5_index[2:0] == 3'd7) : (s5_index[5:0] == 6'd63);
    mac_shift <= s5_mp ? m2e_shift : e2l_shift;
    mac_mp <= s5_mp;
    mac_target <= s5_target;
  end

  // MAC
  logic        sum_valid;
  logic [31:0] sum;
  logic        sum_clip;

  pwt_cmac u_cmac (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(mac_valid),
    .in_first(mac_first),
    .in_last(mac_last),
    .a(mac_a),
    .b(mac_b),
    .shift(mac_shift),
    .out_valid(sum_valid),
    .out(sum),
    .out_sat(sum_clip)
  );

  // pass kind and target of each sum, five cycles behind its last MAC
  logic [4:0] tail_valid;
  logic [4:0] tail_mp;
  logic [4:0] tail_target;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= {tail_valid[3:0], mac_valid && mac_last};
    end
  end

  always_ff @(posedge clk) begin
    tail_mp <= {tail_mp[3:0], mac_mp};
    tail_target <= {tail_target[3:0], mac_target};
  end

  // E[k] pairs to staging and L[j] to the result buffer
  logic        out_mp;
  logic        out_e2l;
  logic [5:0]  term;
  logic [2:0]  row;
  logic [31:0] even_term;

  assign out_mp = sum_valid && tail_mp[4];
  assign out_e2l = sum_valid && !tail_mp[4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      term <= 6'd0;
      row <= 3'd0;
    end else begin
      if (out_mp) begin
        term <= term + 6'd1;
      end
      if (out_e2l) begin
        row <= row + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_mp && !term[0]) begin
      even_term <= sum;
    end
  end

  assign stage_write = out_mp && term[0];
  assign stage_waddr = {tail_target[4], term[5:1]};
  assign stage_wdata = {sum, even_term};
  assign mp_result = out_mp;
  assign mp_result_term = term;
  assign mp_result_half = tail_target[4];
  assign mp_sat = out_mp && sum_clip;

  assign result_write = out_e2l;
  assign result_entry = tail_target[4];
  assign result_index = row;
  assign result_data = sum;
  assign result_sat = sum_clip;

  assign busy = step_active || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || mac_valid || (tail_valid != 5'd0);

  // Assertions start at the first reset, since every register is unknown until then.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checked) begin
      assert (!((mp_start || e2l_start) && !conv_free));
      assert (!(mp_start && e2l_start));
      assert (sum_valid == tail_valid[4]);
      assert ($onehot0(pass_data_valid));
      assert (bank_valid == (s4_valid && !s4_mp));
    end
  end

endmodule
