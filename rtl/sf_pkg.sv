// Field widths, codes and row layouts shared by every Kinloss-SF unit.
package sf_pkg;

  // Each unit uses only some of these fields.
  /* verilator lint_off UNUSEDPARAM */

  // LINE ADDRESS
  localparam int LINE_BITS = 40;
  localparam int TAG_BITS = 25;
  localparam int SET_BITS = 8;
  localparam int BANK_BITS = 2;
  localparam int KEY_BITS = TAG_BITS + SET_BITS + BANK_BITS;  // {tag, set, bank} = line[39:5]
  localparam int CLUSTERS = 16;
  localparam int ID_BITS = 12;
  localparam int WAYS = 8;
  localparam int SETS = 256;

  // OPS
  localparam logic [2:0] OP_READ_SHARED = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE = 3'd1;
  localparam logic [2:0] OP_EVICT = 3'd2;
  localparam logic [2:0] OP_QUERY = 3'd3;

  // LOOKUP SOURCES
  localparam logic [1:0] SRC_REQUEST = 2'd0;
  localparam logic [1:0] SRC_REINSTALL = 2'd1;
  localparam logic [1:0] SRC_REPLAY = 2'd2;

  // BANK NOTICES
  localparam logic [2:0] NOTICE_NONE = 3'd0;
  localparam logic [2:0] NOTICE_DISCOVER = 3'd1;
  localparam logic [2:0] NOTICE_BACK_INVALIDATE = 3'd2;
  localparam logic [2:0] NOTICE_PARK = 3'd3;
  localparam logic [2:0] NOTICE_REINSTALL_DONE = 3'd4;
  localparam logic [2:0] NOTICE_REPLAY_DONE = 3'd5;
  localparam logic [2:0] NOTICE_REINSTALL_CANCELLED = 3'd6;

  // TRACKERS AND QUEUES
  localparam int TRACKER_BITS = 5;
  localparam int HOLD_ENTRIES = 32;

  // SCAN CHAINS PER LEVEL
  localparam int BANK_CHAINS = 4;
  localparam int DISCOVERY_CHAINS = 8;
  localparam int TOP_CHAINS = 4;
  localparam int SLICE_CHAINS = 4 * BANK_CHAINS + DISCOVERY_CHAINS + TOP_CHAINS;

  // REQUEST WORD
  localparam int REQ_LINE_LSB = 0;
  localparam int REQ_CLUSTER_LSB = 40;
  localparam int REQ_OP_LSB = 44;
  localparam int REQ_ID_LSB = 47;

  // RESPONSE WORD
  localparam int RSP_ID_LSB = 0;
  localparam int RSP_CLUSTER_LSB = 12;
  localparam int RSP_OP_LSB = 16;
  localparam int RSP_HOLDERS_LSB = 19;
  localparam int RSP_HIT = 35;
  localparam int RSP_OWNED = 36;
  localparam int RSP_DISCOVERED = 37;
  localparam int RSP_ERROR = 38;

  // SNOOP WORD
  localparam int SNP_LINE_LSB = 0;
  localparam int SNP_TARGETS_LSB = 40;
  localparam int SNP_KIND = 56;
  localparam int SNP_TRACKER_LSB = 57;

  // SNOOP ANSWER WORD
  localparam int ANS_TRACKER_LSB = 0;
  localparam int ANS_BANK_LSB = 5;
  localparam int ANS_SET_LSB = 7;
  localparam int ANS_CLUSTER_LSB = 15;
  localparam int ANS_HELD = 19;
  localparam int ANS_OWNED = 20;

  // ROW LAYOUTS
  localparam int WAY_TAG_BITS = 32;       // tag 25, owned 1, check 6
  localparam int META_PLRU_LSB = 0;
  localparam int META_PARITY_LSB = 7;
  localparam int META_COUNTER_LSB = 15;
  localparam int META_LOST = 18;
  localparam int META_CHECK_LSB = 19;

  // UNITS ON THE REGISTER PORT
  localparam logic [3:0] UNIT_TOP = 4'd0;
  localparam logic [3:0] UNIT_BANK0 = 4'd1;
  localparam logic [3:0] UNIT_DISCOVERY = 4'd5;
  localparam logic [31:0] SLICE_ID_CODE = 32'h5F5F_0001;

  /* verilator lint_on UNUSEDPARAM */

endpackage
