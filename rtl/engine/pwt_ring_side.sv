// Ring half of the register-ring node, on ring_clk. Beats pass three
// registers and the output register, a fixed latency of four ring cycles. A
// request for this node is taken off the ring and handed to the core half,
// or turned into a NOT_SERVED reply in place while the node is busy or the
// core is in reset. The reply goes out once the output and the three stages
// behind it are idle, so it has an idle cycle on either side.
module pwt_ring_side (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // request held for the core half
  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_target,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,

  // reply held by the core half
  input  logic        acknowledge,
  input  logic        reply_error,
  input  logic [31:0] reply_data
);

  localparam logic [1:0] STATUS_NOT_SERVED = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    REQUEST,
    RELEASE,
    REPLY,
    REPLY_DATA
  } state_t;

  state_t state;

  // synchronizers from the core half
  logic core_up;
  logic acknowledge_seen;

  pwt_sync u_core_reset_sync (
    .clk(ring_clk),
    .rst_n,
    .in(core_rst_n),
    .out(core_up)
  );

  pwt_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n,
    .in(acknowledge),
    .out(acknowledge_seen)
  );

  // pass-through stages
  logic [2:0]       stage_valid;
  logic [2:0][31:0] stage_data;
  logic             previous_valid;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      previous_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], ring_in_valid};
      previous_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_data <= {stage_data[1:0], ring_in_data};
  end

  // packet decode in the last stage
  logic [31:0] beat;
  logic        header;
  logic        for_node;
  logic        serve;
  logic        refuse;
  logic        refused_data;

  assign beat = stage_data[2];
  assign header = stage_valid[2] && !previous_valid;
  assign for_node = header && !beat[27] && beat[31:28] == 4'd0;
  assign serve = for_node && state == IDLE && core_up;
  assign refuse = for_node && !serve;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      refused_data <= 1'b0;
    end else begin
      refused_data <= refuse;
    end
  end

  logic [31:0] passing_beat;

  always_comb begin
    passing_beat = beat;
    if (refuse) begin
      passing_beat = {beat[31:28], 1'b1, beat[26], STATUS_NOT_SERVED, beat[23:0]};
    end else if (header && !beat[27]) begin
      passing_beat = {beat[31:28] - 4'd1, beat[27:0]};
    end else if (refused_data) begin
      passing_beat = '0;
    end
  end

  // reply insertion
  logic [1:0]  reply_status_held;
  logic [31:0] reply_data_held;
  logic [31:0] reply_header;
  logic        gap;

  assign reply_header = {4'd0, 1'b1, request_write, reply_status_held, request_target, 12'd0, request_address};
  assign gap = !ring_out_valid && stage_valid == '0;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (state == REPLY && gap) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= reply_header;
    end else if (state == REPLY_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= reply_data_held;
    end else begin
      ring_out_valid <= stage_valid[2] && !serve && state != DATA;
      ring_out_data <= passing_beat;
    end
  end

  // A core reset seen before the reply header leaves makes the reply
  // NOT_SERVED, even when the access itself had finished.
  logic core_lost;

  assign core_lost = !core_up && (state == REQUEST || state == RELEASE || (state == REPLY && !gap));

  // handshake with the core half
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (serve) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (stage_valid[2]) begin
            state <= REQUEST;
            request <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        REQUEST: begin
          if (acknowledge_seen || !core_up) begin
            state <= RELEASE;
            request <= 1'b0;
          end
        end
        RELEASE: begin
          if (!acknowledge_seen) begin
            state <= REPLY;
          end
        end
        REPLY: begin
          if (gap) begin
            state <= REPLY_DATA;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held data crosses to the other half without reset, so that a reset of
  // one half never changes what the other half is still reading.
  always_ff @(posedge ring_clk) begin
    if (serve) begin
      request_write <= beat[26];
      request_target <= beat[23:20];
      request_address <= beat[7:0];
    end
    if (state == DATA) begin
      request_data <= beat;
    end
    if (core_lost) begin
      reply_status_held <= STATUS_NOT_SERVED;
      reply_data_held <= '0;
    end else if (state == REQUEST && acknowledge_seen) begin
      reply_status_held <= {reply_error, 1'b0};
      reply_data_held <= reply_data;
    end
  end

  // Assertions start at the first reset, since every register is unknown until then.
  logic checked = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst_n && checked) begin
      assert (!(serve && request));
      assert (!(state == DATA && request));
      assert (state != REPLY_DATA || stage_valid[2:1] == 2'b00);
    end
  end

endmodule
