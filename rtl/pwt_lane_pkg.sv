package pwt_lane_pkg;

  // translators per lane, 1 or 2
  parameter int TRANSLATORS = 1;

  // message types, header bits [1:0]
  localparam logic [1:0] MSG_SOURCE = 2'd1;
  localparam logic [1:0] MSG_CLOSE = 2'd2;

  // boundary buffers
  localparam int BC_DEPTH = 8;
  localparam int LC_DEPTH = 4;
  localparam int LE_CREDITS = 16;

  // sizes
  localparam int TERMS = 64;
  localparam int COEFFS = 8;
  localparam int SLOTS = 8;
  localparam int OFFSETS = 32;
  localparam int MAX_ENTRIES = 32;

  // lane queues: source records (one per staging half), pending CLOSEs and
  // finished results
  localparam int RECORDS = 2;
  localparam int CLOSE_DEPTH = 4;
  localparam int RESULTS = 2;

  // source sequence numbers, compared modulo 16
  localparam int SEQUENCE_WIDTH = 4;

  // translator tag, {slot, term}
  localparam int TERM_TAG_WIDTH = 9;

  // table select in TABLE_ADDR
  localparam logic [2:0] TABLE_CONV0 = 3'd0;
  localparam logic [2:0] TABLE_CONV1 = 3'd1;
  localparam logic [2:0] TABLE_FACTOR0 = 3'd2;

  // lane register addresses
  localparam logic [7:0] REG_LANE_INFO = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_SHIFT = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_TABLE_ADDR = 8'h04;
  localparam logic [7:0] REG_TABLE_LO = 8'h05;
  localparam logic [7:0] REG_TABLE_HI = 8'h06;
  localparam logic [7:0] REG_COUNT = 8'h07;

  // versions in LANE_INFO and ENGINE_INFO, from the revision-ID tie cells
  localparam logic [7:0] LANE_VERSION = 8'h01;
  localparam logic [7:0] ENGINE_VERSION = 8'h01;

endpackage
