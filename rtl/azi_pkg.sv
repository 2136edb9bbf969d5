package azi_pkg;

  // sizing
  localparam int MAC_COLUMNS = 8;
  localparam int MAC_PASSES = 8 / MAC_COLUMNS;

  // geometry
  localparam int CHANNELS = 4;
  localparam int PARTITIONS = 4;
  localparam int TAPS = 8;
  localparam int SETS = 512;
  localparam int LINE_PRIS = 512;
  localparam int LAST_TAP_PRI = 510;
  localparam int BANK_WORDS = 256;
  localparam int PRI_BITS = 9;
  localparam int BANK_ADDR_BITS = 8;

  // sample, word and weight formats
  localparam int SAMPLE_BITS = 24;
  localparam int PART_BITS = 12;
  localparam int WORD_BITS = 48;
  localparam int WEIGHT_BITS = 12;
  localparam int WEIGHT_FRAC = 10;
  localparam int SET_BITS = TAPS * WEIGHT_BITS;
  localparam int RESULT_BITS = 32;
  localparam int ACC_BITS = 2 * PART_BITS + 3;

  // settings formats
  localparam int POS_BITS = 32;
  localparam int POS_FRAC = 16;
  localparam int DRIFT_FRAC = 24;
  localparam int KERNEL_ENTRIES = 256;
  localparam int KERNEL_FRAC = 14;
  localparam int SHIFT_BITS = 4;
  localparam int COUNT_BITS = 10;

  // stream formats
  localparam int INGEST_BITS = 256;
  localparam int OUT_BITS = 128;
  localparam int WORDS_PER_BEAT = 5;
  localparam int GROUP_BEATS = 820;
  localparam int PAIRS_PER_BEAT = 5;
  localparam logic [15:0] TYPE_LINE_GROUP = 16'h0001;
  localparam logic [15:0] TYPE_CONFIG = 16'h0002;

  // register map
  localparam logic [15:0] REG_T0 = 16'h0000;
  localparam logic [15:0] REG_SPACING = 16'h0001;
  localparam logic [15:0] REG_COUNT = 16'h0002;
  localparam logic [15:0] REG_SHIFT = 16'h0003;
  localparam logic [15:0] REG_REGULARIZATION = 16'h0004;
  localparam logic [15:0] REG_OFFSET = 16'h0010;
  localparam logic [15:0] REG_DRIFT = 16'h0014;
  localparam logic [15:0] REG_KERNEL = 16'h0100;
  localparam logic [15:0] REG_COMMAND = 16'h0200;
  localparam logic [15:0] REG_NONE = 16'hFFFF;
  localparam int CMD_START = 0;
  localparam int CMD_SELECT = 1;
  localparam int CMD_CLEAR = 2;

  // weight broadcast: table read to MAC input register
  localparam int BROADCAST_STAGES = 5;

  // partition pipeline, cycles after the command at the partition pins
  localparam int TAP_TO_WEIGHT = 3;
  localparam int PART_RESULT_LATENCY = 8 + MAC_PASSES;

  // geometry unit, cycles from the load or advance edge
  localparam int GEOMETRY_LATENCY = 1;

  // scan
  localparam int PART_SCAN_CHAINS = 8;
  localparam int TOP_CORE_SCAN_CHAINS = 16;
  localparam int TOP_INGEST_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_INGEST_SCAN_CHAINS + PARTITIONS * PART_SCAN_CHAINS;

  // block settings of one bank
  typedef struct packed {
    logic signed [31:0] t0;
    logic signed [31:0] spacing;
    logic [9:0] count;
    logic [3:0] shift;
    logic [15:0] regularization;
    logic signed [3:0][31:0] offset;
    logic signed [3:0][31:0] drift;
  } settings_t;

endpackage
