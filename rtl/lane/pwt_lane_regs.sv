// Lane register port. An access is decoded in the cycle after its pins are
// registered and answered one cycle later, except a TABLE_LO read, which
// waits one more cycle for the table. Table accesses and SHIFT writes are
// refused while the lane runs or is busy.
module pwt_lane_regs
  import pwt_lane_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  // register bus pins
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ready,
  output logic             cfg_error,
  output logic [31:0]      cfg_rdata,
  input  logic [2:0]       lane_id,
  output logic [2:0]       lane_number,

  // settings
  output logic             run,
  output logic [4:0]       m2e_shift,
  output logic [4:0]       e2l_shift,
  output logic [4:0]       operand_shift,
  output logic [4:0]       xlat_shift,

  // status and counts
  input  logic             busy,
  input  logic             input_empty,
  input  logic             product_sat,
  input  logic             sum_sat,
  input  logic             operand_sat,
  input  logic             result_sat,
  input  logic             source_done,
  input  logic             source_empty,
  input  logic             close_done,

  // table access, one bus for all six tables
  output logic             table_access,
  output logic             table_write,
  output logic [2:0]       table_select,
  output logic [7:0]       table_word,
  output logic [63:0]      table_wdata,
  input  logic [5:0][63:0] table_rdata
);

  // pin registers
  logic        access;
  logic        write;
  logic [7:0]  address;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access <= 1'b0;
    end else begin
      access <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    wdata <= cfg_wdata;
    lane_number <= lane_id;
  end

  // decode
  logic [31:0] table_low;
  logic        known;
  logic        table_op;
  logic        needs_idle;
  logic        bad_table;
  logic        refused;
  logic        error;
  logic        accepted;

  assign known = address <= REG_COUNT;
  assign table_op = ((address == REG_TABLE_LO) && !write) || ((address == REG_TABLE_HI) && write);
  assign needs_idle = table_op || ((address == REG_SHIFT) && write);
  assign bad_table = table_op && (table_select[2:1] == 2'b11);
  assign refused = needs_idle && !bad_table && (run || busy);
  assign error = !known || bad_table || refused;
  assign accepted = access && !error;

  assign table_access = accepted && table_op;
  assign table_write = write;
  assign table_wdata = {wdata, table_low};

  // registers
  logic [4:0]  status;
  logic [15:0] sources;
  logic [15:0] closes;
  logic [31:0] table_high;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      m2e_shift <= 5'd0;
      e2l_shift <= 5'd0;
      operand_shift <= 5'd0;
      xlat_shift <= 5'd0;
      table_select <= 3'd0;
      table_word <= 8'd0;
      table_low <= 32'd0;
    end else if (accepted && write) begin
      case (address)
        REG_CONTROL: begin
          run <= wdata[0];
        end
        REG_SHIFT: begin
          m2e_shift <= wdata[4:0];
          e2l_shift <= wdata[12:8];
          operand_shift <= wdata[20:16];
          xlat_shift <= wdata[28:24];
        end
        REG_TABLE_ADDR: begin
          table_word <= wdata[7:0];
          table_select <= wdata[10:8];
        end
        REG_TABLE_LO: begin
          table_low <= wdata;
        end
        REG_TABLE_HI: begin
          table_word <= table_word + 8'd1;
        end
        default: begin
        end
      endcase
    end else if (accepted && (address == REG_TABLE_HI)) begin
      table_word <= table_word + 8'd1;
    end
  end

  // sticky status flags, cleared by writing ones
  logic [4:0] status_set;
  logic [4:0] status_clear;

  assign status_set = {access && refused, result_sat, operand_sat, sum_sat, product_sat};
  assign status_clear = (accepted && write && (address == REG_STATUS)) ? wdata[4:0] : 5'd0;

  // The counts follow their events one cycle later.
  logic [1:0] sources_step;
  logic       closes_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= 5'd0;
      sources_step <= 2'd0;
      closes_step <= 1'b0;
      sources <= 16'd0;
      closes <= 16'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      sources_step <= 2'(source_done) + 2'(source_empty);
      closes_step <= close_done;
      sources <= sources + 16'(sources_step);
      closes <= closes + 16'(closes_step);
    end
  end

  // revision ID
  logic [7:0] version;

  pwt_lane_revision #(
    .VERSION(LANE_VERSION)
  ) u_revision (
    .version(version)
  );

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (address)
      REG_LANE_INFO: read_value = {16'd0, version, 2'd0, 2'(TRANSLATORS), 1'b0, lane_number};
      REG_CONTROL: read_value = {31'd0, run};
      REG_SHIFT: read_value = {3'd0, xlat_shift, 3'd0, operand_shift, 3'd0, e2l_shift, 3'd0, m2e_shift};
      REG_STATUS: read_value = {22'd0, input_empty, busy, 3'd0, status};
      REG_TABLE_ADDR: read_value = {21'd0, table_select, table_word};
      REG_TABLE_HI: read_value = table_high;
      default: read_value = {closes, sources};
    endcase
  end

  // answer
  logic table_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_read <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      table_read <= table_access && !write;
      cfg_ready <= (access && !(table_access && !write)) || table_read;
      cfg_error <= access && error;
    end
  end

  // Selects 6 and 7 are refused before any read, so they index zeros.
  logic [7:0][63:0] table_words;

  assign table_words = {128'd0, table_rdata};

  always_ff @(posedge clk) begin
    if (table_read) begin
      cfg_rdata <= table_words[table_select][31:0];
    end else if (accepted && !write && !table_op) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read) begin
      table_high <= table_words[table_select][63:32];
    end
  end

endmodule
