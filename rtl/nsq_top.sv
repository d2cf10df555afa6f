// Top level of the quantizer with its eight tiles and twelve banks.
module nsq_top
  import nsq_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  localparam int TOP_CHAINS = 4;

  logic                                           core_reset_n;
  logic                                           accept;
  logic                                           round_switch;
  logic [6:0]                                     beat_number;
  logic                                           group_load;
  logic                                           overrun;
  logic [3:0]                                     pending_rail_en;
  logic [3:0]                                     active_rail_en;
  logic [3:0]                                     group_rail_en;
  logic [NSQ_AMPLITUDES_WIDTH-1:0]                group_dither;
  logic [NSQ_TAPS_WIDTH-1:0]                      group_taps;

  logic [7:0]                                     input_write_enable;
  logic [7:0][6:0]                                input_write_address;
  logic [7:0][63:0]                               input_write_data;
  logic [7:0]                                     input_read_enable;
  logic [7:0][6:0]                                input_read_address;
  logic [7:0][63:0]                               input_read_data;

  logic                                           plan_valid;
  logic                                           plan_group;
  logic [4:0]                                     plan_step;
  logic                                           plan_zero;
  logic [3:0]                                     plan_lanes;
  logic [7:0][6:0]                                plan_address;
  logic [3:0]                                     collect_rails;
  logic                                           emit_valid;
  logic [6:0]                                     emit_address;
  logic                                           emit_force;
  logic [3:0]                                     emit_lanes;

  logic [3:0]                                     output_write_enable;
  logic [3:0][6:0]                                output_write_address;
  logic [3:0][63:0]                               output_write_data;
  logic [3:0]                                     output_read_enable;
  logic [3:0][6:0]                                output_read_address;
  logic [3:0][63:0]                               output_read_data;

  logic [NSQ_TILES-1:0]                           tile_reset_n;
  logic [NSQ_TILES-1:0][2:0]                      tile_id;
  logic [NSQ_TILES-1:0][63:0]                     feed_data;
  logic [NSQ_TILES-1:0]                           feed_valid;
  logic [NSQ_TILES-1:0]                           feed_slot;
  logic [NSQ_TILES-1:0]                           feed_first;
  logic [NSQ_TILES-1:0][NSQ_TAPS_WIDTH-1:0]       coef_taps;
  logic [NSQ_TILES-1:0][NSQ_AMPLITUDES_WIDTH-1:0] coef_dither;
  logic [NSQ_TILES-1:0][3:0]                      coef_rail_en;
  logic [NSQ_TILES-1:0][31:0]                     code_data;
  logic [NSQ_TILES-1:0]                           code_valid;
  logic [NSQ_TILES-1:0]                           code_slot;

  // REGISTER PORT AND SETTINGS
  nsq_regs u_regs (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .core_reset_n   (core_reset_n),
    .set_switch     (accept && round_switch),
    .group_load     (group_load),
    .overrun        (overrun),
    .pending_rail_en(pending_rail_en),
    .active_rail_en (active_rail_en),
    .group_rail_en  (group_rail_en),
    .group_dither   (group_dither),
    .group_taps     (group_taps)
  );

  // INPUT SIDE
  nsq_in_stage u_in_stage (
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .active_rail_en (active_rail_en),
    .pending_rail_en(pending_rail_en),
    .round_switch   (round_switch),
    .beat_number    (beat_number),
    .accept         (accept),
    .write_enable   (input_write_enable),
    .write_address  (input_write_address),
    .write_data     (input_write_data)
  );

  nsq_sram_2p u_input_bank [7:0] (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .write_enable (input_write_enable),
    .write_address(input_write_address),
    .write_data   (input_write_data),
    .read_enable  (input_read_enable),
    .read_address (input_read_address),
    .read_data    (input_read_data)
  );

  nsq_sequencer u_sequencer (
    .clk_core      (clk_core),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .accept        (accept),
    .active_rail_en(active_rail_en),
    .group_rail_en (group_rail_en),
    .beat_number   (beat_number),
    .round_switch  (round_switch),
    .group_load    (group_load),
    .plan_valid    (plan_valid),
    .plan_group    (plan_group),
    .plan_step     (plan_step),
    .plan_zero     (plan_zero),
    .plan_lanes    (plan_lanes),
    .plan_address  (plan_address),
    .collect_rails (collect_rails),
    .emit_valid    (emit_valid),
    .emit_address  (emit_address),
    .emit_force    (emit_force),
    .emit_lanes    (emit_lanes),
    .overrun       (overrun)
  );

  nsq_feed u_feed (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .plan_valid   (plan_valid),
    .plan_group   (plan_group),
    .plan_step    (plan_step),
    .plan_zero    (plan_zero),
    .plan_lanes   (plan_lanes),
    .plan_address (plan_address),
    .read_enable  (input_read_enable),
    .read_address (input_read_address),
    .read_data    (input_read_data),
    .group_load   (group_load),
    .group_rail_en(group_rail_en),
    .group_dither (group_dither),
    .group_taps   (group_taps),
    .feed_data    (feed_data),
    .feed_valid   (feed_valid),
    .feed_slot    (feed_slot),
    .feed_first   (feed_first),
    .coef_taps    (coef_taps),
    .coef_dither  (coef_dither),
    .coef_rail_en (coef_rail_en)
  );

  // TILES
  // The tile registers its reset once more, so the top drives it from a flop.
  always_ff @(posedge clk_core) begin
    tile_reset_n <= {NSQ_TILES{core_reset_n}};
  end

  for (genvar tile = 0; tile < NSQ_TILES; tile++) begin : g_tile_id
    assign tile_id[tile] = 3'(tile);
  end

  nsq_tile u_tile [NSQ_TILES-1:0] (
    .clk_core    (clk_core),
    .rst_core_n  (tile_reset_n),
    .tile_id     (tile_id),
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
    .scan_en     (scan_en),
    .scan_in     (scan_in[67:TOP_CHAINS]),
    .scan_out    (scan_out[67:TOP_CHAINS])
  );

  assign scan_out[TOP_CHAINS-1:0] = '0;

  // OUTPUT SIDE
  nsq_collect u_collect (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .code_data    (code_data),
    .code_valid   (code_valid),
    .code_slot    (code_slot),
    .collect_rails(collect_rails),
    .write_enable (output_write_enable),
    .write_address(output_write_address),
    .write_data   (output_write_data)
  );

  nsq_sram_2p u_output_bank [3:0] (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .write_enable (output_write_enable),
    .write_address(output_write_address),
    .write_data   (output_write_data),
    .read_enable  (output_read_enable),
    .read_address (output_read_address),
    .read_data    (output_read_data)
  );

  nsq_out_stage u_out_stage (
    .clk_core    (clk_core),
    .core_reset_n(core_reset_n),
    .scan_en     (scan_en),
    .emit_valid  (emit_valid),
    .emit_address(emit_address),
    .emit_force  (emit_force),
    .emit_lanes  (emit_lanes),
    .read_enable (output_read_enable),
    .read_address(output_read_address),
    .read_data   (output_read_data),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

endmodule
