package zsic_tb_pkg;

  logic pll_force_unlock = 1'b0;

  // clocks
  localparam real REG_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;

  // reset lengths and settling
  localparam real CORE_RESET_MIN_NS = 100.0;
  localparam real REG_RESET_MIN_NS = 100.0;
  localparam int CORE_RESET_QUIET_CYCLES = 8;
  localparam real LOCK_GLITCH_NS = 3.0;

  // limits of the specification
  localparam int LATENCY_LIMIT = 18;
  localparam int CSR_TIMEOUT_CYCLES = 400;

  // stimulus sizes
  localparam int RX_MAX = 65536;
  localparam int PB_MAX = 65536;
  localparam int TX_MAX = 16384;
  localparam int CHECK_MAX = 256;

  // checkpoint operations
  localparam int OP_READ = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_CORE_RESET = 3;
  localparam int OP_REG_RESET = 4;
  localparam int OP_BOTH_RESETS = 5;
  localparam int OP_SWEEP = 6;

  // setting words
  localparam int SETTING_TONES = 0;
  localparam int SETTING_VECTORS = 1;
  localparam int SETTING_RESET_AT = 2;
  localparam int SETTING_RESET_PB_AT = 3;
  localparam int SETTING_REG_RESET_AT = 4;
  localparam int SETTING_STEADY_FROM = 5;
  localparam int SETTING_WORDS = 8;

  // register fields
  localparam logic [31:0] STATUS_ORDER = 32'h1;
  localparam logic [31:0] STATUS_PIVOT = 32'h2;
  localparam logic [31:0] STATUS_SOLVING = 32'h8;
  localparam logic [31:0] PLL_LOCK = 32'h1;
  localparam logic [31:0] PLL_LOCK_LOST = 32'h2;
  localparam logic [31:0] PLL_CORE_RESET = 32'h4;
  localparam logic [31:0] CONTROL_RESET = 32'h3;

endpackage
