// Partial-sum stage of one history tap of an engine.
module nsq_engine_tap #(
  parameter bit EXTRA = 0                    // adds a fourth row (first stage only)
) (
  input  logic        clk,
  input  logic        mask,                  // the error is from before the block start
  input  logic [15:0] partial_in,
  input  logic [15:0] extra,
  input  logic [5:0]  error,
  input  logic [7:0]  coef,
  input  logic [8:0]  coef_negative,
  input  logic [9:0]  coef_triple,
  input  logic [9:0]  coef_triple_negative,
  output logic [15:0] partial_out
);

  import nsq_pkg::*;

  logic [5:0]  error_used;
  logic [10:0] low_multiple;
  logic [9:0]  high_multiple;
  logic [15:0] low_row;
  logic [15:0] high_row;
  logic [15:0] first_row;
  logic [15:0] second_row;
  logic [15:0] sum_row;
  logic [15:0] carry_row;

  // TAP PRODUCT
  assign error_used = mask ? 6'd0 : error;
  assign low_multiple = nsq_low_multiple(error_used[2:0], coef, coef_negative, coef_triple, coef_triple_negative);
  assign high_multiple = nsq_high_multiple(error_used[5:2], coef, coef_negative);
  assign low_row = {{5{low_multiple[10]}}, low_multiple};
  assign high_row = {{3{high_multiple[9]}}, high_multiple, 3'b000};

  // CARRY-SAVE MERGE
  if (EXTRA) begin : four_rows
    assign first_row = partial_in ^ extra ^ low_row;
    assign second_row = {(partial_in[14:0] & extra[14:0]) | (partial_in[14:0] & low_row[14:0]) | (extra[14:0] & low_row[14:0]), 1'b0};
  end else begin : three_rows
    assign first_row = partial_in;
    assign second_row = low_row;
  end

  assign sum_row = first_row ^ second_row ^ high_row;
  assign carry_row = {(first_row[14:0] & second_row[14:0]) | (first_row[14:0] & high_row[14:0]) | (second_row[14:0] & high_row[14:0]), 1'b0};

  always_ff @(posedge clk) begin
    partial_out <= nsq_prefix_sum(sum_row, carry_row);
  end

endmodule
