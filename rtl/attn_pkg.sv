// =====================================================================
// attn_pkg.sv
// Constants shared by the tile and its partitions
// =====================================================================

package attn_pkg;

  // datapath
  localparam int LANE_W      = 8;
  localparam int SLICES      = 128 / LANE_W;
  localparam int LAG         = 14;

  // page buffer
  localparam int SLOTS       = 128;
  localparam int PAGE_TOKENS = 64;
  localparam int MAX_PAGES   = 8;

  // result path
  localparam int RES_DEPTH   = 32;

  // field widths
  localparam int TAG_W       = 8;
  localparam int LEN_W       = 16;
  localparam int PAGE_W      = 10;
  localparam int CNT_W       = 7;
  localparam int HANDLE_W    = 20;
  localparam int POS_W       = 16;
  localparam int WINDOW_W    = 16;

  // bus widths
  localparam int SL_CTRL_W   = 6;
  localparam int QL_ADDR_W   = 5;
  localparam int DR_W        = 32 * LANE_W;

  // slice bus control bits
  localparam int SL_K_VALID  = 0;
  localparam int SL_K_START  = 1;
  localparam int SL_K_FIRST  = 2;
  localparam int SL_K_LAST   = 3;
  localparam int SL_V_VALID  = 4;
  localparam int SL_V_START  = 5;

endpackage
