package vtm_pkg;

  // sizes
  localparam int SLOT_BITS = 10;
  localparam int WHEEL_SLOTS = 512;
  localparam int BUCKETS = 4;
  localparam int TAG_BITS = 4;
  localparam int META_BITS = 18;
  localparam int ROW_BITS = 14;
  localparam int BANK_BITS = 4;
  localparam int BANKS = 16;
  localparam int COL_BITS = 5;
  localparam int BUNDLE_COL_BITS = 2;
  localparam int BEATS = 8;
  localparam int BEAT_BITS = 256;
  localparam int WB_ENTRIES = 64;
  localparam int ROB_ENTRIES = 64;
  localparam int ENTRY_BITS = 6;
  localparam int EB_DEPTH = 8;
  localparam int CORE_SCAN_CHAINS = 25;
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = CORE_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS;

  // in_desc_word kinds
  localparam logic [1:0] KIND_BUNDLE = 2'd0;
  localparam logic [1:0] KIND_CFG_WRITE = 2'd1;
  localparam logic [1:0] KIND_CFG_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // eg_kind
  localparam logic [1:0] EG_BUNDLE = 2'd0;
  localparam logic [1:0] EG_CFG = 2'd1;
  localparam logic [1:0] EG_DROP = 2'd2;
  localparam logic [1:0] EG_EVENT = 2'd3;

  // drop and error-release reasons, eg_data[3:0]
  localparam logic [3:0] RSN_SLOT_FULL = 4'd1;
  localparam logic [3:0] RSN_SLOT_PAST = 4'd2;
  localparam logic [3:0] RSN_ECC_DOUBLE = 4'd3;
  localparam logic [3:0] RSN_NO_SLOT = 4'd4;
  localparam logic [3:0] RSN_BAD_KIND = 4'd5;
  localparam logic [3:0] RSN_TAG = 4'd6;
  localparam logic [3:0] RSN_LANE_DOWN = 4'd8;
  localparam logic [3:0] RSN_LATE = 4'd9;

  // event codes, eg_data[3:0]
  localparam logic [3:0] EVT_RESET_DONE = 4'd1;
  localparam logic [3:0] EVT_LANE_DOWN = 4'd2;
  localparam logic [3:0] EVT_LANE_UP = 4'd3;

  // phy_cmd*_op
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_ACT = 4'd1;
  localparam logic [3:0] OP_RD = 4'd2;
  localparam logic [3:0] OP_RDA = 4'd3;
  localparam logic [3:0] OP_WR = 4'd4;
  localparam logic [3:0] OP_WRA = 4'd5;
  localparam logic [3:0] OP_PRE = 4'd6;
  localparam logic [3:0] OP_PREA = 4'd7;
  localparam logic [3:0] OP_REFAB = 4'd8;
  localparam logic [3:0] OP_REFPB = 4'd9;

  // configuration registers
  localparam logic [5:0] REG_SLOT_NOW = 6'h00;
  localparam logic [5:0] REG_SLOT_LENGTH = 6'h01;
  localparam logic [5:0] REG_LOOKAHEAD = 6'h02;
  localparam logic [5:0] REG_REFRESH_MODE = 6'h03;
  localparam logic [5:0] REG_T_REFI = 6'h04;
  localparam logic [5:0] REG_T_RFC_AB = 6'h05;
  localparam logic [5:0] REG_T_RFC_PB = 6'h06;
  localparam logic [5:0] REG_T_RCD = 6'h07;
  localparam logic [5:0] REG_T_RP = 6'h08;
  localparam logic [5:0] REG_T_RAS = 6'h09;
  localparam logic [5:0] REG_T_RC = 6'h0a;
  localparam logic [5:0] REG_T_WR = 6'h0b;
  localparam logic [5:0] REG_T_RRD = 6'h0c;
  localparam logic [5:0] REG_T_FAW = 6'h0d;
  localparam logic [5:0] REG_READ_LATENCY = 6'h0e;
  localparam logic [5:0] REG_WRITE_LATENCY = 6'h0f;
  localparam logic [5:0] REG_T_WTR = 6'h10;
  localparam logic [5:0] REG_T_RTW = 6'h11;
  localparam logic [5:0] REG_ECC_INJECT = 6'h12;
  localparam logic [5:0] REG_ECC_COUNT = 6'h13;
  localparam logic [5:0] REG_LANE_STATUS = 6'h14;
  localparam logic [5:0] REG_DROP_COUNT = 6'h15;

  // reset values, reference timing set in core cycles
  localparam int RST_SLOT_LENGTH = 48;
  localparam int MIN_SLOT_LENGTH = 36;
  localparam int RST_LOOKAHEAD = 8;
  localparam int RST_T_REFI = 3510;
  localparam int RST_T_RFC_AB = 315;
  localparam int RST_T_RFC_PB = 144;
  localparam int RST_T_RCD = 13;
  localparam int RST_T_RP = 13;
  localparam int RST_T_RAS = 30;
  localparam int RST_T_RC = 43;
  localparam int RST_T_WR = 14;
  localparam int RST_T_RRD = 4;
  localparam int RST_T_FAW = 15;
  localparam int RST_READ_LATENCY = 20;
  localparam int RST_WRITE_LATENCY = 8;
  localparam int RST_T_WTR = 7;
  localparam int RST_T_RTW = 14;

  // timing configuration seen by the units
  typedef struct packed {
    logic [9:0] slot_length;
    logic [3:0] lookahead;
    logic refresh_per_bank;
    logic [11:0] t_refi;
    logic [8:0] t_rfc_ab;
    logic [8:0] t_rfc_pb;
    logic [5:0] t_rcd;
    logic [5:0] t_rp;
    logic [5:0] t_ras;
    logic [6:0] t_rc;
    logic [5:0] t_wr;
    logic [3:0] t_rrd;
    logic [5:0] t_faw;
    logic [5:0] read_latency;
    logic [4:0] write_latency;
    logic [4:0] t_wtr;
    logic [5:0] t_rtw;
  } cfg_t;

  // bundle descriptor as stored in the calendar, SEC-DED payload of 57 bits
  typedef struct packed {
    logic [1:0] spare;
    logic [ENTRY_BITS-1:0] wb_entry;
    logic [META_BITS-1:0] meta;
    logic [BUNDLE_COL_BITS-1:0] col;
    logic [ROW_BITS-1:0] row;
    logic [BANK_BITS-1:0] bank;
    logic pc;
    logic [SLOT_BITS-1:0] slot;
  } desc_t;

  // one egress message
  typedef struct packed {
    logic [1:0] kind;
    logic error;
    logic [SLOT_BITS-1:0] slot;
    logic [META_BITS-1:0] meta;
    logic [39:0] data;
  } report_t;

endpackage
