// Write-combining cache package

package wcc_pkg;

  // host request and line format
  localparam int ADDR_W = 46;
  localparam int LINE_W = 512;
  localparam int MASK_W = 64;
  localparam int HTAG_W = 10;
  localparam int OP_W = 4;
  localparam int STATUS_W = 2;

  // bank geometry
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SET_W = 6;
  localparam int TAG_W = 38;
  localparam int BANK_ADDR_W = ADDR_W - 2;
  localparam int ROW_W = SET_W + 2;
  localparam int QUARTER_W = LINE_W / 4;

  // tag row fields, one 64-bit way each
  localparam int WEAR_W = 8;
  localparam int AGE_W = 8;
  localparam int WAY_ROW_W = 64;
  localparam int TAG_LSB = 0;
  localparam int VALID_BIT = 38;
  localparam int WEAR_LSB = 39;
  localparam int AGE_LSB = 47;

  // victim score
  localparam int SCORE_W = 13;

  // media side
  localparam int PARTITIONS = 16;
  localparam int STAGED_ENTRIES = 16;
  localparam int STAGED_W = 4;
  localparam int STAGING_LINES = 64;

  // wear table
  localparam int REGION_W = 10;
  localparam int WEAR_COUNT_W = 32;

  // scan chains
  localparam int BANK_CHAINS = 4;
  localparam int TOP_CHAINS = 6;
  localparam int CHAINS = BANKS * BANK_CHAINS + TOP_CHAINS;

  // opcodes
  localparam logic [OP_W-1:0] OP_WRITE = 4'h1;
  localparam logic [OP_W-1:0] OP_READ = 4'h2;
  localparam logic [OP_W-1:0] OP_ADD = 4'h3;
  localparam logic [OP_W-1:0] OP_SWAP = 4'h4;
  localparam logic [OP_W-1:0] OP_CAS = 4'h5;

  // response status
  localparam logic [STATUS_W-1:0] ST_OK = 2'd0;
  localparam logic [STATUS_W-1:0] ST_ABSENT = 2'd1;
  localparam logic [STATUS_W-1:0] ST_HALTED = 2'd2;
  localparam logic [STATUS_W-1:0] ST_ERROR = 2'd3;

endpackage
