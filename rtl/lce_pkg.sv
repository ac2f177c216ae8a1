// ------------------------------------------------------------------
// lce_pkg.sv   shared constants of the line compression engine
// ------------------------------------------------------------------
package lce_pkg;

  // ---------------------------------------------------------------
  // line geometry
  // ---------------------------------------------------------------
  localparam int LINE_BITS   = 1024;
  localparam int WORDS       = 32;
  localparam int BEAT_BITS   = 256;
  localparam int BEATS       = 4;
  localparam int LINE_ADDR_W = 33;
  localparam int SECTOR_ADDR_W = 35;
  localparam int SLICE_ID_W  = 6;
  localparam int EAST_ID_W   = 5;

  // ---------------------------------------------------------------
  // per-line state codes
  // ---------------------------------------------------------------
  localparam logic [3:0] CODE_RAW    = 4'd0;
  localparam logic [3:0] CODE_ZERO   = 4'd1;
  localparam logic [3:0] CODE_REPEAT = 4'd2;
  localparam logic [3:0] CODE_BD8    = 4'd3;
  localparam logic [3:0] CODE_BD16   = 4'd4;

  // encoding enable bits
  localparam int ENABLE_ZERO   = 0;
  localparam int ENABLE_REPEAT = 1;
  localparam int ENABLE_BD8    = 2;
  localparam int ENABLE_BD16   = 3;

  // ---------------------------------------------------------------
  // metadata cache
  // ---------------------------------------------------------------
  localparam int WAYS      = 4;
  localparam int SETS      = 128;
  localparam int TAG_W     = 22;
  localparam int REGION_W  = 29;

  // ---------------------------------------------------------------
  // BIST macro index
  // ---------------------------------------------------------------
  localparam int MACROS      = 11;
  localparam int BIST_TAG0   = 0;
  localparam int BIST_STATE0 = 2;
  localparam int BIST_MDATA0 = 6;
  localparam int BIST_MFLAG  = 10;

endpackage
