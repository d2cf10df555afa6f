// One engine of the tile: dither, history taps, first-tap loop and level register.
module nsq_engine
  import nsq_pkg::*;
#(
  parameter int SLOT = 0,
  parameter int RAIL = 0
) (
  input  logic                    polarization_clk,  // root clock of the rail's polarization
  input  logic                    lane_clk,          // one edge per sample
  input  logic                    engine_clk,        // runs while the pipeline holds samples
  input  logic                    reset,
  input  logic [2:0]              tile_id,
  input  logic [7:0]              sample,
  input  logic [5:0]              amplitude,
  input  logic                    clear,
  input  logic [NSQ_ORDER:2]      mask_next,
  input  logic [NSQ_ORDER:1][7:0] coef,
  input  logic [NSQ_ORDER:1][8:0] coef_negative,
  input  logic [NSQ_ORDER:1][9:0] coef_triple,
  input  logic [NSQ_ORDER:1][9:0] coef_triple_negative,
  output logic [3:0]              code
);

  localparam logic [15:0] SEED = {3'b000, SLOT[0], RAIL[1:0], 10'h2B5};

  logic [15:0] seed;
  logic [11:0] dither;
  logic [7:0]  sample_reg;
  logic [15:0] sample_row;
  logic [15:0] dither_row;
  logic [NSQ_ORDER:2] mask;
  logic [15:0] partial [2:NSQ_ORDER+1];
  logic [5:0]  error;
  logic        saturate_high;
  logic        saturate_low;
  logic [3:0]  level;
  logic        level_carry;
  logic        saturate_high_reg;
  logic        saturate_low_reg;
  logic [3:0]  level_reg;
  logic        level_carry_reg;
  logic [3:0]  code_level;

  // DITHER AND SAMPLE
  // The rounding offset is 512, and one less goes into the partial sum
  // because the loop quantizes V' - 1.
  assign seed = SEED | {tile_id, 13'd0};

  nsq_dither #(
    .OFFSET(511)
  ) dither_source (
    .clk      (lane_clk),
    .reset    (reset),
    .seed     (seed),
    .amplitude(amplitude),
    .dither   (dither)
  );

  always_ff @(posedge lane_clk) begin
    sample_reg <= sample;
  end

  assign sample_row = {{2{sample_reg[7]}}, sample_reg, 6'd0};
  assign dither_row = {{4{dither[11]}}, dither};
  assign partial[NSQ_ORDER+1] = sample_row;

  // HISTORY TAPS
  // Each mask register drives a single tap. It runs on the polarization's
  // root, which always passes the edge before an engine edge, so the mask
  // holds the decode of the feed's first flags whenever a tap loads. The first
  // stage also takes the dither row.
  always_ff @(posedge polarization_clk) begin
    mask <= mask_next;
  end

  for (genvar tap = NSQ_ORDER; tap >= 2; tap--) begin : history
    nsq_engine_tap #(
      .EXTRA(tap == NSQ_ORDER)
    ) stage (
      .clk                 (engine_clk),
      .mask                (mask[tap]),
      .partial_in          (partial[tap+1]),
      .extra               (dither_row),
      .error               (error),
      .coef                (coef[tap]),
      .coef_negative       (coef_negative[tap]),
      .coef_triple         (coef_triple[tap]),
      .coef_triple_negative(coef_triple_negative[tap]),
      .partial_out         (partial[tap])
    );
  end

  // LOOP
  nsq_engine_loop loop (
    .clk                 (engine_clk),
    .clear               (clear),
    .partial             (partial[2]),
    .coef                (coef[1]),
    .coef_negative       (coef_negative[1]),
    .coef_triple         (coef_triple[1]),
    .coef_triple_negative(coef_triple_negative[1]),
    .error               (error),
    .saturate_high       (saturate_high),
    .saturate_low        (saturate_low),
    .level               (level),
    .level_carry         (level_carry)
  );

  // LEVEL
  always_ff @(posedge engine_clk) begin
    saturate_high_reg <= saturate_high;
    saturate_low_reg <= saturate_low;
    level_reg <= level;
    level_carry_reg <= level_carry;
  end

  assign code_level = level_reg + {3'd0, level_carry_reg};

  always_comb begin
    if (saturate_high_reg) begin
      code = 4'd15;
    end else if (saturate_low_reg) begin
      code = 4'd0;
    end else begin
      code = {~code_level[3], code_level[2:0]};
    end
  end

endmodule
