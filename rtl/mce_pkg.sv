// Shelton-MCE widths, layouts and sizes
package mce_pkg;

  // sizing
  localparam int WINDOW = 128;
  localparam int WID_W = $clog2(WINDOW);
  localparam int SEQ_W = WID_W + 2;
  localparam int SLICES = 8;
  localparam int GROUPS = 32;
  localparam int GROUP_W = 5;
  localparam int LINES = 64;
  localparam int LINE_W = 6;
  localparam int TAGS = 256;
  localparam int TAG_W = 8;

  // credit depths
  localparam int UP_WR_DEPTH = 4;
  localparam int UP_RD_DEPTH = 8;
  localparam int DN_CPL_DEPTH = 4;

  // Credit count of each engine sender. It stops at its largest value, so a partner deeper than
  // that keeps its link running on that many credits.
  localparam int SEND_CREDIT_W = 10;

  // link widths
  localparam int DATA_W = 512;
  localparam int UP_HDR_W = 96;
  localparam int UP_CPL_W = 32;
  localparam int DN_HDR_W = 64;
  localparam int DN_CPL_W = 32;

  // host header fields (write and read)
  localparam int HDR_ADDR_LSB = 0;
  localparam int HDR_ADDR_W = 52;
  localparam int HDR_TAG_LSB = 64;
  localparam int HDR_TAG_W = 16;

  // window decode of a byte address
  localparam int WIN_BASE_LSB = 31;
  localparam int WIN_BASE_W = 21;
  localparam int GROUP_LSB = 26;
  localparam int OFFSET_LSB = 6;
  localparam int OFFSET_W = 20;
  localparam int LINE_ADDR_W = 46;

  // host completion fields
  localparam int CPL_TAG_LSB = 0;
  localparam int CPL_POISON_BIT = 16;
  localparam int CPL_CAUSE_LSB = 17;

  typedef enum logic [1:0] {
    CAUSE_NONE = 2'd0,
    CAUSE_TARGET = 2'd1,
    CAUSE_EMPTY = 2'd2,
    CAUSE_OUTSIDE = 2'd3
  } cause_t;

  // downstream header and completion fields
  localparam int DN_ADDR_LSB = 0;
  localparam int DN_TAG_LSB = 46;
  localparam int DN_CPL_TAG_LSB = 0;
  localparam int DN_CPL_ERROR_BIT = 8;

  // broadcast slot kinds
  typedef enum logic [1:0] {
    SLOT_WRITE = 2'd0,
    SLOT_CFG_WRITE = 2'd1,
    SLOT_CFG_READ = 2'd2
  } slot_kind_t;

  // return lanes
  localparam int LANES = 4;
  localparam int LANE_W = WID_W + 3;
  localparam int LANE_VALID_BIT = 0;
  localparam int LANE_ERROR_BIT = 1;
  localparam int LANE_CREDIT_BIT = 2;
  localparam int LANE_WID_LSB = 3;
  localparam int CFG_RD_W = 33;

  // scan chains
  localparam int SLICE_CHAINS = 2;
  localparam int TOP_CLK_CHAINS = 2;
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + 1;

  // slice timing
  localparam int TIME_W = 16;
  localparam int TIMEOUT_W = 15;
  localparam int TIMEOUT_RESET = 1024;
  localparam int COUNT_W = 16;

endpackage
