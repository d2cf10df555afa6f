// First-tap loop of one engine, from the error register back to itself.
module nsq_engine_loop (
  input  logic        clk,
  input  logic        clear,                 // next sample is the first of a block
  input  logic [15:0] partial,               // V' - 1 without the first tap
  input  logic [7:0]  coef,                  // C_1
  input  logic [8:0]  coef_negative,         // -C_1
  input  logic [9:0]  coef_triple,           // 3 C_1
  input  logic [9:0]  coef_triple_negative,  // -3 C_1
  output logic [5:0]  error,                 // E of the previous sample
  output logic        saturate_high,
  output logic        saturate_low,
  output logic [3:0]  level,                 // level before the carry, low bits
  output logic        level_carry
);

  import nsq_pkg::*;

  logic [10:0] low_multiple;
  logic [9:0]  high_multiple;
  logic [15:0] low_row;
  logic [15:0] high_row;
  logic [15:0] sum_row;
  logic [15:0] carry_row;
  logic [15:0] generate_0;
  logic [15:0] propagate_0;
  logic [15:0] generate_1;
  logic [15:0] propagate_1;
  logic [15:0] generate_2;
  logic [15:0] propagate_2;
  logic [15:0] generate_3;
  logic [15:0] propagate_3;
  logic [15:0] generate_4;
  logic [15:6] total;                        // V' - 1, high bits
  logic [5:0]  quotient;
  logic [3:0]  remainder;
  logic [3:0]  step;                         // 7 - remainder, signed
  logic        above_eight;
  logic        at_eight;
  logic        at_seven;
  logic        in_range;
  logic        at_minus_nine;
  logic        below_minus_nine;
  logic        linear;
  logic        clip_negative;
  logic        clip_positive;
  logic        eight;
  logic        keep_low;
  logic [5:0]  error_next;

  // FIRST-TAP PRODUCT
  assign low_multiple = nsq_low_multiple(error[2:0], coef, coef_negative, coef_triple, coef_triple_negative);
  assign high_multiple = nsq_high_multiple(error[5:2], coef, coef_negative);
  assign low_row = {{5{low_multiple[10]}}, low_multiple};
  assign high_row = {{3{high_multiple[9]}}, high_multiple, 3'b000};

  // CARRY-SAVE MERGE
  assign sum_row = partial ^ low_row ^ high_row;
  assign carry_row = {(partial[14:0] & low_row[14:0]) | (partial[14:0] & high_row[14:0]) | (low_row[14:0] & high_row[14:0]), 1'b0};

  // PREFIX ADDER
  assign generate_0 = sum_row & carry_row;
  assign propagate_0 = sum_row ^ carry_row;
  assign generate_1 = generate_0 | propagate_0 & (generate_0 << 1);
  assign propagate_1 = propagate_0 & (propagate_0 << 1);
  assign generate_2 = generate_1 | propagate_1 & (generate_1 << 2);
  assign propagate_2 = propagate_1 & (propagate_1 << 2);
  assign generate_3 = generate_2 | propagate_2 & (generate_2 << 4);
  assign propagate_3 = propagate_2 & (propagate_2 << 4);
  assign generate_4 = generate_3 | propagate_3 & (generate_3 << 8);
  assign total = propagate_0[15:6] ^ generate_4[14:5];

  // QUANTIZER
  // The sum is V' - 1 (one less than the rounding offset went into the
  // partial sum), so that the error needs no carry. V' has 10 zero low bits
  // exactly when this sum has 10 ones there, and that test reads the
  // propagate bits, so it does not wait for the carries.
  assign quotient = total[15:10];
  assign remainder = total[9:6];
  assign step = {remainder[3], ~remainder[2:0]};
  assign level_carry = &propagate_0[9:0];
  assign above_eight = $signed(quotient) > 6'sd8;
  assign at_eight = quotient == 6'd8;
  assign at_seven = quotient == 6'd7;
  assign in_range = $signed(quotient) >= -6'sd8 && $signed(quotient) <= 6'sd6;
  assign at_minus_nine = quotient == 6'b110111;
  assign below_minus_nine = $signed(quotient) < -6'sd9;
  assign saturate_high = $signed(quotient) >= 6'sd7;
  assign saturate_low = $signed(quotient) <= -6'sd9;
  assign level = quotient[3:0];

  // ERROR CLIP
  assign linear = at_seven || in_range && !level_carry;
  assign clip_negative = above_eight || at_eight;
  assign clip_positive = below_minus_nine || at_minus_nine && !step[3];
  assign eight = in_range && level_carry || at_minus_nine && step[3];
  assign keep_low = linear || at_eight && !step[3] || at_minus_nine && step[3];
  assign error_next[5] = linear && step[3] || clip_negative;
  assign error_next[4] = linear && step[3] || clip_negative || clip_positive;
  assign error_next[3] = linear && step[3] || eight;
  assign error_next[2:0] = keep_low ? step[2:0] : 3'b000;

  // ERROR REGISTER
  always_ff @(posedge clk) begin
    if (clear) begin
      error <= '0;
    end else begin
      error <= error_next;
    end
  end

endmodule
