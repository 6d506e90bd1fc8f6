// East edge of the merge tree. Each part of the running sum is saturated to
// 16 bits here. The header reports the merge saturation of both data beats,
// so a result is held until its second data beat arrives and then leaves as
// three consecutive beats. While the link is down nothing is held or sent, and
// a result cut by a link reset goes out without its lost beats.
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
  localparam logic [1:0] DATA1 = 2'd1;
  localparam logic [1:0] DATA2 = 2'd2;

  localparam logic [1:0] SEND_IDLE = 2'd0;
  localparam logic [1:0] SEND_DATA1 = 2'd1;
  localparam logic [1:0] SEND_DATA2 = 2'd2;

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
  logic data1_arrives;
  logic data2_arrives;

  assign header_arrives = link_up && merged_live && merged_position == HEADER;
  assign data1_arrives = link_up && merged_live && merged_position == DATA1;
  assign data2_arrives = link_up && merged_live && merged_position == DATA2;

  // send sequence
  logic [1:0] phase;
  logic       header_held;
  logic       data1_held;
  logic       data1_saturated;
  logic       start;
  logic       result_sent;
  logic       result_saturated;

  assign start = phase == SEND_IDLE && data2_arrives;
  assign result_sent = start && header_held;
  assign result_saturated = merged_saturated || data1_saturated || merge_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      phase <= SEND_IDLE;
      header_held <= 1'b0;
      data1_held <= 1'b0;
      le_valid <= 1'b0;
      le_first <= 1'b0;
    end else begin
      case (phase)
        SEND_IDLE: begin
          le_valid <= result_sent;
          le_first <= result_sent;
          if (data2_arrives) begin
            phase <= SEND_DATA1;
            header_held <= 1'b0;
          end
        end
        SEND_DATA1: begin
          le_valid <= data1_held;
          le_first <= 1'b0;
          data1_held <= 1'b0;
          phase <= SEND_DATA2;
        end
        default: begin
          le_valid <= 1'b1;
          phase <= SEND_IDLE;
        end
      endcase
      if (header_arrives) begin
        header_held <= 1'b1;
      end
      if (data1_arrives) begin
        data1_held <= 1'b1;
      end
    end
  end

  // The second data beat stays in column 2 for one more cycle, because the
  // next result's header carries no sum, so it is copied into the hold
  // register while the first data beat leaves.
  logic         hold_clock;
  logic [127:0] hold_beat;

  pwt_clock_gate u_hold_gate (
    .clk,
    .enable(data1_arrives || phase == SEND_DATA1),
    .test_enable(scan_en),
    .reset_open(!rst_n),
    .gclk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_beat <= saturated_beat;
    data1_saturated <= merge_saturated;
  end

  // output data
  logic data_clock;

  pwt_clock_gate u_data_gate (
    .clk,
    .enable(start || phase != SEND_IDLE),
    .test_enable(scan_en),
    .reset_open(!rst_n),
    .gclk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (phase == SEND_IDLE) begin
      le_data <= {102'd0, merged_mismatch, result_saturated, 5'd0, merged_tag_slot};
    end else begin
      le_data <= hold_beat;
    end
  end

  // status and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_status <= '0;
      result_count <= '0;
    end else begin
      engine_status[0] <= (engine_status[0] && !status_clear[0]) || (result_sent && merged_mismatch);
      engine_status[1] <= (engine_status[1] && !status_clear[1]) || (result_sent && (data1_saturated || merge_saturated));
      if (le_valid && le_first) begin
        result_count <= result_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!data2_arrives || phase == SEND_IDLE);
    end
  end

endmodule
