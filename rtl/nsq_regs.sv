// Register port on clk_cfg, commit crossing and the settings sets on clk_core.
module nsq_regs
  import nsq_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            clk_cfg,
  input  logic                            rst_core_n,
  input  logic                            rst_cfg_n,
  input  logic                            scan_en,

  input  logic                            cfg_req,
  input  logic                            cfg_we,
  input  logic [7:0]                      cfg_addr,
  input  logic [31:0]                     cfg_wdata,
  output logic                            cfg_ack,
  output logic [31:0]                     cfg_rdata,

  output logic                            core_reset_n,
  input  logic                            set_switch,      // beat 56R-1 accepted
  input  logic                            group_load,      // group A starts
  input  logic                            overrun,
  output logic [3:0]                      pending_rail_en,
  output logic [3:0]                      active_rail_en,
  output logic [3:0]                      group_rail_en,
  output logic [NSQ_AMPLITUDES_WIDTH-1:0] group_dither,
  output logic [NSQ_TAPS_WIDTH-1:0]       group_taps
);

  localparam logic [31:0] IDENTITY = 32'h4E535100 + NSQ_ORDER;
  localparam logic [7:0] ADDRESS_RAIL_EN = 8'h01;
  localparam logic [7:0] ADDRESS_DITHER = 8'h02;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_COEF = 8'h08;
  localparam logic [NSQ_TAPS_WIDTH-1:0] DEFAULT_TAPS = NSQ_TAPS_WIDTH'(8'h40);

  logic                            cfg_reset_n;
  logic [3:0]                      shadow_rail_en;
  logic [NSQ_AMPLITUDES_WIDTH-1:0] shadow_dither;
  logic [NSQ_TAPS_WIDTH-1:0]       shadow_taps;
  logic [3:0]                      held_rail_en;
  logic [NSQ_AMPLITUDES_WIDTH-1:0] held_dither;
  logic [NSQ_TAPS_WIDTH-1:0]       held_taps;
  logic                            request_toggle;
  logic                            acknowledge_sync;
  logic                            overrun_sync;
  logic                            commit_pending;
  logic                            reset_seen;         // past the first edge of a cfg reset
  logic                            commit_write;
  logic                            access;
  logic [31:0]                     read_value;

  logic                            toggle_sync;
  logic                            capture_flag;       // acknowledge toggle
  logic                            capture;
  logic [NSQ_AMPLITUDES_WIDTH-1:0] pending_dither;
  logic [NSQ_TAPS_WIDTH-1:0]       pending_taps;
  logic [NSQ_AMPLITUDES_WIDTH-1:0] active_dither;
  logic [NSQ_TAPS_WIDTH-1:0]       active_taps;
  logic                            active_clk;
  logic                            group_clk;
  logic                            rail_en_clk;
  logic                            dither_clk;
  logic                            held_clk;
  logic                            pending_clk;

  // RESET SYNCHRONIZERS
  nsq_reset_sync cfg_reset_sync (
    .clk        (clk_cfg),
    .rst_async_n(rst_cfg_n),
    .rst_sync_n (cfg_reset_n)
  );

  nsq_reset_sync core_reset_sync (
    .clk        (clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n (core_reset_n)
  );

  // CROSSINGS INTO CLK_CFG
  nsq_sync acknowledge_synchronizer (
    .clk(clk_cfg),
    .d  (capture_flag),
    .q  (acknowledge_sync)
  );

  nsq_sync overrun_synchronizer (
    .clk(clk_cfg),
    .d  (overrun),
    .q  (overrun_sync)
  );

  // ACCESS DECODE
  assign commit_pending = request_toggle != acknowledge_sync;
  assign commit_write = cfg_we && cfg_addr == ADDRESS_COMMIT && cfg_wdata[0];
  assign access = cfg_req && !cfg_ack && !(commit_write && commit_pending);

  // READ MUX
  always_comb begin
    read_value = 32'd0;
    if (cfg_addr == 8'h00) begin
      read_value = IDENTITY;
    end
    if (cfg_addr == ADDRESS_RAIL_EN) begin
      read_value[3:0] = shadow_rail_en;
    end
    if (cfg_addr == ADDRESS_DITHER) begin
      for (int rail = 0; rail < NSQ_RAILS; rail++) begin
        read_value[8*rail +: NSQ_DITHER_WIDTH] = shadow_dither[NSQ_DITHER_WIDTH*rail +: NSQ_DITHER_WIDTH];
      end
    end
    if (cfg_addr == ADDRESS_STATUS) begin
      read_value[0] = overrun_sync;
      read_value[1] = !commit_pending;
    end
    for (int k = 0; k < NSQ_ORDER; k++) begin
      if (cfg_addr == ADDRESS_COEF + 8'(k)) begin
        read_value[7:0] = shadow_taps[8*k +: 8];
      end
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (access) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= read_value;
    end else if (cfg_ack && !cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

  // SHADOW SET
  nsq_clock_gate rail_en_gate (
    .clk        (clk_cfg),
    .enable     ((access && cfg_we && cfg_addr == ADDRESS_RAIL_EN) || !cfg_reset_n),
    .test_enable(scan_en),
    .gated_clk  (rail_en_clk)
  );

  always_ff @(posedge rail_en_clk) begin
    if (!cfg_reset_n) begin
      shadow_rail_en <= 4'hF;
    end else begin
      shadow_rail_en <= cfg_wdata[3:0];
    end
  end

  nsq_clock_gate dither_gate (
    .clk        (clk_cfg),
    .enable     ((access && cfg_we && cfg_addr == ADDRESS_DITHER) || !cfg_reset_n),
    .test_enable(scan_en),
    .gated_clk  (dither_clk)
  );

  always_ff @(posedge dither_clk) begin
    if (!cfg_reset_n) begin
      shadow_dither <= '0;
    end else begin
      for (int rail = 0; rail < NSQ_RAILS; rail++) begin
        shadow_dither[NSQ_DITHER_WIDTH*rail +: NSQ_DITHER_WIDTH] <= cfg_wdata[8*rail +: NSQ_DITHER_WIDTH];
      end
    end
  end

  for (genvar k = 0; k < NSQ_ORDER; k++) begin : g_coefficient
    logic       coefficient_clk;
    logic [7:0] shadow_coefficient;

    nsq_clock_gate coefficient_gate (
      .clk        (clk_cfg),
      .enable     ((access && cfg_we && cfg_addr == ADDRESS_COEF + 8'(k)) || !cfg_reset_n),
      .test_enable(scan_en),
      .gated_clk  (coefficient_clk)
    );

    always_ff @(posedge coefficient_clk) begin
      if (!cfg_reset_n) begin
        shadow_coefficient <= DEFAULT_TAPS[8*k +: 8];
      end else begin
        shadow_coefficient <= cfg_wdata[7:0];
      end
    end

    assign shadow_taps[8*k +: 8] = shadow_coefficient;
  end

  // HELD SET AND REQUEST TOGGLE
  // A cfg reset clears the toggle on its first edge and leaves the held set alone.
  // On every later edge of the reset the toggle is 1 and the held set is the
  // defaults, so the held set only ever changes together with a toggle flip, and
  // the crossing has a constant on both sides while both resets are active. The
  // commit term is qualified by the reset, since a COMMIT on the pins at the first
  // edge would otherwise load the defaults there.
  nsq_clock_gate held_gate (
    .clk        (clk_cfg),
    .enable     ((cfg_reset_n && access && commit_write) || (!cfg_reset_n && reset_seen)),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!cfg_reset_n) begin
      held_rail_en <= 4'hF;
      held_dither <= '0;
      held_taps <= DEFAULT_TAPS;
    end else begin
      held_rail_en <= shadow_rail_en;
      held_dither <= shadow_dither;
      held_taps <= shadow_taps;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      reset_seen <= 1'b1;
      if (reset_seen) begin
        request_toggle <= 1'b1;
      end else begin
        request_toggle <= 1'b0;
      end
    end else begin
      reset_seen <= 1'b0;
      if (access && commit_write) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // COMMIT CAPTURE ON CLK_CORE
  nsq_sync toggle_synchronizer (
    .clk(clk_core),
    .d  (request_toggle),
    .q  (toggle_sync)
  );

  assign capture = toggle_sync != capture_flag;

  // The flag resets to the inverse of the synchronized toggle, so the first edge out
  // of reset captures the committed set again.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      if (toggle_sync) begin
        capture_flag <= 1'b0;
      end else begin
        capture_flag <= 1'b1;
      end
    end else if (capture) begin
      capture_flag <= toggle_sync;
    end
  end

  nsq_clock_gate pending_gate (
    .clk        (clk_core),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_rail_en <= held_rail_en;
    pending_dither <= held_dither;
    pending_taps <= held_taps;
  end

  // ACTIVE SET OF THE INPUT STAGE
  nsq_clock_gate active_gate (
    .clk        (clk_core),
    .enable     (set_switch || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!core_reset_n) begin
      active_rail_en <= 4'h0;
    end else begin
      active_rail_en <= pending_rail_en;
    end
  end

  always_ff @(posedge active_clk) begin
    active_dither <= pending_dither;
    active_taps <= pending_taps;
  end

  // GROUP A SET
  nsq_clock_gate group_gate (
    .clk        (clk_core),
    .enable     (group_load || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!core_reset_n) begin
      group_rail_en <= 4'h0;
    end else begin
      group_rail_en <= active_rail_en;
    end
  end

  always_ff @(posedge group_clk) begin
    group_dither <= active_dither;
    group_taps <= active_taps;
  end

endmodule
