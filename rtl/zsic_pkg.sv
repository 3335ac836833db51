package zsic_pkg;

  // sizing
  localparam int CMACS = 4;
  localparam int TONE_CYCLES = (10 + CMACS - 1) / CMACS;
  localparam int LANE_MULS = (4 + TONE_CYCLES - 1) / TONE_CYCLES;

  // frame structure
  localparam int TONES = 1024;
  localparam int GROUP_TONES = 32;
  localparam int GROUPS = 32;
  localparam int SYMBOLS = 14;
  localparam int TERMS = 4;
  localparam int ANTENNAS = 4;
  localparam int ENTRIES = 10;

  // word widths
  localparam int SAMPLE_W = 16;
  localparam int BASIS_W = 12;
  localparam int ACC_W = 32;
  localparam int COEF_W = 16;
  localparam int COEF_FRAC = 11;
  localparam int COV_SHIFT = 1;
  localparam int XCORR_SHIFT = 5;

  // solver schedule
  localparam int SOLVE_GROUP_CYCLES = 600;
  localparam int SWITCH_SYMBOL = (GROUPS * SOLVE_GROUP_CYCLES + 64 + TONES * TONE_CYCLES - 1) / (TONES * TONE_CYCLES);

  // partition solver port
  localparam int SV_LATENCY = 3;

  // scan chains: basis unit, lanes 0 to 3, top
  localparam int PART_CHAINS = 2;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_CHAINS = 5 * PART_CHAINS + TOP_CHAINS;

  // register map, core domain
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_DIAG_LOAD = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_UNMATCHED = 16'h0010;
  localparam logic [15:0] REG_PIVOT_ERRORS = 16'h0014;
  localparam logic [15:0] REG_SLOTS_SOLVED = 16'h0018;

  // register map, register clock domain
  localparam logic [15:0] REG_PLL_CTRL = 16'h0100;
  localparam logic [15:0] REG_PLL_FRAC = 16'h0104;
  localparam logic [15:0] REG_PLL_STATUS = 16'h0108;

  localparam logic [31:0] ID_VALUE = 32'h5A51_C001;
  localparam logic [31:0] DIAG_LOAD_RESET = 32'h0000_0100;
  localparam logic [6:0] PLL_DIV_INT_RESET = 7'd26;
  localparam logic [15:0] PLL_DIV_FRAC_RESET = 16'h0AAB;

endpackage
