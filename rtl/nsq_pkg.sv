// Shared constants of the quantizer.
package nsq_pkg;

  // FILTER
  localparam int NSQ_ORDER = 6;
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

  // RADIX-8 TAP PRODUCTS
  // An error value E (6-bit, -16..16) is split as E = 8 d1 + d0, with d0 the
  // signed value of E[2:0] and d1 in -2..2. Each function returns -C d, picked
  // from multiples of C formed when the settings load, so no negation is left
  // for the cycle that uses them.
  function automatic logic [10:0] nsq_low_multiple(
    input logic [2:0] digit,
    input logic [7:0] coef,
    input logic [8:0] coef_negative,
    input logic [9:0] coef_triple,
    input logic [9:0] coef_triple_negative
  );
    logic [10:0] single;
    logic [10:0] single_negative;
    logic [10:0] triple;
    logic [10:0] triple_negative;
    single = {{3{coef[7]}}, coef};
    single_negative = {{2{coef_negative[8]}}, coef_negative};
    triple = {coef_triple[9], coef_triple};
    triple_negative = {coef_triple_negative[9], coef_triple_negative};
    case (digit)
      3'd0: nsq_low_multiple = '0;
      3'd1: nsq_low_multiple = single_negative;
      3'd2: nsq_low_multiple = {single_negative[9:0], 1'b0};
      3'd3: nsq_low_multiple = triple_negative;
      3'd4: nsq_low_multiple = {single[8:0], 2'b00};
      3'd5: nsq_low_multiple = triple;
      3'd6: nsq_low_multiple = {single[9:0], 1'b0};
      default: nsq_low_multiple = single;
    endcase
  endfunction

  function automatic logic [9:0] nsq_high_multiple(
    input logic [5:2] error,
    input logic [7:0] coef,
    input logic [8:0] coef_negative
  );
    logic plus_two;
    logic plus_one;
    logic minus_one;
    logic minus_two;
    logic [9:0] single;
    logic [9:0] single_negative;
    plus_two = !error[5] && (error[4] || error[3] && error[2]);
    plus_one = !error[5] && !error[4] && (error[3] ^ error[2]);
    minus_one = error[5] && (error[3] ^ error[2]);
    minus_two = error[5] && !error[3] && !error[2];
    single = {{2{coef[7]}}, coef};
    single_negative = {coef_negative[8], coef_negative};
    nsq_high_multiple = ({10{plus_two}} & {single_negative[8:0], 1'b0})
                      | ({10{plus_one}} & single_negative)
                      | ({10{minus_one}} & single)
                      | ({10{minus_two}} & {single[8:0], 1'b0});
  endfunction

  // PREFIX SUM
  // A 16-bit sum on a Kogge-Stone tree, so that its depth does not depend on
  // how synthesis maps an adder.
  function automatic logic [15:0] nsq_prefix_sum(
    input logic [15:0] left,
    input logic [15:0] right
  );
    logic [15:0] half_sum;
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    half_sum = left ^ right;
    generate_bits = left & right;
    propagate_bits = half_sum;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      generate_bits = generate_bits | propagate_bits & (generate_bits << distance);
      propagate_bits = propagate_bits & (propagate_bits << distance);
    end
    nsq_prefix_sum = half_sum ^ (generate_bits << 1);
  endfunction

endpackage
