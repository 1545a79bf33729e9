// Malaga-SRR package

package srr_pkg;

  // Sizing
  parameter int PREFETCH_DEPTH = 6;

  // Engines and state
  parameter int ENGINES = 6;
  parameter int FETCH_LANES = 2;
  parameter int BLOCKS = 32;
  parameter int BLOCK_BITS = 256;
  parameter int WORD_BITS = 128;
  parameter int VERSION_BITS = 10;
  parameter int VERSIONS = 1024;
  parameter int BUCKET_BITS = 10;
  parameter int DRAW_BITS = 8;
  parameter int DRAWS = 256;
  parameter int LINK_BITS = 11;
  parameter int LINKS = 2048;
  parameter int BIN_BITS = 8;
  parameter int BINS = 256;
  parameter int CONFIGS = 4;
  parameter int REFVEC_BITS = BLOCKS * VERSION_BITS;

  // Pass-through
  parameter int L2_DATA_BITS = 512;
  parameter int L2_TAG_BITS = 64;

  // Scan
  parameter int SCAN_CHAINS = 18;

  // Core reset pipeline stages
  parameter int RESET_STAGES = 2;

  // Record kinds, word 0 bits [7:0]
  typedef enum logic [7:0] {
    KIND_CONFIG   = 8'h01,
    KIND_PASS     = 8'h02,
    KIND_WRITE    = 8'h03,
    KIND_DRAW     = 8'h04,
    KIND_STATUS   = 8'h10,
    KIND_COMPLETE = 8'h11,
    KIND_TOKEN    = 8'h20,
    KIND_TILE_END = 8'h21
  } kind_t;

  // Completion result flags, word 2
  parameter int RESULT_OVERFLOW = 0;
  parameter int RESULT_NO_CONFIG = 1;
  parameter int RESULT_BAD_RECORD = 2;

  // Overflow causes, status record word 7
  parameter int OVERFLOW_DRAWS = 0;
  parameter int OVERFLOW_LINKS = 1;
  parameter int OVERFLOW_VERSIONS = 2;

endpackage
