// ============================================================================
// tfu_pkg.sv : shared sizes and field positions
// ============================================================================

package tfu_pkg;

  // unit sizes
  localparam int NUM_SLICES       = 8;
  localparam int SLICE_CHAINS     = 4;
  localparam int TOP_CHAINS       = 5;
  localparam int SCAN_CHAINS      = NUM_SLICES * SLICE_CHAINS + TOP_CHAINS;
  localparam int BLOCK_SLOTS      = 32;

  // credit loops
  localparam int SAMPLE_CREDITS   = 6;
  localparam int RESULT_CREDITS   = 8;
  localparam int FETCH_QUEUE      = 4;
  localparam int L1_CREDITS       = 16;

  // lane formats
  localparam int SAMPLE_BITS      = 40;
  localparam int RESULT_BITS      = 48;
  localparam int KEY_BITS         = 22;
  localparam int SLOT_BITS        = 5;
  localparam int MAP_CONFIG_BITS  = 8;

  // block formats
  localparam logic [2:0] FORMAT_RGB8    = 3'd0;
  localparam logic [2:0] FORMAT_RGB8A1  = 3'd1;
  localparam logic [2:0] FORMAT_RGBA8   = 3'd2;
  localparam logic [2:0] FORMAT_R11     = 3'd3;
  localparam logic [2:0] FORMAT_RG11    = 3'd4;

  // map types
  localparam logic MAP_OCTAHEDRAL       = 1'b0;
  localparam logic MAP_PARABOLOID       = 1'b1;

endpackage
