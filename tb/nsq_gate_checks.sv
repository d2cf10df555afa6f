module nsq_gate_checks #(
  parameter string UNIT  = "",
  parameter int    GATES = 1          // lane gates per rail
) (
  input logic                  clk_core,
  input logic                  core_reset_n,
  input logic [GATES-1:0][3:0] lane_enable,
  input logic [1:0]            polarization_enable
);

  bit      armed = 1'b0;     // a core reset has been seen
  bit      reported = 1'b0;
  longint  judged;
  longint  closed [2];
  longint  lane_loads [2];

  // NESTING
  // Out of reset, a lane gate may open only in a cycle in which the gate of its polarization
  // is open too. Both take their enables before the same edge.
  always @(posedge clk_core) begin
    if (!core_reset_n) begin
      armed = 1'b1;
    end else if (armed) begin
      judged++;
      for (int polarization = 0; polarization < 2; polarization++)
        if (!polarization_enable[polarization])
          closed[polarization]++;
      for (int gate = 0; gate < GATES; gate++) begin
        for (int rail = 0; rail < 4; rail++) begin
          if (lane_enable[gate][rail]) begin
            lane_loads[rail/2]++;
            if (!polarization_enable[rail/2] && !reported) begin
              $error("polarization gates of %s: lane gate %0d of rail %0d is open under a closed gate, cycle %0d",
                     UNIT, gate, rail, judged);
              reported = 1'b1;
            end
          end
        end
      end
    end
  end

  // SUMMARY
  // A run that never left a core reset has checked nothing and fails.
  final begin
    $display("NOTE polarization gates of %s: %0d cycles, X closed in %0d and Y in %0d, %0d X and %0d Y lane gate openings",
             UNIT, judged, closed[0], closed[1], lane_loads[0], lane_loads[1]);
    if (judged == 0)
      $error("polarization gates of %s: nothing was checked", UNIT);
  end

endmodule

bind nsq_in_stage nsq_gate_checks #(.UNIT("u_in_stage"), .GATES(1)) u_gate_checks (
  .clk_core           (clk_core),
  .core_reset_n       (core_reset_n),
  .lane_enable        (beat_lanes),
  .polarization_enable(polarization_enable)
);

bind nsq_feed nsq_gate_checks #(.UNIT("u_feed"), .GATES(32)) u_gate_checks (
  .clk_core           (clk_core),
  .core_reset_n       (core_reset_n),
  .lane_enable        ({read_lanes, capture_lanes, rotate_lanes, middle_lanes}),
  .polarization_enable(polarization_enable)
);

// The select gates of the collect take one enable per polarization, given here for both of its rails.
bind nsq_collect nsq_gate_checks #(.UNIT("u_collect"), .GATES(41)) u_gate_checks (
  .clk_core           (clk_core),
  .core_reset_n       (core_reset_n),
  .lane_enable        ({receive_enables, receive_lanes, middle_lanes, arrive_low_lanes, arrive_high_lanes,
                        write_lanes, {2{select_load[1]}}, {2{select_load[0]}}}),
  .polarization_enable(polarization_enable)
);

bind nsq_out_stage nsq_gate_checks #(.UNIT("u_out_stage"), .GATES(12)) u_gate_checks (
  .clk_core           (clk_core),
  .core_reset_n       (core_reset_n),
  .lane_enable        ({sram_lanes, capture_lanes, rotate_lanes}),
  .polarization_enable(polarization_enable)
);
