// ----------------------------------------------------------------
// nlc_pkg.sv
// Slice-wide sizes, formats and link word fields
// ----------------------------------------------------------------

package nlc_pkg;

  // Sizing
  localparam int K            = 4;
  localparam int WS           = 144 / (4 * K);
  localparam int SUMS         = 4 * K;
  localparam int PAYLOAD_W    = SUMS * WS + 32;
  localparam int RB_W         = PAYLOAD_W + 11;
  localparam int COEF_W       = 20 * K;

  // Formats
  localparam int SYM_W        = 32;
  localparam int GROUP_W      = 4 * SYM_W;
  localparam int DEC_W        = 8;
  localparam int WINDOW_SYMS  = 52;
  localparam int WINDOW_W     = WINDOW_SYMS * DEC_W;
  localparam int LANE_SYMS    = 49;
  localparam int LANE_WIN_W   = LANE_SYMS * DEC_W;
  localparam int LLR_W        = 6;
  localparam int LLR_SYM_W    = 8 * LLR_W;
  localparam int TAG_W        = 16;
  localparam int SCALE_W      = 12;
  localparam int THRESH_W     = 7;

  // Readback bus fields
  localparam int RB_VALID     = 0;
  localparam int RB_STALE     = 1;
  localparam int RB_NOTRAIN   = 2;
  localparam int RB_DEC_LSB   = 3;
  localparam int RB_PAY_LSB   = 11;

  // Link word fields
  localparam logic [1:0] WORD_DECISION = 2'd0;
  localparam logic [1:0] WORD_CONFIG   = 2'd1;

  // Configuration addresses
  localparam logic [5:0] ADDR_LMS_CTRL  = 6'h10;
  localparam logic [5:0] ADDR_THRESHOLD = 6'h11;
  localparam logic [5:0] ADDR_NOISE_VAR = 6'h12;

  // Reset values
  localparam logic [4:0]  RESET_STEP      = 5'd10;
  localparam logic [6:0]  RESET_THRESHOLD = 7'd64;
  localparam logic [15:0] RESET_NOISE_VAR = 16'd2048;
  localparam logic [11:0] RESET_SCALE     = 12'd2048;

  // Timing rules
  localparam int LANE_DEPTH       = 12;
  localparam int COEF_STAGE       = 7;
  localparam int LLR_PARAM_STAGE  = 10;
  localparam int LMS_COMMIT       = 6;
  localparam int LMS_WARMUP       = 2048;
  localparam int LMS_HOLDOFF      = 2112;
  localparam int DIVIDE_CYCLES    = 24;
  localparam int FIFO_DEPTH       = 8;
  localparam int DECISION_SPACING = 4;
  localparam int DECISION_BACKLOG = 2;

  // Scan chains
  localparam int LANE_CHAINS      = 8;
  localparam int WINDOW_CHAINS    = 8;
  localparam int TOP_CHAINS       = 5;
  localparam int SLICE_CHAINS     = 4 * LANE_CHAINS + WINDOW_CHAINS + TOP_CHAINS;

endpackage
