// Engine tile: eight engines in two block slots, with their feed and code packing.
module nsq_tile
  import nsq_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic [2:0]                tile_id,
  input  logic [63:0]               feed_data,
  input  logic                      feed_valid,
  input  logic                      feed_slot,
  input  logic                      feed_first,
  input  logic [NSQ_TAPS_WIDTH-1:0] coef_taps,
  input  logic [23:0]               coef_dither,
  input  logic [3:0]                coef_rail_en,
  output logic [31:0]               code_data,
  output logic                      code_valid,
  output logic                      code_slot,
  input  logic                      scan_en,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out
);

  logic                      reset;
  logic                      reset_next;
  logic [2:0]                tile_index;
  logic                      root_enable;
  logic                      root_clk;
  logic [1:0]                polarization_enable;
  logic [1:0]                polarization_clk;    // X (rails 0, 1), Y (rails 2, 3)
  logic [1:0]                busy;
  logic [1:0][3:0]           slot_need;
  logic [3:0]                rail_need;
  logic [1:0][3:0]           lane_clk;
  logic [1:0][3:0]           engine_clk;
  logic [1:0][3:0][7:0]      sample;
  logic [1:0][3:0][5:0]      amplitude;
  logic [1:0]                clear;
  logic [1:0][NSQ_ORDER:2]   mask_next;
  logic [1:0][NSQ_ORDER:1][7:0] coef;
  logic [1:0][NSQ_ORDER:1][8:0] coef_negative;
  logic [1:0][NSQ_ORDER:1][9:0] coef_triple;
  logic [1:0][NSQ_ORDER:1][9:0] coef_triple_negative;
  logic [1:0][3:0][3:0]      code;
  logic [1:0]                half_low;
  logic [1:0]                half_high;
  logic [1:0]                half_next;
  logic [1:0][3:0]           code_rail;

  // RESET AND TILE INDEX
  assign reset_next = !rst_core_n;

  always_ff @(posedge clk_core) begin
    reset <= reset_next;
    tile_index <= tile_id;
  end

  // ROOT GATES
  // Every gate enable of the tile is on in exactly the cycles where reset is
  // active, so that the reset reaches every gated register and no register
  // takes an extra edge after it (the LFSRs would step). The enables load
  // reset_next from the pin, and every enable flop runs on clk_core, so none
  // of them can miss an edge below a closed root. A word in the last reset
  // cycle is ignored and opens no gate.
  always_ff @(posedge clk_core) begin
    root_enable <= reset_next || !reset && feed_valid || |busy;
  end

  nsq_clock_gate root_gate (
    .clk        (clk_core),
    .enable     (root_enable),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  // Each polarization root opens exactly when one of its lane or engine gates
  // will, from the same next-cycle decodes. Plain instances are used here,
  // because a loop variable of this module would be left as a parameter on
  // the black-box instance in the top's synthesis.
  assign rail_need = slot_need[0] | slot_need[1];

  always_ff @(posedge clk_core) begin
    polarization_enable[0] <= reset_next || |rail_need[1:0];
    polarization_enable[1] <= reset_next || |rail_need[3:2];
  end

  nsq_clock_gate x_root_gate (
    .clk        (clk_core),
    .enable     (polarization_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (polarization_clk[0])
  );

  nsq_clock_gate y_root_gate (
    .clk        (clk_core),
    .enable     (polarization_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (polarization_clk[1])
  );

  // SLOTS
  for (genvar slot = 0; slot < 2; slot++) begin : slot_feed
    nsq_tile_feed #(
      .SLOT(slot)
    ) feed (
      .clk_core            (clk_core),
      .root_clk            (root_clk),
      .polarization_clk    (polarization_clk),
      .test_enable         (scan_en),
      .reset               (reset),
      .reset_next          (reset_next),
      .feed_data           (feed_data),
      .feed_valid          (feed_valid),
      .feed_slot           (feed_slot),
      .feed_first          (feed_first),
      .coef_taps           (coef_taps),
      .coef_dither         (coef_dither),
      .coef_rail_en        (coef_rail_en),
      .lane_clk            (lane_clk[slot]),
      .engine_clk          (engine_clk[slot]),
      .sample              (sample[slot]),
      .amplitude           (amplitude[slot]),
      .clear               (clear[slot]),
      .mask_next           (mask_next[slot]),
      .coef                (coef[slot]),
      .coef_negative       (coef_negative[slot]),
      .coef_triple         (coef_triple[slot]),
      .coef_triple_negative(coef_triple_negative[slot]),
      .half_low            (half_low[slot]),
      .half_high           (half_high[slot]),
      .half_next           (half_next[slot]),
      .code_rail           (code_rail[slot]),
      .busy                (busy[slot]),
      .rail_need           (slot_need[slot])
    );

    for (genvar rail = 0; rail < 4; rail++) begin : rail_engine
      nsq_engine #(
        .SLOT(slot),
        .RAIL(rail)
      ) engine (
        .polarization_clk    (polarization_clk[rail/2]),
        .lane_clk            (lane_clk[slot][rail]),
        .engine_clk          (engine_clk[slot][rail]),
        .reset               (reset),
        .tile_id             (tile_index),
        .sample              (sample[slot][rail]),
        .amplitude           (amplitude[slot][rail]),
        .clear               (clear[slot]),
        .mask_next           (mask_next[slot]),
        .coef                (coef[slot]),
        .coef_negative       (coef_negative[slot]),
        .coef_triple         (coef_triple[slot]),
        .coef_triple_negative(coef_triple_negative[slot]),
        .code                (code[slot][rail])
      );
    end
  end

  // CODE BUS
  nsq_tile_code code_bus (
    .clk_core   (clk_core),
    .test_enable(scan_en),
    .reset      (reset),
    .reset_next (reset_next),
    .engine_clk (engine_clk),
    .code       (code),
    .half_low   (half_low),
    .half_high  (half_high),
    .half_next  (half_next),
    .code_rail  (code_rail),
    .code_data  (code_data),
    .code_valid (code_valid),
    .code_slot  (code_slot)
  );

  // SCAN
  // The chains are stitched in the netlist, so the outputs stay low here.
  assign scan_out = '0;

endmodule
