package srx_pkg;

  // correlator size
  localparam int TAPS = 3;
  localparam int PROMPT_TAP = TAPS / 2;

  // frame and pass
  localparam int FRAME_SAMPLES = 2046;
  localparam int FRAME_WORDS = 512;
  localparam int CODE_CHIPS = 1023;
  localparam int PASS_SPACING = 570;
  localparam int MAX_PASSES = 8;
  localparam int CORR_LEAD = 48;
  localparam int REPL_LEAD = 40;
  localparam int PERIOD_START_GAP = 64;

  // engines and slots
  localparam int ENGINES = 4;
  localparam int SLOTS = 8;
  localparam int SYMBOLS_PER_BLOCK = 32;

  // sample widths
  localparam int RAW_BITS = 8;
  localparam int RES_BITS = 12;
  localparam int REPL_BITS = 8;
  localparam int ACC_BITS = 26;

  // scan
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS = 48;

  // register map
  localparam logic [11:0] REG_LOOP = 12'h000;
  localparam logic [11:0] REG_FRAME_START = 12'h001;
  localparam logic [11:0] REG_PERIOD = 12'h002;
  localparam logic [11:0] REG_SLOT_BASE = 12'h100;
  localparam logic [3:0] SLOT_CTRL = 4'h0;
  localparam logic [3:0] SLOT_REF_SAMPLE = 4'h1;
  localparam logic [3:0] SLOT_CODE_CHIP = 4'h2;
  localparam logic [3:0] SLOT_CODE_FRAC = 4'h3;
  localparam logic [3:0] SLOT_CODE_RATE = 4'h4;
  localparam logic [3:0] SLOT_CARR_PHASE = 4'h5;
  localparam logic [3:0] SLOT_CARR_RATE = 4'h6;

  localparam logic [11:0] TOP_PASS_COUNT = 12'h000;
  localparam logic [11:0] TOP_EPOCH_OFFSET = 12'h001;
  localparam logic [11:0] TOP_STATUS_CLEAR = 12'h002;
  localparam logic [11:0] TOP_CAPTURE_CTRL = 12'h003;

  // configuration packets
  localparam logic [7:0] CFG_PACKET_TYPE = 8'hC1;
  localparam logic [3:0] CFG_TARGET_TOP = 4'd4;
  localparam logic [3:0] CFG_TARGET_ALL = 4'd15;
  localparam int CFG_MAX_BEATS = 16;
  localparam int CFG_QUEUE_DEPTH = 32;

  // record types
  localparam logic [3:0] REC_PERIOD_STATUS = 4'd1;
  localparam logic [3:0] REC_MEASUREMENT = 4'd2;
  localparam logic [3:0] REC_SYMBOL_BLOCK = 4'd3;
  localparam logic [3:0] REC_ENGINE_STATUS = 4'd4;

  // report credit
  localparam int REPORT_BUFFER_DEPTH = 8;
  localparam int REPORT_CREDIT_FREE = 5;

  // bist
  localparam int BIST_READ_LATENCY = 8;
  localparam int PART_BIST_READ_LATENCY = 3;

endpackage
