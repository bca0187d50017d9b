// Counter pool engine sizes and shared types
package ctr_pkg;

  // Sizing
  localparam int SUBBANKS = 4;
  localparam int BANKS = 4;
  localparam int PIPES = 4;
  localparam int SLOTS = 4;
  localparam int LANES = PIPES * SLOTS;
  localparam int NUM_SUB = BANKS * SUBBANKS;
  localparam int ENTRIES = 128;
  localparam int POOL = ENTRIES * NUM_SUB;

  // Widths
  localparam int META_W = 64;
  localparam int LEN_W = 14;
  localparam int PROF_W = 6;
  localparam int INDEX_W = 11;
  localparam int ENTRY_W = 7;
  localparam int SUB_W = 4;
  localparam int LOCAL_W = 2;
  localparam int BYTES_W = 16;
  localparam int PKTS_W = 3;
  localparam int COUNT_W = 2;
  localparam int CNT_W = 64;
  localparam int FIELD_W = 16;
  localparam int SHIFT_W = 4;
  localparam int FULL_W = FIELD_W + 15 + 1;

  // Profile slot layout, 64 bits per slot, slot i at bits [64*i+63:64*i]
  localparam int SLOT_W = 64;
  localparam int ENTRY_BITS = SLOTS * SLOT_W;
  localparam int SLOT_EN_LSB = 0;
  localparam int SLOT_OFFSET_LSB = 1;
  localparam int SLOT_WIDTH_LSB = 7;
  localparam int SLOT_SHIFT_LSB = 12;
  localparam int SLOT_BASE_LSB = 16;
  localparam int SLOT_LIMIT_LSB = 32;

  // Queue depths
  localparam int SKID_GROUPS = 12;
  localparam int UPD_QUEUE = 6;

  // Scan chains per level
  localparam int PART_CHAINS = 2;
  localparam int TOP_CHAINS = 3;
  localparam int ALL_CHAINS = PART_CHAINS * (BANKS + 1) + TOP_CHAINS;

  // Table access operations
  localparam logic [1:0] TBL_WRITE = 2'd0;
  localparam logic [1:0] TBL_READ = 2'd1;
  localparam logic [1:0] TBL_COMMIT = 2'd2;
  localparam logic [1:0] TBL_FETCH = 2'd3;

endpackage
