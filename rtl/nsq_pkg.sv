// Shared constants of the quantizer.
package nsq_pkg;

  // FILTER
  localparam int NSQ_ORDER = 4;
  localparam int NSQ_COEF_WIDTH = 8;
  localparam int NSQ_ERROR_WIDTH = 6;
  localparam int NSQ_SUM_WIDTH = 16;

  // SAMPLES AND CODES
  localparam int NSQ_RAILS = 4;
  localparam int NSQ_SAMPLE_WIDTH = 8;
  localparam int NSQ_CODE_WIDTH = 4;
  localparam logic [3:0] NSQ_CODE_MID = 4'd8;  // code of y = 0
  localparam int NSQ_DITHER_WIDTH = 6;

  // BLOCKS
  localparam int NSQ_BLOCK_SAMPLES = 64;
  localparam int NSQ_WARMUP_SAMPLES = 8;
  localparam int NSQ_BLOCK_WORDS = 32;
  localparam int NSQ_USEFUL_WORDS = 14;
  localparam int NSQ_ROUND_BEATS = 56;
  localparam int NSQ_LATENCY_BEATS = 100;

  // BUSES
  localparam int NSQ_TILES = 8;
  localparam int NSQ_BEAT_WIDTH = 512;
  localparam int NSQ_OUT_WIDTH = 256;
  localparam int NSQ_WORD_WIDTH = 64;
  localparam int NSQ_CODE_BUS_WIDTH = 32;
  localparam int NSQ_TAPS_WIDTH = NSQ_COEF_WIDTH * NSQ_ORDER;
  localparam int NSQ_AMPLITUDES_WIDTH = NSQ_DITHER_WIDTH * NSQ_RAILS;
  localparam int NSQ_SCAN_CHAINS = 8;

endpackage
