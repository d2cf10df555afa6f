// Input bank reads, rotation onto the tile feeds and their transport.
module nsq_feed
  import nsq_pkg::*;
(
  input  logic                                       clk_core,
  input  logic                                       core_reset_n,
  input  logic                                       scan_en,

  input  logic                                       plan_valid,
  input  logic                                       plan_group,
  input  logic [4:0]                                 plan_step,
  input  logic                                       plan_zero,
  input  logic [3:0]                                 plan_lanes,
  input  logic [7:0][6:0]                            plan_address,

  output logic [7:0]                                 read_enable,
  output logic [7:0][6:0]                            read_address,
  input  logic [7:0][63:0]                           read_data,

  input  logic                                       group_load,
  input  logic [3:0]                                 group_rail_en,
  input  logic [NSQ_AMPLITUDES_WIDTH-1:0]            group_dither,
  input  logic [NSQ_TAPS_WIDTH-1:0]                  group_taps,

  output logic [NSQ_TILES-1:0][63:0]                 feed_data,
  output logic [NSQ_TILES-1:0]                       feed_valid,
  output logic [NSQ_TILES-1:0]                       feed_slot,
  output logic [NSQ_TILES-1:0]                       feed_first,
  output logic [NSQ_TILES-1:0][NSQ_TAPS_WIDTH-1:0]   coef_taps,
  output logic [NSQ_TILES-1:0][NSQ_AMPLITUDES_WIDTH-1:0] coef_dither,
  output logic [NSQ_TILES-1:0][3:0]                  coef_rail_en
);

  logic                              issue_valid;
  logic                              issue_group;
  logic [4:0]                        issue_step;
  logic                              issue_zero;
  logic [3:0]                        issue_lanes;
  logic [3:0]                        group_b_lanes;   // rails of group B's latest read
  logic [3:0]                        group_b_next;
  logic [3:0]                        lane_mask;
  logic [3:0]                        lane_dirty;      // capture lanes may hold data
  logic [3:0]                        lane_zero;
  logic                              read_valid;
  logic                              read_group;
  logic [4:0]                        read_step;
  logic                              read_zero;
  logic [7:0][3:0]                   read_lanes;
  logic [3:0]                        read_tile_lanes;
  logic                              capture_valid;
  logic                              capture_group;
  logic                              capture_first;
  logic [1:0][4:0]                   rotation_step;   // capture step of each polarization
  logic [1:0]                        rotation_zero;
  logic [7:0][3:0]                   capture_lanes;
  logic [7:0][63:0]                  capture_word;
  logic                              rotate_valid;
  logic                              rotate_group;
  logic                              rotate_first;
  logic [7:0][3:0]                   rotate_lanes;
  logic [7:0][63:0]                  rotate_word;
  logic                              middle_valid;
  logic                              middle_group;
  logic                              middle_first;
  logic [7:0][3:0]                   middle_lanes;
  logic [7:0][63:0]                  middle_word;
  logic [3:0]                        lanes_due;       // rails whose lanes load on the next edge
  logic [1:0]                        polarization_enable;
  logic [1:0]                        polarization_clk;

  logic                              coef_middle_load;
  logic [NSQ_TILES-1:0]              coef_port_load;
  logic                              coef_middle_clk;
  logic [3:0]                        coef_middle_rail_en;
  logic [NSQ_AMPLITUDES_WIDTH-1:0]   coef_middle_dither;
  logic [NSQ_TAPS_WIDTH-1:0]         coef_middle_taps;

  // BANK READ REGISTERS
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      issue_valid <= 1'b0;
      issue_lanes <= 4'h0;
    end else begin
      issue_valid <= plan_valid;
      issue_lanes <= plan_valid ? plan_lanes : 4'h0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (plan_valid) begin
      issue_group <= plan_group;
      issue_step <= plan_step;
      issue_zero <= plan_zero;
    end
  end

  // CAPTURE LANE CLEAR
  // The capture lanes of a rail that no group reads load zero once and then hold, so the
  // rotation mux finds the same field in every bank. Group B can still be reading the set
  // of the round before after group A has taken the new one, so its set is kept here.
  assign group_b_next = (issue_valid && issue_group) ? issue_lanes : group_b_lanes;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      group_b_lanes <= 4'h0;
    end else begin
      group_b_lanes <= group_b_next;
    end
  end

  for (genvar rail = 0; rail < NSQ_RAILS; rail++) begin : g_lane_clear
    assign lane_mask[rail] = issue_lanes[rail] || group_rail_en[rail] || group_b_next[rail];
    assign lane_zero[rail] = lane_dirty[rail] && !lane_mask[rail];

    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        lane_dirty[rail] <= 1'b1;
      end else begin
        lane_dirty[rail] <= lane_mask[rail];
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_read
    logic       address_clk;
    logic [6:0] address;

    nsq_clock_gate address_gate (
      .clk        (clk_core),
      .enable     (plan_valid || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= plan_address[bank];
    end

    assign read_address[bank] = address;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      read_enable <= 8'h00;
      read_lanes <= '0;
      read_valid <= 1'b0;
      read_tile_lanes <= 4'h0;
    end else begin
      read_enable <= {8{plan_valid}};
      read_lanes <= {8{issue_lanes | lane_zero}};
      read_valid <= issue_valid;
      read_tile_lanes <= issue_lanes;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_valid) begin
      read_group <= issue_group;
      read_step <= issue_step;
      read_zero <= issue_zero;
    end
  end

  // POLARIZATION GATES
  // Each gate sits above every lane gate of one polarization (X on rails 0 and 1, Y on rails 2
  // and 3). Its enable registers the lane enables of the next edge, so it is open whenever a
  // lane gate below it is.
  assign lanes_due = issue_lanes | lane_zero | read_tile_lanes | capture_lanes[0] | rotate_lanes[0];

  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        polarization_enable[polarization] <= 1'b0;
      end else begin
        polarization_enable[polarization] <= |lanes_due[2*polarization +: 2];
      end
    end

    nsq_clock_gate polarization_gate (
      .clk        (clk_core),
      .enable     (polarization_enable[polarization] || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (polarization_clk[polarization])
    );
  end

  // READ CAPTURE
  for (genvar bank = 0; bank < 8; bank++) begin : g_capture
    for (genvar rail = 0; rail < NSQ_RAILS; rail++) begin : g_lane
      logic        lane_clk;
      logic [15:0] lane;

      nsq_clock_gate lane_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (read_lanes[bank][rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane <= read_tile_lanes[rail] ? {read_data[bank][8*(4+rail) +: 8], read_data[bank][8*rail +: 8]} : 16'd0;
      end

      assign capture_word[bank][8*rail +: 8] = lane[7:0];
      assign capture_word[bank][8*(4+rail) +: 8] = lane[15:8];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      capture_valid <= 1'b0;
      capture_lanes <= '0;
    end else begin
      capture_valid <= read_valid;
      capture_lanes <= {8{read_tile_lanes}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_valid) begin
      capture_group <= read_group;
      capture_first <= read_step == 5'd0;
    end
  end

  // Each polarization keeps its own copy of the rotation select, loaded only with its capture
  // lanes, so the mux of a polarization that nobody reads does not follow the read step.
  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_rotation_select
    always_ff @(posedge polarization_clk[polarization]) begin
      if (read_tile_lanes[2*polarization] || read_tile_lanes[2*polarization+1]) begin
        rotation_step[polarization] <= read_step;
        rotation_zero[polarization] <= read_zero;
      end
    end
  end

  // ROTATION
  // Tile m takes the bank of slot m, which depends on the read step alone.
  for (genvar tile = 0; tile < NSQ_TILES; tile++) begin : g_rotate
    logic [1:0][63:0] word;

    for (genvar polarization = 0; polarization < 2; polarization++) begin : g_select
      logic [4:0] word_offset;
      logic [2:0] bank;

      assign word_offset = 5'(28 * tile - 4) + rotation_step[polarization];
      assign bank = word_offset[2:0] + {1'b0, word_offset[4:3]};
      assign word[polarization] = (tile == 0 && rotation_zero[polarization]) ? 64'd0 : capture_word[bank];
    end

    for (genvar rail = 0; rail < NSQ_RAILS; rail++) begin : g_lane
      logic        lane_clk;
      logic [15:0] lane;

      nsq_clock_gate lane_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (capture_lanes[tile][rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane <= {word[rail/2][8*(4+rail) +: 8], word[rail/2][8*rail +: 8]};
      end

      assign rotate_word[tile][8*rail +: 8] = lane[7:0];
      assign rotate_word[tile][8*(4+rail) +: 8] = lane[15:8];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      rotate_valid <= 1'b0;
      rotate_lanes <= '0;
    end else begin
      rotate_valid <= capture_valid;
      rotate_lanes <= capture_lanes;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_valid) begin
      rotate_group <= capture_group;
      rotate_first <= capture_first;
    end
  end

  // TRANSPORT
  // Every tile gets the middle stage and the port stage, near tiles included, so the
  // eight slots of a group see their first word in the same cycle.
  for (genvar tile = 0; tile < NSQ_TILES; tile++) begin : g_transport
    for (genvar rail = 0; rail < NSQ_RAILS; rail++) begin : g_lane
      logic        middle_clk;
      logic        port_clk;
      logic [15:0] middle_lane;
      logic [15:0] port_lane;

      nsq_clock_gate middle_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (rotate_lanes[tile][rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (middle_clk)
      );

      always_ff @(posedge middle_clk) begin
        middle_lane <= {rotate_word[tile][8*(4+rail) +: 8], rotate_word[tile][8*rail +: 8]};
      end

      assign middle_word[tile][8*rail +: 8] = middle_lane[7:0];
      assign middle_word[tile][8*(4+rail) +: 8] = middle_lane[15:8];

      nsq_clock_gate port_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (middle_lanes[tile][rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (port_clk)
      );

      always_ff @(posedge port_clk) begin
        port_lane <= {middle_word[tile][8*(4+rail) +: 8], middle_word[tile][8*rail +: 8]};
      end

      assign feed_data[tile][8*rail +: 8] = port_lane[7:0];
      assign feed_data[tile][8*(4+rail) +: 8] = port_lane[15:8];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      middle_valid <= 1'b0;
      middle_first <= 1'b0;
      middle_lanes <= '0;
    end else begin
      middle_valid <= rotate_valid;
      middle_first <= rotate_valid && rotate_first;
      middle_lanes <= rotate_lanes;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rotate_valid) begin
      middle_group <= rotate_group;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      feed_valid <= '0;
      feed_slot <= '0;
      feed_first <= '0;
    end else begin
      feed_valid <= {NSQ_TILES{middle_valid}};
      feed_slot <= {NSQ_TILES{middle_group}};
      feed_first <= {NSQ_TILES{middle_first}};
    end
  end

  // ASSERTION ARMING
  // The checks below are judged only after a reset of at least 16 edges has been
  // seen. The count starts at zero in simulation, so a random start state cannot
  // arm them before the reset has acted. Only assertions read it, so synthesis
  // removes it.
  logic [4:0] reset_edges = 5'd0;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      if (reset_edges != 5'd16) begin
        reset_edges <= reset_edges + 5'd1;
      end
    end else if (reset_edges != 5'd16) begin
      reset_edges <= 5'd0;
    end
  end

  // All tiles must see the first word of a block in the same cycle.
  assert property (@(posedge clk_core) disable iff (!core_reset_n || reset_edges != 5'd16)
    feed_first == '0 || feed_first == '1)
    else $error("feed_first differs between tiles: %b", feed_first);

  // COEFFICIENT TRANSPORT
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      coef_middle_load <= 1'b0;
      coef_port_load <= '0;
    end else begin
      coef_middle_load <= group_load;
      coef_port_load <= {NSQ_TILES{coef_middle_load}};
    end
  end

  nsq_clock_gate coef_middle_gate (
    .clk        (clk_core),
    .enable     (coef_middle_load || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (coef_middle_clk)
  );

  always_ff @(posedge coef_middle_clk) begin
    if (!core_reset_n) begin
      coef_middle_rail_en <= 4'h0;
    end else begin
      coef_middle_rail_en <= group_rail_en;
    end
  end

  always_ff @(posedge coef_middle_clk) begin
    coef_middle_dither <= group_dither;
    coef_middle_taps <= group_taps;
  end

  for (genvar tile = 0; tile < NSQ_TILES; tile++) begin : g_coef
    logic                            port_clk;
    logic [3:0]                      rail_en;
    logic [NSQ_AMPLITUDES_WIDTH-1:0] dither;
    logic [NSQ_TAPS_WIDTH-1:0]       taps;

    nsq_clock_gate port_gate (
      .clk        (clk_core),
      .enable     (coef_port_load[tile] || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (!core_reset_n) begin
        rail_en <= 4'h0;
      end else begin
        rail_en <= coef_middle_rail_en;
      end
    end

    always_ff @(posedge port_clk) begin
      dither <= coef_middle_dither;
      taps <= coef_middle_taps;
    end

    assign coef_rail_en[tile] = rail_en;
    assign coef_dither[tile] = dither;
    assign coef_taps[tile] = taps;
  end

endmodule
