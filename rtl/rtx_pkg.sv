package rtx_pkg;

  // window entries per link; 160 is the accepted size nearest the planned partition cell count
  localparam int WINDOW_ENTRIES = 160;

  // engine shape
  localparam int GROUPS = 4;
  localparam int LINKS_PER_GROUP = 4;
  localparam int LINKS = GROUPS * LINKS_PER_GROUP;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 2048;

  // field widths
  localparam int SEQ_BITS = 12;
  localparam int QUEUE_BITS = 13;
  localparam int AMOUNT_BITS = 14;
  localparam int EPOCH_BITS = 5;
  localparam int CELL_BITS = 68;
  localparam int QM_BITS = 48;
  localparam int XB_IN_BITS = 33;
  localparam int XB_OUT_BITS = 43;
  localparam int STATE_BITS = 39;
  localparam int ACK_MAP_BITS = 16;

  // credits
  localparam int RX_CREDITS = 8;
  localparam int XB_CREDITS = 2;
  localparam int XB_QUEUE_DEPTH = XB_CREDITS * BANKS;
  localparam int XB_OUT_BANK_DEPTH = 2;
  localparam int XB_OUT_CREDITS = 2;

  // scan chains
  localparam int GROUP_CHAINS = 4;
  localparam int TOP_CHAINS = 20;

  // sweep rounds count 0 to 30; epoch 31 marks a word that no live update has written
  localparam logic [5:0] LAST_ROUND = 6'd30;
  localparam logic [4:0] UNUSED_EPOCH = 5'd31;

  // cell kinds on the link
  typedef enum logic [2:0] {
    KIND_NONE    = 3'd0,
    KIND_REQUEST = 3'd1,
    KIND_GRANT   = 3'd2,
    KIND_RESYNC  = 3'd3,
    KIND_ACK     = 3'd4,
    KIND_NACK    = 3'd5,
    KIND_INIT    = 3'd6,
    KIND_BAD     = 3'd7
  } cell_kind_t;

  // cell kinds between partition and banks
  typedef enum logic [1:0] {
    XB_REQUEST = 2'd0,
    XB_GRANT   = 2'd1,
    XB_RESYNC  = 2'd2,
    XB_UNUSED  = 2'd3
  } xb_kind_t;

  // queue-manager operations
  typedef enum logic [1:0] {
    OP_REQUEST  = 2'd0,
    OP_CREDIT   = 2'd1,
    OP_CLEAR    = 2'd2,
    OP_RESERVED = 2'd3
  } qm_op_t;

  // link cell fields
  localparam int CELL_LINK_HI = 67;
  localparam int CELL_LINK_LO = 66;
  localparam int CELL_KIND_HI = 65;
  localparam int CELL_KIND_LO = 63;
  localparam int CELL_SEQ_HI = 62;
  localparam int CELL_SEQ_LO = 51;
  localparam int CELL_QUEUE_HI = 50;
  localparam int CELL_QUEUE_LO = 38;
  localparam int CELL_AMOUNT_HI = 37;
  localparam int CELL_AMOUNT_LO = 24;
  localparam int CELL_PEER_HI = 23;
  localparam int CELL_PEER_LO = 12;
  localparam int CELL_MAP_HI = 50;
  localparam int CELL_MAP_LO = 35;
  localparam int CELL_FLAG = 50;

  // words whose request cells a failed link discarded, per bank
  localparam int RETURN_ENTRIES = 16;

  // queue-manager fields
  localparam int QM_OP_HI = 47;
  localparam int QM_OP_LO = 46;
  localparam int QM_LINK_HI = 45;
  localparam int QM_LINK_LO = 42;
  localparam int QM_QUEUE_HI = 41;
  localparam int QM_QUEUE_LO = 29;
  localparam int QM_AMOUNT_HI = 28;
  localparam int QM_AMOUNT_LO = 15;
  localparam int QM_BALANCE_HI = 14;
  localparam int QM_BALANCE_LO = 1;

  // state word fields
  localparam int STATE_CREDIT_HI = 38;
  localparam int STATE_CREDIT_LO = 25;
  localparam int STATE_OUT_HI = 24;
  localparam int STATE_OUT_LO = 11;
  localparam int STATE_LINK_HI = 10;
  localparam int STATE_LINK_LO = 7;
  localparam int STATE_ROLE = 6;
  localparam int STATE_EPOCH_HI = 5;
  localparam int STATE_EPOCH_LO = 1;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SWEEP_INTERVAL = 12'h001;
  localparam logic [11:0] REG_TIMEOUT = 12'h002;
  localparam logic [11:0] REG_BACKOFF = 12'h003;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h004;
  localparam logic [11:0] REG_SCRATCH = 12'h005;
  localparam logic [11:0] REG_LINK_FAILED = 12'h008;
  localparam logic [11:0] REG_SWEEP_STATUS = 12'h009;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h010;
  localparam int COUNTERS = 16;
  localparam logic [31:0] ID_VALUE = 32'h5254_5801;

  // register reset values
  localparam logic [31:0] SWEEP_INTERVAL_RESET = 32'd65536;
  localparam logic [15:0] TIMEOUT_RESET = 16'd2048;
  localparam logic [7:0] BACKOFF_RESET = 8'd32;
  localparam logic [2:0] RETRY_LIMIT_RESET = 3'd7;

endpackage
