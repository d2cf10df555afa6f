// Tile bench for the root-gate checker: feed-bus blocks, pauses, rail sets and core resets with words inside them.
module nsq_root_tb;
  import nsq_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD_PS = 444;
  localparam int RESET_CYCLES = 32;
  localparam int SLOT_B_OFFSET = 33;     // group B starts at phase 1, group A at phase 0

  logic                      clk_core = 1'b0;
  logic                      rst_core_n = 1'b0;
  logic [63:0]               feed_data = '0;
  logic                      feed_valid = 1'b0;
  logic                      feed_slot = 1'b0;
  logic                      feed_first = 1'b0;
  logic [NSQ_TAPS_WIDTH-1:0] coef_taps = '0;
  logic [23:0]               coef_dither = '0;
  logic [3:0]                coef_rail_en = 4'hF;
  logic [31:0]               code_data;
  logic                      code_valid;
  logic                      code_slot;
  logic [7:0]                scan_out;

  nsq_tile dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .tile_id     (3'd5),
    .feed_data   (feed_data),
    .feed_valid  (feed_valid),
    .feed_slot   (feed_slot),
    .feed_first  (feed_first),
    .coef_taps   (coef_taps),
    .coef_dither (coef_dither),
    .coef_rail_en(coef_rail_en),
    .code_data   (code_data),
    .code_valid  (code_valid),
    .code_slot   (code_slot),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD_PS) clk_core = !clk_core;

  // SETTINGS
  function automatic logic [3:0] pick_rails(input int round);
    int choice;
    choice = $urandom_range(0, 9);
    if (round == 0)
      return choice < 5 ? 4'h3 : 4'hF;
    if (round == 1)
      return 4'hF;
    case (choice)
      0, 1, 2: return 4'h3;
      3, 4:    return 4'hF;
      5:       return 4'hC;
      6:       return 4'h0;
      default: return 4'($urandom);
    endcase
  endfunction

  // DRIVE
  // Inputs change at the falling edge. A round puts a block on slot A from cycle f and one on
  // slot B from f+33, each a word every second cycle, and the next round starts 64 or more
  // cycles later on the same phase. The set changes two cycles before each slot A start.
  int  cycles;
  int  resets;
  int  reset_words;
  int  rounds;
  int  round_in_reset;
  int  next_start;
  int  next_reset;
  int  slot_a_word;
  int  slot_b_word;
  int  slot_a_start;
  int  slot_b_start;
  int  limit;
  int  reset_left;
  bit  word_at_end;

  task automatic drive_cycle();
    feed_valid = 1'b0;
    feed_first = 1'b0;
    feed_slot = 1'b0;
    feed_data = {$urandom, $urandom};

    if (reset_left > 0) begin
      // A core reset of 32 to 40 cycles with random words, and sometimes a word in the tile's
      // last reset cycle, which is the first cycle with the pin high.
      reset_left--;
      if (reset_left == 0) begin
        rst_core_n = 1'b1;
        feed_valid = word_at_end || $urandom_range(0, 1);
      end else begin
        rst_core_n = 1'b0;
        feed_valid = $urandom_range(0, 1);
      end
      feed_slot = $urandom_range(0, 1);
      feed_first = $urandom_range(0, 1);
      coef_rail_en = 4'($urandom);
      if (feed_valid)
        reset_words++;
      if (reset_left == 0) begin
        round_in_reset = 0;
        next_start = cycles + $urandom_range(4, 40);
        slot_a_word = 32;
        slot_b_word = 32;
      end
      return;
    end

    if (cycles == next_reset) begin
      resets++;
      reset_left = RESET_CYCLES + $urandom_range(0, 8);
      word_at_end = resets % 2 == 1;
      rst_core_n = 1'b0;
      next_reset = cycles + $urandom_range(400, 3000);
      return;
    end

    if (cycles == next_start - 2)
      coef_rail_en = pick_rails(round_in_reset);
    if (cycles == next_start) begin
      slot_a_start = cycles;
      slot_a_word = 0;
      slot_b_start = cycles + SLOT_B_OFFSET;
      rounds++;
      round_in_reset++;
      next_start = cycles + 64 + 4 * ($urandom_range(0, 9) < 7 ? $urandom_range(0, 2) : $urandom_range(10, 60));
    end
    if (cycles == slot_b_start)
      slot_b_word = 0;

    if (slot_a_word < 32 && cycles == slot_a_start + 2 * slot_a_word) begin
      feed_valid = 1'b1;
      feed_slot = 1'b0;
      feed_first = slot_a_word == 0;
      slot_a_word++;
    end else if (slot_b_word < 32 && cycles == slot_b_start + 2 * slot_b_word) begin
      feed_valid = 1'b1;
      feed_slot = 1'b1;
      feed_first = slot_b_word == 0;
      slot_b_word++;
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", limit))
      limit = 40000;
    void'($urandom(7));
    reset_left = 40;
    next_reset = 1500;
    slot_a_word = 32;
    slot_b_word = 32;
    slot_a_start = -100;
    slot_b_start = -100;
    coef_taps = NSQ_TAPS_WIDTH'({$urandom, $urandom});
    coef_dither = 24'($urandom);
    repeat (limit) begin
      @(negedge clk_core);
      drive_cycle();
      cycles++;
    end
    $display("ROOT BENCH DONE %0d cycles, %0d rounds, %0d core resets, %0d words in reset cycles", cycles, rounds, resets,
             reset_words);
    $finish;
  end

endmodule
