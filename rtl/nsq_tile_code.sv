// Code packing of both block slots onto the 32-bit code bus.
module nsq_tile_code
  import nsq_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 test_enable,
  input  logic                 reset,
  input  logic                 reset_next,
  input  logic [1:0][3:0]      engine_clk,     // [slot][rail]
  input  logic [1:0][3:0][3:0] code,           // code of the sample in each level register
  input  logic [1:0]           half_low,
  input  logic [1:0]           half_high,
  input  logic [1:0]           half_next,
  input  logic [1:0][3:0]      code_rail,
  output logic [31:0]          code_data,
  output logic                 code_valid,
  output logic                 code_slot
);

  logic [1:0][31:0] half;
  logic             code_enable;
  logic             code_clk;
  logic             sending;
  logic [31:0]      half_selected;

  // CODE STAGES
  // Stage 0 is the level register itself. A half holds two sample times of
  // the four rails, and a rail that is off in the block shows code 8.
  for (genvar slot = 0; slot < 2; slot++) begin : slot_codes
    localparam int DEPTH = 2 + slot;

    logic [DEPTH:0][3:0][3:0] stage;
    logic [2:0][15:0]         group;                // code stages slot .. slot + 2

    assign stage[0] = code[slot];

    for (genvar rail = 0; rail < 4; rail++) begin : rail_shift
      logic [DEPTH:1][3:0] delayed;

      always_ff @(posedge engine_clk[slot][rail]) begin
        delayed[1] <= code[slot][rail];
      end

      for (genvar depth = 2; depth <= DEPTH; depth++) begin : step
        always_ff @(posedge engine_clk[slot][rail]) begin
          delayed[depth] <= delayed[depth-1];
        end
      end

      for (genvar depth = 1; depth <= DEPTH; depth++) begin : tap
        assign stage[depth][rail] = delayed[depth];
      end
    end

    for (genvar depth = 0; depth < 3; depth++) begin : lanes
      for (genvar rail = 0; rail < 4; rail++) begin : rail_lane
        assign group[depth][4*rail +: 4] = code_rail[slot][rail] ? stage[slot+depth][rail] : NSQ_CODE_MID;
      end
    end

    assign half[slot] = half_low[slot] ? {group[1], group[2]} : {group[0], group[1]};
  end

  // CODE PORT
  always_ff @(posedge clk_core) begin
    code_enable <= reset_next || |half_next || |half_low || |half_high;
  end

  nsq_clock_gate code_gate (
    .clk        (clk_core),
    .enable     (code_enable),
    .test_enable(test_enable),
    .gated_clk  (code_clk)
  );

  assign sending = |half_low || |half_high;
  assign half_selected = (half_low[1] || half_high[1]) ? half[1] : half[0];

  always_ff @(posedge code_clk) begin
    code_valid <= !reset && sending;
    code_slot <= half_low[1] || half_high[1];
    code_data <= half_selected;
  end

  // ASSERTION ARMING
  // The checks below are judged only after a reset of at least 16 edges has been
  // seen. The count starts at zero in simulation, so a random start state cannot
  // arm them before the reset has acted. Only assertions read it, so synthesis
  // removes it.
  logic [4:0] reset_edges = 5'd0;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      if (reset_edges != 5'd16) begin
        reset_edges <= reset_edges + 5'd1;
      end
    end else if (reset_edges != 5'd16) begin
      reset_edges <= 5'd0;
    end
  end

  // CHECKS
  // The two slots use opposite halves of the 4-cycle bus period.
  assert property (@(posedge clk_core) disable iff (reset || reset_edges != 5'd16) !((half_low[0] || half_high[0]) && (half_low[1] || half_high[1])));

endmodule
