// ============================================================================
// pce_pkg.sv    Sizes and types of the post-compensation engine
// ============================================================================

// The beam count of a build comes from its design file: hunan_pce has
// seven beams, and the derivative hunan_pce8 defines PCE_NUM_BEAMS as 8.
`ifndef PCE_NUM_BEAMS
`define PCE_NUM_BEAMS 7
`endif

package pce_pkg;

  // Sizing
  localparam int NUM_BEAMS   = `PCE_NUM_BEAMS;
  localparam int NUM_GROUPS  = 3;
  localparam int NUM_LANES   = 4;
  localparam int NUM_RECORDS = 4;

  // Widths
  localparam int BEAM_W   = 3;
  localparam int GROUP_W  = 2;
  localparam int LANE_W   = 2;
  localparam int REC_W    = 2;
  localparam int SAMPLE_W = 32;
  localparam int CODE_W   = 39;
  localparam int BEAT_W   = 128;
  localparam int TAG_W    = 8;
  localparam int INDEX_W  = 16;
  localparam int OFFSET_W = 10;
  localparam int FREQ_W   = 24;
  localparam int PHASE_W  = 24;
  localparam int WORD_W   = 64;

  // Buffer and context macros
  localparam int BUF_DEPTH  = 2048;
  localparam int BUF_ADDR_W = 11;
  localparam int CTX_ADDR_W = 7;

  // Window and guard
  localparam int WINDOW_LEN   = 1024;
  localparam int GUARD_LIMIT  = 2044;

  // Context word fields
  localparam int CTX_OFFSET_LSB = 0;
  localparam int CTX_FREQ_LSB   = 10;
  localparam int CTX_PHASE_LSB  = 34;

  // Lane output queue
  localparam int OQ_DEPTH   = 4;
  localparam int OQ_PTR_W   = 3;
  localparam int OQ_ENTRY_W = 1 + TAG_W + BEAT_W;

  // Configuration commands
  localparam logic [1:0] CMD_CONTEXT = 2'd0;
  localparam logic [1:0] CMD_INJECT  = 2'd1;

endpackage
