// Stand-in lane for the engine smoke test: credits, CLOSE results and registers
module pwt_lane
  import pwt_lane_pkg::*;
  import engine_smoke_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_valid,
  input  logic         bc_first,
  input  logic [127:0] bc_data,
  output logic         bc_credit,
  output logic         lc_valid,
  output logic [127:0] lc_data,
  input  logic         lc_credit,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ready,
  output logic         cfg_error,
  output logic [31:0]  cfg_rdata,
  input  logic [2:0]   lane_id,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // pin registers
  logic         reset_n;
  logic         beat_valid;
  logic         beat_first;
  logic [127:0] beat;
  logic         credit_in;
  logic         access;
  logic         access_write;
  logic [7:0]   access_addr;
  logic [31:0]  access_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    beat_valid <= bc_valid;
    beat_first <= bc_first;
    beat <= bc_data;
    credit_in <= lc_credit;
    access <= cfg_valid;
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_data <= cfg_wdata;
  end

  assign scan_out = scan_in ^ {4{scan_en && test_mode}};

  int held;
  int owed;
  int lc_credits;
  int beat_index;
  int access_wait;
  logic [31:0] registers [8];
  logic [18:0] results [$];

  always_ff @(posedge clk) begin
    bc_credit <= 1'b0;
    lc_valid <= 1'b0;
    cfg_ready <= 1'b0;
    if (!reset_n) begin
      held = 0;
      owed = BC_DEPTH;
      lc_credits = 0;
      beat_index = 0;
      access_wait = 0;
      results.delete();
      for (int i = 0; i < 8; i++) registers[i] <= '0;
    end else begin
      // broadcast input, freed at random
      if (beat_valid) begin
        held++;
        if (held > BC_DEPTH) $error("lane %0d: input buffer overrun", lane_id);
        if (beat_first && beat[1:0] == MSG_CLOSE) results.push_back({beat[10:8], beat[31:16]});
      end
      if (held > 0 && $urandom_range(3) == 0) begin
        held--;
        owed++;
      end
      if (owed > 0) begin
        bc_credit <= 1'b1;
        owed--;
      end

      // contributions, with a random stall per lane
      if (credit_in) lc_credits++;
      if (results.size() > 0 && lc_credits > 0 && $urandom_range(2) == 0) begin
        lc_valid <= 1'b1;
        lc_data <= lane_beat(int'(lane_id), results[0][15:0], results[0][18:16], beat_index);
        lc_credits--;
        beat_index++;
        if (beat_index == 3) begin
          beat_index = 0;
          void'(results.pop_front());
        end
      end

      // registers, address 7 answers late so that resets can cut it
      if (access) begin
        if (access_wait != 0) $error("lane %0d: second access outstanding", lane_id);
        access_wait = (access_addr == 8'h07) ? 400 : 2 + int'(lane_id);
      end
      if (access_wait > 0) begin
        access_wait--;
        if (access_wait == 0) begin
          cfg_ready <= 1'b1;
          cfg_error <= access_addr > 8'h07;
          cfg_rdata <= (access_addr > 8'h07) ? 32'd0 : registers[access_addr[2:0]];
          if (access_write && access_addr <= 8'h07) registers[access_addr[2:0]] <= access_data;
        end
      end
    end
  end

endmodule
