// Core half of the register-ring node, on clk. Once the synchronized request
// is seen, it copies the request held by the ring half, performs it on the
// engine's registers or on one or all lanes, and raises the acknowledge with
// the reply held until the request drops. A ring reset, seen directly or as
// the request dropping, lets the lanes finish an access but withholds its
// acknowledge, so the next request never takes this reply.
module pwt_ring_core
  import pwt_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  // request held by the ring half
  input  logic        request,
  input  logic        request_write,
  input  logic [3:0]  request_target,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,

  // reply held for the ring half
  output logic        acknowledge,
  output logic        reply_error,
  output logic [31:0] reply_data,

  // lane register bus
  output logic [5:0]  access_lanes,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [5:0]  lane_ready,
  input  logic [5:0]  lane_error,
  input  logic [31:0] lane_rdata,

  // engine registers
  input  logic [1:0]  engine_status,
  output logic [1:0]  status_clear,
  input  logic [4:0]  credit_count,
  input  logic        le_tx_up,
  input  logic        rx_up,
  input  logic [15:0] result_count
);

  localparam logic [3:0] TARGET_ALL_LANES = 4'd6;
  localparam logic [3:0] TARGET_ENGINE = 4'd7;

  localparam logic [7:0] REG_ENGINE_INFO = 8'h00;
  localparam logic [7:0] REG_ENGINE_STATUS = 8'h01;
  localparam logic [7:0] REG_LINK = 8'h02;
  localparam logic [7:0] REG_RESULT_COUNT = 8'h03;

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    RELEASE
  } state_t;

  state_t state;

  // synchronizers from the ring half
  logic request_seen;
  logic ring_up;

  pwt_sync u_request_sync (
    .clk,
    .rst_n,
    .in(request),
    .out(request_seen)
  );

  pwt_sync u_ring_reset_sync (
    .clk,
    .rst_n,
    .in(ring_rst_n),
    .out(ring_up)
  );

  // revision ID
  logic [7:0] version;

  pwt_engine_revision #(
    .VERSION(ENGINE_VERSION)
  ) u_revision (
    .version(version)
  );

  // decode
  logic [3:0]  access_target;
  logic        target_lane;
  logic        target_all;
  logic        target_engine;
  logic [5:0]  selected_lanes;
  logic        engine_address_known;
  logic [31:0] engine_rdata;
  logic        refused;

  assign target_lane = access_target < 4'd6;
  assign target_all = access_target == TARGET_ALL_LANES && access_write;
  assign target_engine = access_target == TARGET_ENGINE;

  for (genvar lane = 0; lane < 6; lane++) begin : g_select
    assign selected_lanes[lane] = (target_lane && access_target[2:0] == 3'(lane)) || target_all;
  end

  always_comb begin
    engine_address_known = 1'b1;
    case (access_address)
      REG_ENGINE_INFO: engine_rdata = {18'd0, 2'(TRANSLATORS), 4'd6, version};
      REG_ENGINE_STATUS: engine_rdata = {30'd0, engine_status};
      REG_LINK: engine_rdata = {22'd0, rx_up, le_tx_up, 3'd0, credit_count};
      REG_RESULT_COUNT: engine_rdata = {16'd0, result_count};
      default: begin
        engine_rdata = '0;
        engine_address_known = 1'b0;
      end
    endcase
  end

  assign refused = !(target_lane || target_all || (target_engine && engine_address_known));

  // lane answers
  logic [5:0] pending;
  logic       lane_failed;

  assign lane_failed = |(lane_ready & lane_error);

  // sequence
  logic dropped;
  logic ring_present;

  assign ring_present = request_seen && ring_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      dropped <= 1'b0;
      pending <= '0;
      access_lanes <= '0;
      status_clear <= '0;
    end else begin
      access_lanes <= '0;
      status_clear <= '0;
      pending <= pending & ~lane_ready;
      case (state)
        IDLE: begin
          if (ring_present) begin
            state <= START;
          end
        end
        START: begin
          access_lanes <= selected_lanes;
          pending <= selected_lanes;
          if (target_engine && access_write && access_address == REG_ENGINE_STATUS) begin
            status_clear <= access_data[1:0];
          end
          dropped <= !ring_present;
          state <= WAIT;
        end
        WAIT: begin
          if (!ring_present) begin
            dropped <= 1'b1;
          end
          // A request dropped during the access belongs to a ring reset, so
          // the request seen later is a new one and this reply is discarded.
          if (pending == '0) begin
            acknowledge <= !dropped && ring_present;
            state <= (dropped || !ring_present) ? IDLE : RELEASE;
          end
        end
        default: begin
          if (!ring_present) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held data crosses to the other half without reset, so that a reset of
  // one half never changes what the other half is still reading.
  always_ff @(posedge clk) begin
    if (state == IDLE && ring_present) begin
      access_write <= request_write;
      access_target <= request_target;
      access_address <= request_address;
      access_data <= request_data;
    end
    if (state == START) begin
      reply_error <= refused;
      reply_data <= (target_engine && !access_write) ? engine_rdata : '0;
    end
    if (state == WAIT && lane_failed) begin
      reply_error <= 1'b1;
    end
    if (state == WAIT && (|lane_ready) && !access_write && !lane_failed) begin
      reply_data <= lane_rdata;
    end
  end

  // Assertions start at the first reset, since every register is unknown until then.
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!(state == IDLE && acknowledge));
      assert (!(state == START && acknowledge));
      assert (!(state == WAIT && acknowledge));
      assert ((lane_ready & ~pending) == '0);
    end
  end

endmodule
