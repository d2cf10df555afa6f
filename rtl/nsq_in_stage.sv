// Input registers, write rotation and the writes of the input banks.
module nsq_in_stage
  import nsq_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [511:0]          in_data,

  input  logic [3:0]            active_rail_en,
  input  logic [3:0]            pending_rail_en,
  input  logic                  round_switch,    // next beat takes the pending set
  input  logic [6:0]            beat_number,     // next beat, mod 128
  output logic                  accept,

  output logic [7:0]            write_enable,
  output logic [7:0][6:0]       write_address,
  output logic [7:0][63:0]      write_data
);

  logic [2:0]       wait_count;
  logic             accept_open;
  logic [3:0]       lane_mask;
  logic [3:0]       lane_enable;
  logic [3:0]       lane_dirty;      // lane may hold data
  logic [3:0]       lane_zero;
  logic [511:0]     in_word;
  logic             beat_valid;
  logic [3:0]       beat_lanes;
  logic [6:0]       beat_address;
  logic [1:0][1:0]  beat_rotation;   // beat_address[1:0] of each polarization
  logic             beat_clk;
  logic [1:0]       polarization_enable;
  logic [1:0]       polarization_clk;

  // ACCEPT WINDOW
  // in_valid is ignored for five edges after reset, so the reload of the committed
  // set and any commit racing it are both captured before beat 0.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      wait_count <= 3'd0;
      accept_open <= 1'b0;
    end else if (!accept_open) begin
      wait_count <= wait_count + 3'd1;
      accept_open <= wait_count == 3'd4;
    end
  end

  assign accept = in_valid && accept_open;

  // INPUT REGISTER
  // The lane gates take in_valid straight from the pin because it arrives with the
  // data; both sets are open on the beat that switches rounds.
  // A disabled rail's lane loads zero in the first cycle after a reset or after the
  // rail is disabled, and then holds. Every word then carries the same value in that
  // rail's field, so the write rotation, the memories and the read rotation see no
  // change while the rail is off. The zero load is decoded from registers alone, so
  // in_valid still passes a single AND-OR on its way to the gate.
  for (genvar rail = 0; rail < NSQ_RAILS; rail++) begin : g_input_lane
    logic         lane_clk;
    logic [127:0] lane;

    assign lane_mask[rail] = active_rail_en[rail] || (round_switch && pending_rail_en[rail]);
    assign lane_zero[rail] = lane_dirty[rail] && !lane_mask[rail];
    assign lane_enable[rail] = accept && lane_mask[rail] || lane_zero[rail];

    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        lane_dirty[rail] <= 1'b1;
      end else begin
        lane_dirty[rail] <= lane_mask[rail];
      end
    end

    nsq_clock_gate lane_gate (
      .clk        (clk_core),
      .enable     (lane_enable[rail] || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      for (int sample = 0; sample < 16; sample++) begin
        lane[8*sample +: 8] <= lane_mask[rail] ? in_data[8*(4*sample+rail) +: 8] : 8'd0;
      end
    end

    for (genvar sample = 0; sample < 16; sample++) begin : g_sample
      assign in_word[8*(4*sample+rail) +: 8] = lane[8*sample +: 8];
    end
  end

  // BEAT CONTROL
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
      beat_lanes <= 4'h0;
      write_enable <= 8'h00;
    end else begin
      beat_valid <= accept;
      beat_lanes <= lane_enable;
      write_enable <= {8{beat_valid}};
    end
  end

  nsq_clock_gate beat_gate (
    .clk        (clk_core),
    .enable     (accept || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_address <= beat_number;
  end

  // Each polarization keeps its own copy of the write rotation, loaded only with a beat that
  // writes its lanes. A zero load without a beat needs none, because the zero field is the
  // same in every word.
  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_rotation_select
    always_ff @(posedge beat_clk) begin
      if (lane_mask[2*polarization] || lane_mask[2*polarization+1]) begin
        beat_rotation[polarization] <= beat_number[1:0];
      end
    end
  end

  // POLARIZATION GATES
  // One gate above the write lane gates of each polarization. Its enable leaves in_valid out, so
  // it opens for every rail in use or about to load zero, whether or not a beat arrives.
  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        polarization_enable[polarization] <= 1'b0;
      end else begin
        polarization_enable[polarization] <= |(lane_mask[2*polarization +: 2] | lane_dirty[2*polarization +: 2]);
      end
    end

    nsq_clock_gate polarization_gate (
      .clk        (clk_core),
      .enable     (polarization_enable[polarization] || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (polarization_clk[polarization])
    );
  end

  // WRITE ROTATION AND WRITE REGISTERS
  // Word p of beat b goes to bank (p + b mod 4) mod 8.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        address_clk;
    logic [6:0]  address;
    logic [1:0][63:0] word;

    for (genvar polarization = 0; polarization < 2; polarization++) begin : g_select
      logic [63:0] rotated;

      always_comb begin
        rotated = in_word[64*bank +: 64];
        case (beat_rotation[polarization])
          2'd1: rotated = in_word[64*((bank+7)%8) +: 64];
          2'd2: rotated = in_word[64*((bank+6)%8) +: 64];
          2'd3: rotated = in_word[64*((bank+5)%8) +: 64];
          default: rotated = in_word[64*bank +: 64];
        endcase
      end

      assign word[polarization] = rotated;
    end

    nsq_clock_gate address_gate (
      .clk        (clk_core),
      .enable     (beat_valid || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= beat_address;
    end

    assign write_address[bank] = address;

    for (genvar rail = 0; rail < NSQ_RAILS; rail++) begin : g_write_lane
      logic        data_clk;
      logic [15:0] lane;

      nsq_clock_gate data_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (beat_lanes[rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
      );

      always_ff @(posedge data_clk) begin
        lane <= {word[rail/2][8*(4+rail) +: 8], word[rail/2][8*rail +: 8]};
      end

      assign write_data[bank][8*rail +: 8] = lane[7:0];
      assign write_data[bank][8*(4+rail) +: 8] = lane[15:8];
    end
  end

endmodule
