// Feed of one block slot: word staging, settings and the pipeline control of its four engines.
module nsq_tile_feed
  import nsq_pkg::*;
#(
  parameter int SLOT = 0                          // 0 = slot A, 1 = slot B
) (
  input  logic                          clk_core,
  input  logic                          root_clk,
  input  logic [1:0]                    polarization_clk,  // X (rails 0, 1), Y (rails 2, 3)
  input  logic                          test_enable,
  input  logic                          reset,
  input  logic                          reset_next,  // reset in the next cycle

  // FEED PORTS
  input  logic [63:0]                   feed_data,
  input  logic                          feed_valid,
  input  logic                          feed_slot,
  input  logic                          feed_first,
  input  logic [NSQ_TAPS_WIDTH-1:0]     coef_taps,
  input  logic [23:0]                   coef_dither,
  input  logic [3:0]                    coef_rail_en,

  // ENGINES
  output logic [3:0]                    lane_clk,
  output logic [3:0]                    engine_clk,
  output logic [3:0][7:0]               sample,
  output logic [3:0][5:0]               amplitude,
  output logic                          clear,
  output logic [NSQ_ORDER:2]            mask_next,  // tap masks of the next cycle
  output logic [NSQ_ORDER:1][7:0]       coef,
  output logic [NSQ_ORDER:1][8:0]       coef_negative,
  output logic [NSQ_ORDER:1][9:0]       coef_triple,
  output logic [NSQ_ORDER:1][9:0]       coef_triple_negative,

  // CODE PACKING
  output logic                          half_low,   // low half of a word goes to the code port at this edge
  output logic                          half_high,
  output logic                          half_next,  // a half goes at the next edge
  output logic [3:0]                    code_rail,  // rails of the word being sent
  output logic                          busy,
  output logic [3:0]                    rail_need   // lane or engine gate of the rail opens next cycle
);

  // Stage 0 holds the sample register, stage N the level register and the
  // stages after it the code shift registers. Slot B keeps one more code
  // stage so that its halves fall between those of slot A on the bus.
  localparam int DELAY = SLOT;
  localparam int CODE_STAGE = NSQ_ORDER + DELAY;
  localparam int STAGES = NSQ_ORDER + 2 + DELAY;

  logic                         slot_word;
  logic                         slot_start;
  logic [3:0]                   rail_on;
  logic                         word;
  logic                         first;
  logic                         phase;
  logic [3:0]                   staging_enable;
  logic [3:0]                   staging_clk;
  logic [3:0][15:0]             staging;
  logic                         settings_enable;
  logic                         settings_clk;
  logic [NSQ_TAPS_WIDTH-1:0]    taps;
  logic [23:0]                  amplitudes;
  logic [3:0]                   rail_enable;
  logic [3:0]                   lane_need;
  logic [3:0]                   lane_enable;
  logic [STAGES-1:0]            valid;
  logic [STAGES-1:0][3:0]       rail_valid;
  logic [STAGES-1:0][3:0]       rail_valid_next;
  logic [3:0]                   engine_enable;
  logic [CODE_STAGE-2:0]        first_stage;
  logic [NSQ_ORDER-2:0]         first_stage_next;
  logic [NSQ_ORDER:1]           tap_enable;
  logic [NSQ_ORDER:1]           tap_load_next;
  logic [NSQ_ORDER:1]           tap_clk;
  logic [5:0]                   count;
  logic                         half_low_next;
  logic                         half_high_next;

  // PORT DECODE
  assign slot_word = feed_valid && feed_slot == SLOT[0];
  assign slot_start = slot_word && feed_first;

  // The first word of a block arrives with its own rail enables on the pins,
  // the later words use the ones latched with it.
  for (genvar rail = 0; rail < 4; rail++) begin : rail_select
    assign rail_on[rail] = feed_first ? coef_rail_en[rail] : rail_enable[rail];
  end

  always_ff @(posedge clk_core) begin
    word <= !reset && slot_word;
    first <= !reset && slot_start;
  end

  // WORD STAGING
  // These are the port registers of feed_data. Their gates take the enable
  // straight from the pins, which the top drives from registers.
  for (genvar rail = 0; rail < 4; rail++) begin : staging_lane
    assign staging_enable[rail] = reset || slot_word && rail_on[rail];

    nsq_clock_gate staging_gate (
      .clk        (clk_core),
      .enable     (staging_enable[rail]),
      .test_enable(test_enable),
      .gated_clk  (staging_clk[rail])
    );

    logic [15:0] lanes;

    always_ff @(posedge staging_clk[rail]) begin
      lanes <= {feed_data[8*(4+rail) +: 8], feed_data[8*rail +: 8]};
    end

    assign staging[rail] = lanes;

    assign sample[rail] = phase ? staging[rail][15:8] : staging[rail][7:0];
  end

  // SETTINGS
  assign settings_enable = reset || slot_start;

  nsq_clock_gate settings_gate (
    .clk        (clk_core),
    .enable     (settings_enable),
    .test_enable(test_enable),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    taps <= coef_taps;
    amplitudes <= coef_dither;
    rail_enable <= coef_rail_en;
  end

  for (genvar rail = 0; rail < 4; rail++) begin : amplitude_lane
    assign amplitude[rail] = amplitudes[6*rail +: 6];
  end

  // SAMPLE LANES
  // Sample 2w of word w is taken in the cycle after the word arrives and
  // sample 2w+1 in the next one, so the lane clocks run once per sample. A
  // word in the last reset cycle is ignored, and its lane edge would step the
  // LFSR off its seed.
  for (genvar rail = 0; rail < 4; rail++) begin : lane
    assign lane_need[rail] = !reset && slot_word && rail_on[rail] || word && rail_enable[rail];

    always_ff @(posedge clk_core) begin
      lane_enable[rail] <= reset_next || lane_need[rail];
    end

    nsq_clock_gate lane_gate (
      .clk        (polarization_clk[rail/2]),
      .enable     (lane_enable[rail]),
      .test_enable(test_enable),
      .gated_clk  (lane_clk[rail])
    );
  end

  // PIPELINE CONTROL
  always_ff @(posedge root_clk) begin
    phase <= !reset && word;
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : control
    if (stage == 0) begin : entry
      assign rail_valid_next[stage] = (word || phase) ? rail_enable : 4'd0;

      always_ff @(posedge root_clk) begin
        valid[stage] <= !reset && (word || phase);
      end
    end else begin : shift
      assign rail_valid_next[stage] = rail_valid[stage-1];

      always_ff @(posedge root_clk) begin
        valid[stage] <= !reset && valid[stage-1];
      end
    end
  end

  // Each rail's valid flags run on its polarization's root. This is exact,
  // because a flag changes only at an edge where the rail's lane or engine
  // gate, and so its root, is open.
  for (genvar rail = 0; rail < 4; rail++) begin : rail_control
    for (genvar stage = 0; stage < STAGES; stage++) begin : stage_flag
      logic flag;

      always_ff @(posedge polarization_clk[rail/2]) begin
        flag <= !reset && rail_valid_next[stage][rail];
      end

      assign rail_valid[stage][rail] = flag;
    end
  end

  for (genvar stage = 0; stage < CODE_STAGE - 1; stage++) begin : first_flag
    if (stage == 0) begin : entry
      always_ff @(posedge root_clk) begin
        first_stage[stage] <= !reset && first;
      end
    end else begin : shift
      always_ff @(posedge root_clk) begin
        first_stage[stage] <= !reset && first_stage[stage-1];
      end
    end
  end

  // ENGINE CLOCKS
  // A register of stage s loads while stage s-1 holds a sample of its rail.
  for (genvar rail = 0; rail < 4; rail++) begin : engine
    logic [STAGES-1:0] loading;

    for (genvar stage = 0; stage < STAGES; stage++) begin : load
      assign loading[stage] = rail_valid_next[stage][rail];
    end

    always_ff @(posedge clk_core) begin
      engine_enable[rail] <= reset_next || |loading;
    end

    assign rail_need[rail] = lane_need[rail] || |loading;

    nsq_clock_gate engine_gate (
      .clk        (polarization_clk[rail/2]),
      .enable     (engine_enable[rail]),
      .test_enable(test_enable),
      .gated_clk  (engine_clk[rail])
    );
  end

  // BLOCK START
  // The loop clears its error register as the first sample enters it, and a
  // history tap reads no error from before the block start.
  assign clear = first_stage[NSQ_ORDER-2];

  // The masks are decoded a cycle early from the inputs of the first-flag
  // stages and registered in the engines, so that no decode sits between a
  // flop and the adder of a tap.
  for (genvar stage = 0; stage <= NSQ_ORDER - 2; stage++) begin : first_next
    if (stage == 0) begin : entry
      assign first_stage_next[stage] = first;
    end else begin : shift
      assign first_stage_next[stage] = first_stage[stage-1];
    end
  end

  for (genvar tap = 2; tap <= NSQ_ORDER; tap++) begin : history
    assign mask_next[tap] = !reset && |first_stage_next[NSQ_ORDER-2:NSQ_ORDER-tap];
  end

  // TAP SETTINGS
  // Tap k changes as the block's first sample reaches its stage, so the last
  // samples of the block before keep their own coefficients.
  for (genvar tap = 1; tap <= NSQ_ORDER; tap++) begin : tap_setting
    logic [7:0] value;
    logic [7:0] single;
    logic [8:0] single_negative;
    logic [9:0] triple;
    logic [9:0] triple_negative;

    if (tap == NSQ_ORDER) begin : entry
      assign tap_load_next[tap] = slot_start;
    end else if (tap == NSQ_ORDER - 1) begin : second
      assign tap_load_next[tap] = first;
    end else begin : later
      assign tap_load_next[tap] = first_stage[NSQ_ORDER-2-tap];
    end

    always_ff @(posedge clk_core) begin
      tap_enable[tap] <= reset_next || tap_load_next[tap];
    end

    nsq_clock_gate tap_gate (
      .clk        (root_clk),
      .enable     (tap_enable[tap]),
      .test_enable(test_enable),
      .gated_clk  (tap_clk[tap])
    );

    assign value = taps[8*tap-1 -: 8];

    always_ff @(posedge tap_clk[tap]) begin
      single <= value;
      single_negative <= 9'(-$signed(value));
      triple <= 10'(3 * $signed(value));
      triple_negative <= 10'(-3 * $signed(value));
    end

    assign coef[tap] = single;
    assign coef_negative[tap] = single_negative;
    assign coef_triple[tap] = triple;
    assign coef_triple_negative[tap] = triple_negative;
  end

  // CODE HALVES
  // The count follows the sample one stage ahead of the code stage. Useful
  // words start at sample 8, and a word's low half leaves when its third
  // sample is in the code stage.
  always_ff @(posedge root_clk) begin
    if (first_stage[CODE_STAGE-2]) begin
      count <= 6'd0;
    end else begin
      count <= count + 6'd1;
    end
  end

  assign half_low_next = valid[CODE_STAGE-1] && count[1:0] == 2'd2 && count[5:2] >= 4'd2;
  assign half_high_next = valid[CODE_STAGE-1] && count[1:0] == 2'd3 && count[5:2] >= 4'd2;

  always_ff @(posedge root_clk) begin
    half_low <= !reset && half_low_next;
    half_high <= !reset && half_high_next;
  end

  assign half_next = half_low_next || half_high_next;
  assign code_rail = rail_valid[CODE_STAGE+1];
  assign busy = word || phase || |valid || half_low || half_high;

  // ASSERTION ARMING
  // The checks below are judged only after a reset of at least 16 edges has been
  // seen. The count starts at zero in simulation, so a random start state cannot
  // arm them before the reset has acted. Only assertions read it, so synthesis
  // removes it.
  logic [4:0] reset_edges = 5'd0;

  always_ff @(posedge root_clk) begin
    if (reset) begin
      if (reset_edges != 5'd16) begin
        reset_edges <= reset_edges + 5'd1;
      end
    end else if (reset_edges != 5'd16) begin
      reset_edges <= 5'd0;
    end
  end

  // CHECKS
  // Words of one slot come two cycles apart, so a word never lands while the
  // second sample of the previous one is being taken.
  assert property (@(posedge root_clk) disable iff (reset || reset_edges != 5'd16) !(word && phase));

endmodule
