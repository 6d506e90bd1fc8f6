// East edge of the merge tree. Each part of the running sum is saturated to
// 16 bits here, and every beat leaves in the cycle after it arrives from
// column 2. A saturation of the merge itself is reported in ENGINE_STATUS,
// because the header leaves ahead of the data beats. While the link is down
// nothing is sent.
module pwt_merge_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             link_up,

  input  logic             merged_live,
  input  logic [1:0]       merged_position,
  input  logic [18:0]      merged_tag_slot,
  input  logic             merged_saturated,
  input  logic             merged_mismatch,
  input  logic [7:0][18:0] merged_sum,

  output logic             le_valid,
  output logic             le_first,
  output logic [127:0]     le_data,

  input  logic [1:0]       status_clear,
  output logic [1:0]       engine_status,
  output logic [15:0]      result_count
);

  localparam logic [1:0] HEADER = 2'd0;

  // saturation to 16 bits
  logic [7:0]   part_saturated;
  logic [127:0] saturated_beat;
  logic         merge_saturated;

  for (genvar part = 0; part < 8; part++) begin : g_part
    logic [18:0] sum;

    assign sum = merged_sum[part];
    assign part_saturated[part] = sum[18:15] != {4{sum[18]}};
    assign saturated_beat[16*part +: 16] = part_saturated[part] ? {sum[18], {15{!sum[18]}}} : sum[15:0];
  end

  assign merge_saturated = |part_saturated;

  // arrivals from column 2
  logic header_arrives;
  logic data_arrives;

  assign header_arrives = link_up && merged_live && merged_position == HEADER;
  assign data_arrives = link_up && merged_live && merged_position != HEADER;

  // beat valid and first flag
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      le_valid <= 1'b0;
      le_first <= 1'b0;
    end else begin
      le_valid <= header_arrives || data_arrives;
      le_first <= header_arrives;
    end
  end

  // output data
  logic data_clock;

  pwt_clock_gate u_data_gate (
    .clk,
    .enable(header_arrives || data_arrives),
    .test_enable(scan_en),
    .reset_open(!rst_n),
    .gclk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (header_arrives) begin
      le_data <= {102'd0, merged_mismatch, merged_saturated, 5'd0, merged_tag_slot};
    end else begin
      le_data <= saturated_beat;
    end
  end

  // status and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_status <= '0;
      result_count <= '0;
    end else begin
      engine_status[0] <= (engine_status[0] && !status_clear[0]) || (header_arrives && merged_mismatch);
      engine_status[1] <= (engine_status[1] && !status_clear[1]) || (data_arrives && merge_saturated);
      if (header_arrives) begin
        result_count <= result_count + 16'd1;
      end
    end
  end

endmodule
