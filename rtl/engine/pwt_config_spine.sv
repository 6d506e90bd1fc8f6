// Lane register bus along the spine, one register per lane column each way
module pwt_config_spine (
  input  logic             clk,
  input  logic             rst_n,

  // ring node side
  input  logic [5:0]       access_lanes,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [31:0]      access_data,
  output logic [5:0]       lane_ready,
  output logic [5:0]       lane_error,
  output logic [31:0]      lane_rdata,

  // lane side, registers per column, answers per lane
  output logic [5:0]       cfg_valid,
  output logic [2:0]       cfg_write,
  output logic [2:0][7:0]  cfg_addr,
  output logic [2:0][31:0] cfg_wdata,
  input  logic [5:0]       cfg_ready,
  input  logic [5:0]       cfg_error,
  input  logic [5:0][31:0] cfg_rdata
);

  // toward the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= access_lanes;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write <= {3{access_write}};
    cfg_addr <= {3{access_address}};
    cfg_wdata <= {3{access_data}};
  end

  // Only a write to every lane brings two answers in one cycle, and a write
  // answer carries no data, so each column returns one masked read word.
  logic [2:0][31:0] column_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= '0;
      lane_error <= '0;
    end else begin
      lane_ready <= cfg_ready;
      lane_error <= cfg_error;
    end
  end

  for (genvar column = 0; column < 3; column++) begin : g_column
    always_ff @(posedge clk) begin
      column_rdata[column] <= ({32{cfg_ready[2*column]}} & cfg_rdata[2*column])
        | ({32{cfg_ready[2*column+1]}} & cfg_rdata[2*column+1]);
    end
  end

  assign lane_rdata = column_rdata[0] | column_rdata[1] | column_rdata[2];

endmodule
