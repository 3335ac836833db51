package zsic_tb_pkg;

  logic pll_force_unlock = 1'b0;

  // clocks
  localparam real REG_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;

  // reset lengths at source
  localparam real CORE_RESET_MIN_NS = 50.0;
  localparam real REG_RESET_MIN_NS = 50.0;
  localparam real LOCK_LOSS_MIN_NS = 10.0;

  // The stream port registers close with the core reset, which follows the two-stage core reset
  // synchronizer by one more register, so they are quiet at most 3 reg_clk and 3 core_clk cycles
  // after a source falls.
  localparam real CORE_RESET_ENTRY_NS = 3 * REG_PERIOD_NS + 3 * 1.0;

  // At power-up core_run is low from the third edge of the register clock, and the core reset
  // synchronizer and the register after it show their own power-up state for three more core_clk
  // edges. The PLL starts after that third edge, but in test mode the core and register logic
  // share scan_clk.
  localparam int POWER_UP_RUN_EDGES = 3;
  localparam int POWER_UP_SYNC_EDGES = 3;

  // Stream transfers resume no sooner than 10 reg_clk and 3 core_clk cycles after rst_n or reg_rst_n
  // rises. The lock window starts at the last edge that saw lock low, before lock returns, so it
  // takes only the 10 cycles that the core stays in reset after lock returns.
  localparam real CORE_RESET_EXIT_NS = 10 * REG_PERIOD_NS + 3 * 1.0;
  localparam real LOCK_RESET_EXIT_NS = 10 * REG_PERIOD_NS;

  // CORE_RESET status windows, from the fall and from the release
  localparam real CORE_RESET_STATUS_ENTRY_NS = 40.0;
  localparam real CORE_RESET_STATUS_SET_NS = 120.0;
  localparam real CORE_RESET_STATUS_CLEAR_NS = 160.0;

  // CORE_RESET clears 13 reg_clk cycles after the last cycle that saw lock low, which lies between
  // the last read of LOCK 0 and the first read of LOCK 1, and the upper bound allows a cycle for
  // the read data. The core leaves reset no sooner than 9 cycles after that last cycle.
  localparam real LOCK_RELEASE_MIN_NS = 130.0;
  localparam real LOCK_RELEASE_MAX_NS = 150.0;
  localparam real LOCK_RUN_NS = 80.0;
  localparam real PLL_STOP_NS = 2000.0;

  // limits of the specification
  localparam int LATENCY_LIMIT = 18;
  localparam int TX_OUTSTANDING_MAX = 6;
  localparam real PERIOD_TOLERANCE = 0.01;

  // The pipeline gives 15 cycles to the first edge that samples cl_valid, and the bench counts to
  // the edge before it.
  localparam int LATENCY_PIPELINE = 14;
  localparam int CSR_TIMEOUT_CYCLES = 400;

  // stimulus sizes
  localparam int RX_MAX = 69632;
  localparam int PB_MAX = 69632;
  localparam int TX_MAX = 32768;
  localparam int CHECK_MAX = 256;

  // a received symbol that leads its basis vectors after a core reset
  localparam int LEAD_CYCLES = 3;
  localparam int LEAD_MAX_CYCLES = 10;

  // marker reports printed before only the count is kept
  localparam int MARKER_REPORTS = 8;

  // streams of the scripted stalls and gaps
  localparam int STREAMS = 5;
  localparam int STREAM_TX = 0;
  localparam int STREAM_PB = 1;
  localparam int STREAM_RX = 2;
  localparam int STREAM_BT = 3;
  localparam int STREAM_CL = 4;
  localparam int GAP_LENGTHS = 3;
  localparam longint UNTIL_RELEASED = 64'h4000_0000_0000_0000;

  // Every run of one or two cycles low, then high, in every combination of four runs, and one more
  // high cycle, so that the period is not a multiple of the tone interval or of the sample pace.
  localparam int TOGGLE_COMBINATIONS = 16;
  localparam int TOGGLE_PERIOD = 97;
  localparam int TOGGLE_ROUNDS = 60;

  // A source counts as backed up after this many refused cycles in a row, and rx_ only with at
  // least a lane output FIFO of tones in flight, because its first tones also wait for their bank.
  localparam int REFUSED_CYCLES = 16;
  localparam int LANE_FIFO_TONES = 8;
  localparam int SETTLE_CYCLES = 14;
  localparam int PHASE_SEARCH_CYCLES = 24;
  localparam int SCRIPT_LIMIT_CYCLES = 8000;

  // checkpoint operations
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_CORE_RESET = 3;
  localparam int OP_REG_RESET = 4;
  localparam int OP_BOTH_RESETS = 5;
  localparam int OP_SWEEP = 6;
  localparam int OP_PLL_STOP = 7;

  // setting words
  localparam int SETTING_TONES = 0;
  localparam int SETTING_VECTORS = 1;
  localparam int SETTING_RESET_AT = 2;
  localparam int SETTING_RESET_PB_AT = 3;
  localparam int SETTING_REG_RESET_AT = 4;
  localparam int SETTING_STEADY_FROM = 5;
  localparam int SETTING_REG_RESET_PB_AT = 6;
  localparam int SETTING_PB_HOLD_AT = 7;
  localparam int SETTING_PB_HOLD_UNTIL = 8;
  localparam int SETTING_CATCH_PB_AT = 9;
  localparam int SETTING_CATCH_RX_AT = 10;
  localparam int SETTING_FULL_RATE_UNTIL = 11;
  localparam int SETTING_WORDS = 16;

  // register fields
  localparam logic [31:0] STATUS_ORDER = 32'h1;
  localparam logic [31:0] STATUS_PIVOT = 32'h2;
  localparam logic [31:0] STATUS_SOLVING = 32'h8;
  localparam logic [31:0] PLL_LOCK = 32'h1;
  localparam logic [31:0] PLL_LOCK_LOST = 32'h2;
  localparam logic [31:0] PLL_CORE_RESET = 32'h4;
  localparam logic [31:0] CONTROL_RESET = 32'h3;
  localparam logic [31:0] PLL_CTRL_RESET = 32'h0000_1A01;
  localparam logic [31:0] PLL_ENABLE = 32'h1;
  localparam logic [31:0] PLL_FRAC_RESET = 32'h0000_0AAB;

endpackage
