// Root-gate checker of one tile: gated edges against the words seen at the feed port.
module nsq_root_checks
  import nsq_pkg::*;
(
  input logic                  clk_core,
  input logic                  rst_core_n,
  input logic [2:0]            tile_id,
  input logic                  feed_valid,
  input logic                  feed_slot,
  input logic                  feed_first,
  input logic [3:0]            coef_rail_en,
  input logic [1:0]            polarization_clk,  // X, Y
  input logic [1:0][3:0]       lane_clk,          // [slot][rail]
  input logic [1:0][3:0]       engine_clk,
  input logic [1:0][3:0][15:0] dither_state       // LFSR of each engine
);

  // A word of cycle w opens its rail's lane gate at edges w+1 and w+2 and its engine gate
  // from w+2 to w+STAGES+2, where slot B has one stage more than slot A.
  localparam int HISTORY = NSQ_ORDER + 5;

  function automatic int last_engine_edge(input int slot);
    return NSQ_ORDER + 2 + slot + 2;
  endfunction

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
  endfunction

  // CYCLE STATE
  bit                        armed = 1'b0;
  bit                        pin_low;
  bit                        tile_reset;
  bit                        reset_before;
  bit [1:0][3:0]             slot_rails;
  bit [HISTORY:0][1:0][3:0]  words;            // rails of each slot's word, [b] from b cycles back
  logic [1:0][3:0][15:0]     expected_state;
  longint                    edge_index;

  // EXPECTED EDGES
  bit [1:0]      root_expected;
  bit [1:0][3:0] lane_expected;
  bit [1:0][3:0] engine_expected;
  bit            judge_edge = 1'b0;
  bit            after_reset;
  longint        judged_index;

  // EDGE COUNTS
  int root_edges [2];
  int lane_edges [2][4];
  int engine_edges [2][4];
  int root_before [2];
  int lane_before [2][4];
  int engine_before [2][4];

  for (genvar polarization = 0; polarization < 2; polarization++) begin : root_count
    always @(posedge polarization_clk[polarization])
      root_edges[polarization]++;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : slot_count
    for (genvar rail = 0; rail < 4; rail++) begin : rail_count
      always @(posedge lane_clk[slot][rail])
        lane_edges[slot][rail]++;

      always @(posedge engine_clk[slot][rail])
        engine_edges[slot][rail]++;
    end
  end

  // RESULTS
  int  open_edges [4];                        // X root, Y root, lanes, engines
  int  closed_edges [4];
  int  below_edges;
  int  reset_ends;
  int  samples_checked;
  int  failures;
  bit  [4:0] reported = '0;

  task automatic fail_once(input int kind, input string message);
    failures++;
    if (!reported[kind]) begin
      $error("root gates of tile %0d: %s", tile_id, message);
      reported[kind] = 1'b1;
    end
  endtask

  function automatic string rail_name(input int slot, input int rail);
    return $sformatf("slot %s rail %0d", slot == 0 ? "A" : "B", rail);
  endfunction

  // PORT MODEL
  // The tile registers rst_core_n once, so its reset is active in the cycle after the pin is low.
  // A word in a reset cycle is ignored, and the settings gate loads coef_rail_en in every reset
  // cycle as well as at feed_first.
  always @(posedge clk_core) begin
    reset_before = tile_reset;
    tile_reset = pin_low;
    pin_low = !rst_core_n;
    edge_index++;
    if (tile_reset)
      armed = 1'b1;

    words = words << 8;
    if (tile_reset) begin
      words = '0;
      slot_rails = {2{coef_rail_en}};
    end else if (feed_valid) begin
      if (feed_first)
        slot_rails[feed_slot] = coef_rail_en;
      words[0][feed_slot] = slot_rails[feed_slot];
    end

    root_expected = {2{tile_reset}};
    for (int slot = 0; slot < 2; slot++) begin
      for (int rail = 0; rail < 4; rail++) begin
        lane_expected[slot][rail] = tile_reset || words[1][slot][rail] || words[2][slot][rail];
        engine_expected[slot][rail] = tile_reset;
        for (int back = 2; back <= last_engine_edge(slot); back++)
          engine_expected[slot][rail] |= words[back][slot][rail];
        root_expected[rail/2] |= lane_expected[slot][rail] || engine_expected[slot][rail];
      end
    end
    judge_edge = armed;
    judged_index = edge_index;
    after_reset = reset_before && !tile_reset;

    // SAMPLES
    // The LFSR holds S_m before the lane edge of the engine's m-th sample after the reset.
    for (int slot = 0; slot < 2; slot++) begin
      for (int rail = 0; rail < 4; rail++) begin
        if (tile_reset) begin
          expected_state[slot][rail] = {3'b000, 1'(slot), 2'(rail), 10'h2B5} | {tile_id, 13'd0};
        end else if (armed && (words[1][slot][rail] || words[2][slot][rail])) begin
          samples_checked++;
          if (dither_state[slot][rail] !== expected_state[slot][rail])
            fail_once(3, $sformatf("%s LFSR holds %h before its sample at edge %0d, expected %h", rail_name(slot, rail),
                                   dither_state[slot][rail], edge_index, expected_state[slot][rail]));
          expected_state[slot][rail] = lfsr_step(expected_state[slot][rail]);
        end
      end
    end
  end

  // CHECKS
  // Each gated clock is judged at the falling edge after the edge that it should or should not pass.
  always @(negedge clk_core) begin
    if (judge_edge) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        int edges;
        bit below;
        edges = root_edges[polarization] - root_before[polarization];
        if (root_expected[polarization])
          open_edges[polarization]++;
        else
          closed_edges[polarization]++;
        if (edges != int'(root_expected[polarization]))
          fail_once(0, $sformatf("%s root took %0d edges at edge %0d, expected %0d%s", polarization == 0 ? "X" : "Y",
                                 edges, judged_index, int'(root_expected[polarization]), tile_reset ? ", tile in reset" : ""));

        below = 1'b0;
        for (int slot = 0; slot < 2; slot++)
          for (int rail = 2 * polarization; rail < 2 * polarization + 2; rail++)
            below |= lane_edges[slot][rail] != lane_before[slot][rail] || engine_edges[slot][rail] != engine_before[slot][rail];
        if (below) begin
          below_edges++;
          if (edges == 0)
            fail_once(4, $sformatf("a gate of polarization %s took an edge at edge %0d with its root closed",
                                   polarization == 0 ? "X" : "Y", judged_index));
        end
      end

      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 4; rail++) begin
          int lane;
          int engine;
          lane = lane_edges[slot][rail] - lane_before[slot][rail];
          engine = engine_edges[slot][rail] - engine_before[slot][rail];
          if (lane_expected[slot][rail])
            open_edges[2]++;
          else
            closed_edges[2]++;
          if (engine_expected[slot][rail])
            open_edges[3]++;
          else
            closed_edges[3]++;
          if (lane != int'(lane_expected[slot][rail]))
            fail_once(1, $sformatf("%s lane gate took %0d edges at edge %0d, expected %0d%s", rail_name(slot, rail),
                                   lane, judged_index, int'(lane_expected[slot][rail]), after_reset ? ", first cycle after a reset" : ""));
          if (engine != int'(engine_expected[slot][rail]))
            fail_once(2, $sformatf("%s engine gate took %0d edges at edge %0d, expected %0d", rail_name(slot, rail),
                                   engine, judged_index, int'(engine_expected[slot][rail])));
        end
      end

      if (after_reset)
        reset_ends++;
    end

    root_before = root_edges;
    lane_before = lane_edges;
    engine_before = engine_edges;
  end

  // SUMMARY
  final begin
    $display("NOTE root gates of tile %0d: open and closed edges checked, X root %0d and %0d, Y root %0d and %0d, lanes %0d and %0d, engines %0d and %0d",
             tile_id, open_edges[0], closed_edges[0], open_edges[1], closed_edges[1], open_edges[2], closed_edges[2], open_edges[3],
             closed_edges[3]);
    $display("NOTE root gates of tile %0d: %0d reset ends, %0d lower edges against their root, %0d samples against the seeds, %0d failures",
             tile_id, reset_ends, below_edges, samples_checked, failures);
    if (!armed || closed_edges[0] == 0 || closed_edges[1] == 0 || closed_edges[2] == 0 || closed_edges[3] == 0 || reset_ends == 0
        || below_edges == 0 || samples_checked == 0)
      $error("root gates of tile %0d: nothing was checked", tile_id);
  end

endmodule

bind nsq_tile nsq_root_checks root_checks (
  .clk_core        (clk_core),
  .rst_core_n      (rst_core_n),
  .tile_id         (tile_id),
  .feed_valid      (feed_valid),
  .feed_slot       (feed_slot),
  .feed_first      (feed_first),
  .coef_rail_en    (coef_rail_en),
  .polarization_clk(polarization_clk),
  .lane_clk        (lane_clk),
  .engine_clk      (engine_clk),
  .dither_state    ({slot_feed[1].rail_engine[3].engine.dither_source.state,
                     slot_feed[1].rail_engine[2].engine.dither_source.state,
                     slot_feed[1].rail_engine[1].engine.dither_source.state,
                     slot_feed[1].rail_engine[0].engine.dither_source.state,
                     slot_feed[0].rail_engine[3].engine.dither_source.state,
                     slot_feed[0].rail_engine[2].engine.dither_source.state,
                     slot_feed[0].rail_engine[1].engine.dither_source.state,
                     slot_feed[0].rail_engine[0].engine.dither_source.state})
);
