// One target-sum bank with its update logic and a valid bit per word. An
// update reads the word on the edge it arrives, adds q with 32-bit
// saturation in the next cycle (or takes q alone for an invalid word) and
// writes the sum back at the end of that cycle. A pass read returns the word,
// or zero for an invalid one, and can clear its valid bit.
module pwt_acc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [6:0]  upd_addr,
  input  logic [63:0] upd_q,
  output logic        upd_done,
  output logic        upd_sat,
  input  logic        pass_valid,
  input  logic [6:0]  pass_addr,
  input  logic        pass_clear,
  output logic        pass_data_valid,
  output logic [63:0] pass_data
);

  // read port
  logic        read;
  logic [6:0]  read_addr;
  logic [63:0] read_data;
  logic        write;
  logic [63:0] write_data;

  assign read = upd_valid || pass_valid;
  assign read_addr = upd_valid ? upd_addr : pass_addr;

  // read cycle state
  logic        update_read;
  logic        pass_read;
  logic        clear_read;
  logic [6:0]  word_addr;
  logic [63:0] word_q;
  logic        forward;
  logic [63:0] written_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_read <= 1'b0;
      pass_read <= 1'b0;
      clear_read <= 1'b0;
    end else begin
      update_read <= upd_valid;
      pass_read <= pass_valid;
      clear_read <= pass_valid && pass_clear;
    end
  end

  // The bank returns the old word when it is written on the read edge, so
  // the previous update's sum is forwarded when the addresses match.
  always_ff @(posedge clk) begin
    word_addr <= read_addr;
    word_q <= upd_q;
    forward <= update_read && (upd_addr == word_addr);
  end

  pwt_bank_rf u_bank (
    .clk(clk),
    .read(read),
    .raddr(read_addr),
    .rdata(read_data),
    .write(write),
    .waddr(word_addr),
    .wdata(write_data)
  );

  // valid bits
  logic [127:0] word_valid;
  logic         old_valid;

  assign old_valid = word_valid[word_addr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else if (update_read) begin
      word_valid[word_addr] <= 1'b1;
    end else if (clear_read) begin
      word_valid[word_addr] <= 1'b0;
    end
  end

  // saturating add
  // A forwarded word's valid bit was already set by the write on the edge
  // that started this cycle.
  logic [63:0] old_sum;
  logic [32:0] re_sum;
  logic [32:0] im_sum;
  logic        re_clip;
  logic        im_clip;
  logic [31:0] re_new;
  logic [31:0] im_new;

  assign old_sum = forward ? written_sum : read_data;
  assign re_sum = 33'($signed(old_sum[31:0])) + 33'($signed(word_q[31:0]));
  assign im_sum = 33'($signed(old_sum[63:32])) + 33'($signed(word_q[63:32]));
  assign re_clip = re_sum[32] != re_sum[31];
  assign im_clip = im_sum[32] != im_sum[31];
  assign re_new = re_clip ? {re_sum[32], {31{!re_sum[32]}}} : re_sum[31:0];
  assign im_new = im_clip ? {im_sum[32], {31{!im_sum[32]}}} : im_sum[31:0];

  // write back
  assign write = update_read;
  assign write_data = old_valid ? {im_new, re_new} : word_q;

  always_ff @(posedge clk) begin
    written_sum <= write_data;
  end

  // outputs
  always_ff @(posedge clk) begin
    upd_sat <= old_valid && (re_clip || im_clip);
    pass_data <= old_valid ? read_data : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_done <= 1'b0;
      pass_data_valid <= 1'b0;
    end else begin
      upd_done <= update_read;
      pass_data_valid <= pass_read;
    end
  end

endmodule
