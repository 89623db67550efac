// ============================================================================
// gcr_pkg.sv : Wigtown-GCR sizes, formats and register map
// ============================================================================

package gcr_pkg;

  // ---------------------------------------------------------------- sizing
  // A hardened partition is instantiated without parameter overrides, so the
  // line count is a package constant.
  localparam int LINES_PER_PART = 2;
  localparam int PARTS          = 4;
  localparam int LINES          = PARTS * LINES_PER_PART;

  // ---------------------------------------------------------------- samples and bins
  localparam int LANES        = 4;
  localparam int SAMPLE_BITS  = 8;
  localparam int BIN_BITS     = 13;
  localparam int WORD_BIN     = 16;
  localparam int BINS         = 1024;
  localparam int WORDS        = BINS / LANES;
  localparam int WINDOW_WORDS = 265;
  localparam int PART_SAMPLE_BITS = LINES_PER_PART * LANES * SAMPLE_BITS;

  // ---------------------------------------------------------------- detections
  localparam int LIST_LEN    = 3;
  localparam int FIFO_DEPTH  = 8;
  localparam int PAIR_BITS   = 16;
  localparam int STEP_BITS   = 9;
  localparam int OFFSET_BITS = 8;

  // ---------------------------------------------------------------- estimator
  localparam int AZ_STEPS      = 512;
  localparam int RATE_SRAMS    = 4;
  localparam int RATE_CAPACITY = RATE_SRAMS * WORDS * 4;

  // ---------------------------------------------------------------- clock gating
  localparam int GATE_LEAD = 8;

  // ---------------------------------------------------------------- register map
  localparam logic [31:0] ID_VALUE         = 32'h4743_5201;
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_SHOT_PERIOD = 12'h008;
  localparam logic [11:0] ADDR_WIN_DELAY   = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h010;
  localparam logic [11:0] ADDR_PHASE       = 12'h014;
  localparam logic [11:0] ADDR_AZ_LAST     = 12'h018;
  localparam logic [11:0] ADDR_RR_SCALE    = 12'h01C;
  localparam logic [11:0] ADDR_GHOST_WIN   = 12'h020;
  localparam logic [11:0] ADDR_STATUS      = 12'h030;
  localparam logic [11:0] ADDR_PAIR        = 12'h034;
  localparam logic [11:0] ADDR_DROPS       = 12'h038;
  localparam logic [11:0] ADDR_GAPS        = 12'h03C;

  localparam logic [15:0] RESET_SHOT_PERIOD = 16'd1333;
  localparam logic [15:0] RESET_WIN_DELAY   = 16'd16;
  localparam logic [15:0] RESET_THRESHOLD   = 16'd1024;
  localparam logic [8:0]  RESET_AZ_LAST     = 9'd511;
  localparam logic [15:0] RESET_RR_SCALE    = 16'd64;

  // ---------------------------------------------------------------- configuration snapshot
  typedef struct packed {
    logic        run;
    logic [15:0] shot_period;
    logic [15:0] win_delay;
    logic [15:0] threshold;
    logic [1:0]  phase;
    logic [8:0]  az_last;
    logic [15:0] rr_scale;
    logic [3:0]  ghost_win;
  } config_t;

  // Fields in declaration order; a named pattern is not read by every simulator
  localparam config_t CONFIG_RESET = {
    1'b0,
    RESET_SHOT_PERIOD,
    RESET_WIN_DELAY,
    RESET_THRESHOLD,
    2'd0,
    RESET_AZ_LAST,
    RESET_RR_SCALE,
    4'd0
  };

  // ---------------------------------------------------------------- status copy
  typedef struct packed {
    logic        running;
    logic        commit_waiting;
    logic [3:0]  busy;
    logic        frame_valid;
    logic [15:0] pair;
    logic [8:0]  step;
    logic [15:0] drops;
    logic [15:0] gaps;
  } status_t;

endpackage
