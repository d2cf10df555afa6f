// Beat count, group starts, read plans, emission addresses and overrun.
module nsq_sequencer
  import nsq_pkg::*;
(
  input  logic            clk_core,
  input  logic            core_reset_n,
  input  logic            scan_en,

  input  logic            accept,
  input  logic [3:0]      active_rail_en,
  input  logic [3:0]      group_rail_en,
  output logic [6:0]      beat_number,     // next beat, mod 128
  output logic            round_switch,    // next beat is 56R-1, or beat 0
  output logic            group_load,      // group A started on the edge before

  output logic            plan_valid,
  output logic            plan_group,      // 0 = A, 1 = B
  output logic [4:0]      plan_step,
  output logic            plan_zero,       // warm-up words of block 0
  output logic [3:0]      plan_lanes,
  output logic [7:0][6:0] plan_address,

  output logic [3:0]      collect_rails,

  output logic            emit_valid,
  output logic [6:0]      emit_address,
  output logic            emit_force,
  output logic [3:0]      emit_lanes,

  output logic            overrun
);

  localparam int LAST_BEAT_A = 27;
  localparam int LAST_BEAT_B = 55;
  localparam int FIRST_OUTPUT_OF_ROUND = NSQ_LATENCY_BEATS % NSQ_ROUND_BEATS;
  localparam int OVERRUN_RUN = 6;

  logic [5:0]      beat_in_round;
  logic [6:0]      accepted_count;
  logic            past_latency;
  logic [2:0]      run_length;
  logic            sixth_in_row;
  logic            mark_a;
  logic            mark_b;
  logic [1:0]      phase;

  logic            ready_a;
  logic            decide_a;
  logic            plan_a;
  logic            running_a;
  logic [4:0]      step_a;
  logic [6:0]      next_base_a;
  logic [6:0]      run_base_a;
  logic            started_a;
  logic            round_zero_a;
  logic [3:0]      rail_a;
  logic [3:0]      rail_a_previous;
  logic            start_a_clk;

  logic            ready_b;
  logic            decide_b;
  logic            plan_b;
  logic            running_b;
  logic [4:0]      step_b;
  logic [6:0]      next_base_b;
  logic [6:0]      run_base_b;
  logic [3:0]      rail_b;
  logic [3:0]      rail_b_previous;
  logic            start_b_clk;

  logic            plan_now;
  logic [4:0]      step;
  logic [6:0]      base;
  logic [7:0][2:0] slot_bank;
  logic [7:0][6:0] slot_address;
  logic [7:0][7:0] bank_slots;
  logic [7:0][6:0] bank_address;

  logic [3:0]      output_rails;
  logic            output_round_start;
  logic            accept_clk;

  // BEAT COUNT
  // The counters sit behind a gate taken straight from in_valid, so the late pin sees
  // one gate enable instead of the increment logic.
  nsq_clock_gate accept_gate (
    .clk        (clk_core),
    .enable     (accept || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (!core_reset_n) begin
      beat_number <= 7'd0;
      beat_in_round <= 6'd0;
      round_switch <= 1'b1;
      accepted_count <= 7'd0;
    end else begin
      beat_number <= beat_number + 7'd1;
      if (beat_in_round == 6'(NSQ_ROUND_BEATS - 1)) begin
        beat_in_round <= 6'd0;
      end else begin
        beat_in_round <= beat_in_round + 6'd1;
      end
      round_switch <= beat_in_round == 6'(NSQ_ROUND_BEATS - 2);
      if (!past_latency) begin
        accepted_count <= accepted_count + 7'd1;
      end
    end
  end

  assign past_latency = accepted_count == 7'(NSQ_LATENCY_BEATS);

  // RUN OF ACCEPTED BEATS
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      run_length <= 3'd0;
    end else if (!accept) begin
      run_length <= 3'd0;
    end else if (run_length != 3'(OVERRUN_RUN - 1)) begin
      run_length <= run_length + 3'd1;
    end
  end

  assign sixth_in_row = accept && run_length == 3'(OVERRUN_RUN - 1);

  // LAST BEATS OF THE GROUPS
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      mark_a <= 1'b0;
      mark_b <= 1'b0;
    end else begin
      mark_a <= accept && beat_in_round == 6'(LAST_BEAT_A);
      mark_b <= accept && beat_in_round == 6'(LAST_BEAT_B);
    end
  end

  // PHASE
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // GROUP STARTS
  // A decision two edges ahead of the first read lets the read plan and the bank
  // registers each take a full cycle, so group A decides at phase 2 and B at phase 3.
  // The decisions are registered from the cycle before, so that they can open the start
  // gates. A group never decides in the cycle before its phase, so ready needs no clear there.
  assign plan_a = decide_a || (running_a && !phase[0]);
  assign plan_b = decide_b || (running_b && phase[0]);

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      ready_a <= 1'b0;
      ready_b <= 1'b0;
      decide_a <= 1'b0;
      decide_b <= 1'b0;
      group_load <= 1'b0;
    end else begin
      ready_a <= (ready_a || mark_a) && !decide_a;
      ready_b <= (ready_b || mark_b) && !decide_b;
      decide_a <= phase == 2'd1 && (ready_a || mark_a || accept && beat_in_round == 6'(LAST_BEAT_A));
      decide_b <= phase == 2'd2 && (ready_b || mark_b || accept && beat_in_round == 6'(LAST_BEAT_B));
      group_load <= decide_a;
    end
  end

  nsq_clock_gate start_a_gate (
    .clk        (clk_core),
    .enable     (decide_a || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (start_a_clk)
  );

  nsq_clock_gate start_b_gate (
    .clk        (clk_core),
    .enable     (decide_b || !core_reset_n),
    .test_enable(scan_en),
    .gated_clk  (start_b_clk)
  );

  // GROUP A
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      running_a <= 1'b0;
      step_a <= 5'd0;
    end else if (decide_a) begin
      running_a <= 1'b1;
      step_a <= 5'd1;
    end else if (plan_a) begin
      step_a <= step_a + 5'd1;
      running_a <= step_a != 5'd31;
    end
  end

  always_ff @(posedge start_a_clk) begin
    if (!core_reset_n) begin
      next_base_a <= 7'd0;
      run_base_a <= 7'd0;
      started_a <= 1'b0;
      round_zero_a <= 1'b0;
      rail_a <= 4'h0;
      rail_a_previous <= 4'h0;
    end else begin
      next_base_a <= next_base_a + 7'(NSQ_ROUND_BEATS);
      run_base_a <= next_base_a;
      started_a <= 1'b1;
      round_zero_a <= !started_a;
      rail_a <= active_rail_en;
      rail_a_previous <= rail_a;
    end
  end

  // GROUP B
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      running_b <= 1'b0;
      step_b <= 5'd0;
    end else if (decide_b) begin
      running_b <= 1'b1;
      step_b <= 5'd1;
    end else if (plan_b) begin
      step_b <= step_b + 5'd1;
      running_b <= step_b != 5'd31;
    end
  end

  always_ff @(posedge start_b_clk) begin
    if (!core_reset_n) begin
      next_base_b <= 7'(NSQ_ROUND_BEATS / 2);
      run_base_b <= 7'd0;
      rail_b <= 4'h0;
      rail_b_previous <= 4'h0;
    end else begin
      next_base_b <= next_base_b + 7'(NSQ_ROUND_BEATS);
      run_base_b <= next_base_b;
      rail_b <= group_rail_en;
      rail_b_previous <= rail_b;
    end
  end

  // READ PLAN
  // Slot m reads word 28m - 4 + c of its group's first beat, so the bank of every
  // slot depends on m and c alone, and the address adds the group's base beat.
  assign plan_now = plan_a || plan_b;

  always_comb begin
    step = 5'd0;
    base = run_base_a;
    if (plan_b) begin
      base = decide_b ? next_base_b : run_base_b;
      step = decide_b ? 5'd0 : step_b;
    end else begin
      base = decide_a ? next_base_a : run_base_a;
      step = decide_a ? 5'd0 : step_a;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [9:0] word_offset;

    assign word_offset = 10'(28 * slot - 4) + 10'(step);
    assign slot_bank[slot] = word_offset[2:0] + {1'b0, word_offset[4:3]};
    assign slot_address[slot] = base + word_offset[9:3];
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [6:0] address;

    for (genvar slot = 0; slot < 8; slot++) begin : g_match
      assign bank_slots[bank][slot] = slot_bank[slot] == 3'(bank);
    end

    always_comb begin
      address = 7'd0;
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_bank[slot] == 3'(bank)) begin
          address = address | slot_address[slot];
        end
      end
    end

    assign bank_address[bank] = address;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= plan_now;
    end
  end

  always_ff @(posedge clk_core) begin
    if (plan_now) begin
      plan_group <= plan_b;
      plan_step <= step;
      plan_address <= bank_address;
      if (plan_b) begin
        plan_zero <= 1'b0;
        plan_lanes <= decide_b ? group_rail_en : rail_b;
      end else begin
        plan_zero <= (decide_a ? !started_a : round_zero_a) && step < 5'd4;
        plan_lanes <= decide_a ? active_rail_en : rail_a;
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

  // Every plan must read each bank for exactly one slot.
  for (genvar bank = 0; bank < 8; bank++) begin : g_read_check
    assert property (@(posedge clk_core) disable iff (!core_reset_n || reset_edges != 5'd16)
      !plan_now || (bank_slots[bank] != 8'd0 && (bank_slots[bank] & (bank_slots[bank] - 8'd1)) == 8'd0))
      else $error("input bank %0d read by %b", bank, bank_slots[bank]);
  end

  // RAILS OF THE GROUPS IN THE OUTPUT PATH
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      collect_rails <= 4'h0;
    end else begin
      collect_rails <= rail_a | rail_a_previous | rail_b | rail_b_previous;
    end
  end

  // EMISSION
  // The rail set of an output round is the one group B last started with. Every lane
  // loads on the round's first beat, so a rail turned off shows the code 8 it was written with.
  assign output_round_start = beat_in_round == 6'(FIRST_OUTPUT_OF_ROUND);

  always_ff @(posedge accept_clk) begin
    if (!core_reset_n) begin
      output_rails <= 4'h0;
    end else if (past_latency && output_round_start) begin
      output_rails <= rail_b;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      emit_valid <= 1'b0;
      emit_lanes <= 4'h0;
    end else begin
      emit_valid <= accept && past_latency;
      for (int rail = 0; rail < NSQ_RAILS; rail++) begin
        emit_lanes[rail] <= accept && past_latency &&
                            (output_rails[rail] || output_round_start || overrun || sixth_in_row);
      end
    end
  end

  always_ff @(posedge accept_clk) begin
    emit_address <= beat_number + 7'(128 - NSQ_LATENCY_BEATS);
    emit_force <= overrun || run_length == 3'(OVERRUN_RUN - 1);
  end

  // OVERRUN
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      overrun <= 1'b0;
    end else if (sixth_in_row || (decide_a && running_a) || (decide_b && running_b)) begin
      overrun <= 1'b1;
    end
  end

endmodule
