// Tile code halves to output words and the writes of the output banks.
module nsq_collect
  import nsq_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       core_reset_n,
  input  logic                       scan_en,

  input  logic [NSQ_TILES-1:0][31:0] code_data,
  input  logic [NSQ_TILES-1:0]       code_valid,
  input  logic [NSQ_TILES-1:0]       code_slot,
  input  logic [3:0]                 collect_rails,

  output logic [3:0]                 write_enable,
  output logic [3:0][6:0]            write_address,
  output logic [3:0][63:0]           write_data
);

  localparam int LAST_WORD = NSQ_USEFUL_WORDS - 1;

  logic                        high_a;
  logic                        high_b;
  logic [3:0]                  word_a;
  logic [3:0]                  word_b;
  logic [6:0]                  base_a;
  logic [6:0]                  base_b;
  logic                        port_high;
  logic [3:0]                  port_word;
  logic [6:0]                  port_base;
  logic                        fresh_a;           // word 0 of a block next
  logic                        fresh_b;
  logic                        port_fresh;
  logic [3:0]                  receive_rails;     // collect_rails one edge later
  logic [3:0]                  rail_dirty;        // lanes may hold a code other than 8
  logic [3:0]                  lanes_due;         // rails whose lanes load on the next edge
  logic [1:0]                  polarization_enable;
  logic [1:0]                  polarization_clk;

  logic                        receive_valid;
  logic                        receive_high;
  logic [3:0]                  receive_word;
  logic [6:0]                  receive_base;
  logic [7:0][3:0]             receive_enables;
  logic [7:0][3:0]             receive_lanes;
  logic                        middle_valid;
  logic                        middle_high;
  logic [3:0]                  middle_word;
  logic [6:0]                  middle_base;
  logic [7:0][3:0]             middle_lanes;
  logic [7:0][3:0]             arrive_low_lanes;
  logic [3:0][3:0]             arrive_high_lanes;
  logic [7:0][31:0]            arrive_half;
  logic [7:0][31:0]            low_half;
  logic [3:0][31:0]            odd_high_half;

  logic [7:0][1:0]             slot_bank;
  logic [7:0][6:0]             slot_address;
  logic [3:0][3:0]             even_slots;
  logic [3:0][3:0]             odd_slots;
  logic [3:0][6:0]             even_address;
  logic [3:0][6:0]             odd_address;
  logic                        plan_load;         // middle_valid && middle_high
  logic                        plan_clk;
  logic [1:0]                  select_load;       // the selects of a polarization load on the next edge
  logic [1:0]                  select_clk;
  logic [1:0]                  write_even;        // even_event for the lanes of a polarization
  logic [1:0][3:0][3:0]        even_select;
  logic [1:0][3:0][3:0]        odd_select;
  logic [3:0][6:0]             even_plan_address;
  logic [3:0][6:0]             odd_plan_address;
  logic                        even_event;
  logic [3:0]                  even_lanes;
  logic [3:0]                  write_load;
  logic [3:0][3:0]             write_lanes;

  // WORD TRACKING
  // Tile 0 stands for all tiles, which send the same half of the same word together.
  assign port_high = code_slot[0] ? high_b : high_a;
  assign port_word = code_slot[0] ? word_b : word_a;
  assign port_base = code_slot[0] ? base_b : base_a;
  assign port_fresh = code_slot[0] ? fresh_b : fresh_a;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      high_a <= 1'b0;
      fresh_a <= 1'b1;
      word_a <= 4'd0;
      base_a <= 7'd0;
    end else if (code_valid[0] && !code_slot[0]) begin
      high_a <= !high_a;
      if (high_a) begin
        fresh_a <= word_a == 4'(LAST_WORD);
        if (word_a == 4'(LAST_WORD)) begin
          word_a <= 4'd0;
          base_a <= base_a + 7'(NSQ_ROUND_BEATS);
        end else begin
          word_a <= word_a + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      high_b <= 1'b0;
      fresh_b <= 1'b1;
      word_b <= 4'd0;
      base_b <= 7'(NSQ_ROUND_BEATS / 2);
    end else if (code_valid[0] && code_slot[0]) begin
      high_b <= !high_b;
      if (high_b) begin
        fresh_b <= word_b == 4'(LAST_WORD);
        if (word_b == 4'(LAST_WORD)) begin
          word_b <= 4'd0;
          base_b <= base_b + 7'(NSQ_ROUND_BEATS);
        end else begin
          word_b <= word_b + 4'd1;
        end
      end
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

  assert property (@(posedge clk_core) disable iff (!core_reset_n || reset_edges != 5'd16)
    (code_valid == '0 || code_valid == '1) && (code_valid == '0 || code_slot == '0 || code_slot == '1))
    else $error("tiles out of lockstep: valid %b slot %b", code_valid, code_slot);

  // DISABLED RAIL RELOAD
  // The tiles send code 8 in every lane of a rail that no group in flight enables. Such a
  // rail's lanes load one first word of a block after a reset or after the rail leaves use,
  // which leaves code 8 in every stage, and then hold. The flag clears on the high half.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      receive_rails <= 4'h0;
      rail_dirty <= 4'hF;
    end else begin
      receive_rails <= collect_rails;
      rail_dirty <= receive_rails | (rail_dirty & ~{4{code_valid[0] && port_fresh && port_high}});
    end
  end

  // POLARIZATION GATES
  // One gate above every lane gate of each polarization. The receive gates take code_valid
  // straight from the tiles, so the enable covers every rail in use or dirty in this cycle and
  // the next, and the later stages by their lane enables of the next edge. No tile port enters
  // the enable. The enables reset to 1 because a dirty rail can load in the first cycle after
  // a reset.
  always_comb begin
    lanes_due = collect_rails | receive_rails | rail_dirty | even_lanes;
    for (int tile = 0; tile < NSQ_TILES; tile++) begin
      lanes_due = lanes_due | receive_lanes[tile] | middle_lanes[tile];
    end
  end

  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        polarization_enable[polarization] <= 1'b1;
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

  // RECEIVE, MIDDLE AND ARRIVAL STAGES
  // Lanes of rails that no group in flight enables hold still.
  for (genvar tile = 0; tile < NSQ_TILES; tile++) begin : g_tile
    for (genvar rail = 0; rail < NSQ_RAILS; rail++) begin : g_lane
      logic       fresh;
      logic       receive_enable;
      logic       receive_clk;
      logic       middle_clk;
      logic       arrive_clk;
      logic       low_clk;
      logic [7:0] receive_lane;
      logic [7:0] middle_lane;
      logic [7:0] arrive_lane;
      logic [7:0] low_lane;

      assign fresh = code_slot[tile] ? fresh_b : fresh_a;
      assign receive_enable = code_valid[tile] && (receive_rails[rail] || fresh && rail_dirty[rail]);
      assign receive_enables[tile][rail] = receive_enable;

      nsq_clock_gate receive_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (receive_enable || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (receive_clk)
      );

      always_ff @(posedge receive_clk) begin
        receive_lane <= {code_data[tile][16+4*rail +: 4], code_data[tile][4*rail +: 4]};
      end

      nsq_clock_gate middle_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (receive_lanes[tile][rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (middle_clk)
      );

      always_ff @(posedge middle_clk) begin
        middle_lane <= receive_lane;
      end

      nsq_clock_gate arrive_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (middle_lanes[tile][rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (arrive_clk)
      );

      always_ff @(posedge arrive_clk) begin
        arrive_lane <= middle_lane;
      end

      nsq_clock_gate low_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (arrive_low_lanes[tile][rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (low_clk)
      );

      always_ff @(posedge low_clk) begin
        low_lane <= arrive_lane;
      end

      assign arrive_half[tile][4*rail +: 4] = arrive_lane[3:0];
      assign arrive_half[tile][16+4*rail +: 4] = arrive_lane[7:4];
      assign low_half[tile][4*rail +: 4] = low_lane[3:0];
      assign low_half[tile][16+4*rail +: 4] = low_lane[7:4];

      // Odd slots are written one cycle after even ones, so their high half waits here.
      if (tile % 2 == 1) begin : g_odd
        logic       high_clk;
        logic [7:0] high_lane;

        nsq_clock_gate high_gate (
          .clk        (polarization_clk[rail/2]),
          .enable     (arrive_high_lanes[tile/2][rail] || !core_reset_n),
          .test_enable(scan_en),
          .gated_clk  (high_clk)
        );

        always_ff @(posedge high_clk) begin
          high_lane <= arrive_lane;
        end

        assign odd_high_half[tile/2][4*rail +: 4] = high_lane[3:0];
        assign odd_high_half[tile/2][16+4*rail +: 4] = high_lane[7:4];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      receive_valid <= 1'b0;
      middle_valid <= 1'b0;
      receive_lanes <= '0;
      middle_lanes <= '0;
      arrive_low_lanes <= '0;
      arrive_high_lanes <= '0;
    end else begin
      receive_valid <= code_valid[0];
      middle_valid <= receive_valid;
      receive_lanes <= receive_enables;
      middle_lanes <= receive_lanes;
      arrive_low_lanes <= middle_high ? '0 : middle_lanes;
      for (int pair = 0; pair < 4; pair++) begin
        arrive_high_lanes[pair] <= middle_high ? middle_lanes[2*pair+1] : 4'h0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (code_valid[0]) begin
      receive_high <= port_high;
      receive_word <= port_word;
      receive_base <= port_base;
    end
  end

  always_ff @(posedge clk_core) begin
    if (receive_valid) begin
      middle_high <= receive_high;
      middle_word <= receive_word;
      middle_base <= receive_base;
    end
  end

  // WRITE PLAN
  // Useful word k of slot m sits at 14m + k past the group's first output word, which
  // fixes its bank, so even slots and odd slots each fill the four banks.
  for (genvar tile = 0; tile < NSQ_TILES; tile++) begin : g_slot
    logic [6:0] word_offset;

    assign word_offset = 7'(14 * tile) + 7'(middle_word);
    assign slot_bank[tile] = word_offset[1:0] + word_offset[3:2];
    assign slot_address[tile] = middle_base + 7'(word_offset[6:2]);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_plan
    logic [6:0] even;
    logic [6:0] odd;

    for (genvar pair = 0; pair < 4; pair++) begin : g_match
      assign even_slots[bank][pair] = slot_bank[2*pair] == 2'(bank);
      assign odd_slots[bank][pair] = slot_bank[2*pair+1] == 2'(bank);
    end

    always_comb begin
      even = 7'd0;
      odd = 7'd0;
      for (int pair = 0; pair < 4; pair++) begin
        if (slot_bank[2*pair] == 2'(bank)) begin
          even = even | slot_address[2*pair];
        end
        if (slot_bank[2*pair+1] == 2'(bank)) begin
          odd = odd | slot_address[2*pair+1];
        end
      end
    end

    assign even_address[bank] = even;
    assign odd_address[bank] = odd;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      plan_load <= 1'b0;
    end else begin
      plan_load <= receive_valid && receive_high;
    end
  end

  nsq_clock_gate plan_gate (
    .clk        (clk_core),
    .enable     (plan_load || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    even_plan_address <= even_address;
    odd_plan_address <= odd_address;
  end

  // WRITE SELECTS
  // Each polarization keeps its own copy of the word selects and of even_event, loaded only for
  // a word that its write lanes take, so the write mux of a disabled polarization holds still.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      select_load <= 2'b00;
      write_even <= 2'b00;
    end else begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        select_load[polarization] <= receive_valid && receive_high && |receive_lanes[0][2*polarization +: 2];
      end
      write_even <= select_load;
    end
  end

  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_select
    nsq_clock_gate select_gate (
      .clk        (polarization_clk[polarization]),
      .enable     (select_load[polarization] || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (select_clk[polarization])
    );

    always_ff @(posedge select_clk[polarization]) begin
      even_select[polarization] <= even_slots;
      odd_select[polarization] <= odd_slots;
    end
  end

  // Every write cycle must give each bank exactly one word.
  for (genvar bank = 0; bank < 4; bank++) begin : g_write_check
    assert property (@(posedge clk_core) disable iff (!core_reset_n || reset_edges != 5'd16)
      !(middle_valid && middle_high) ||
        (even_slots[bank] != 4'd0 && (even_slots[bank] & (even_slots[bank] - 4'd1)) == 4'd0 &&
         odd_slots[bank] != 4'd0 && (odd_slots[bank] & (odd_slots[bank] - 4'd1)) == 4'd0))
      else $error("output bank %0d written by even %b odd %b", bank, even_slots[bank], odd_slots[bank]);
  end

  // WRITE REGISTERS
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      even_event <= 1'b0;
      even_lanes <= 4'h0;
      write_load <= 4'h0;
      write_enable <= 4'h0;
      write_lanes <= '0;
    end else begin
      even_event <= middle_valid && middle_high;
      even_lanes <= (middle_valid && middle_high) ? middle_lanes[0] : 4'h0;
      write_load <= {4{(middle_valid && middle_high) || even_event}};
      write_enable <= write_load;
      write_lanes <= {4{even_lanes | ((middle_valid && middle_high) ? middle_lanes[0] : 4'h0)}};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic             address_clk;
    logic [1:0][63:0] word;
    logic [6:0]       address;
    logic [6:0]       address_q;

    assign address = even_event ? even_plan_address[bank] : odd_plan_address[bank];

    for (genvar polarization = 0; polarization < 2; polarization++) begin : g_select
      logic [63:0] selected;

      always_comb begin
        selected = 64'd0;
        for (int pair = 0; pair < 4; pair++) begin
          if (write_even[polarization] && even_select[polarization][bank][pair]) begin
            selected = selected | {arrive_half[2*pair], low_half[2*pair]};
          end
          if (!write_even[polarization] && odd_select[polarization][bank][pair]) begin
            selected = selected | {odd_high_half[pair], low_half[2*pair+1]};
          end
        end
      end

      assign word[polarization] = selected;
    end

    nsq_clock_gate address_gate (
      .clk        (clk_core),
      .enable     (write_load[bank] || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= address;
    end

    assign write_address[bank] = address_q;

    for (genvar rail = 0; rail < NSQ_RAILS; rail++) begin : g_lane
      logic        lane_clk;
      logic [15:0] lane;

      nsq_clock_gate lane_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (write_lanes[bank][rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane <= {word[rail/2][48+4*rail +: 4], word[rail/2][32+4*rail +: 4], word[rail/2][16+4*rail +: 4],
                 word[rail/2][4*rail +: 4]};
      end

      assign write_data[bank][4*rail +: 4] = lane[3:0];
      assign write_data[bank][16+4*rail +: 4] = lane[7:4];
      assign write_data[bank][32+4*rail +: 4] = lane[11:8];
      assign write_data[bank][48+4*rail +: 4] = lane[15:12];
    end
  end

endmodule
