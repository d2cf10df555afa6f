module nsq_commit_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // SPECIFICATION FIGURES
  localparam int LATENCY = 100;
  localparam int ROUND = 56;
  localparam int OUTPUT_LAG = 6;
  localparam int CORE_RESET_MIN = 32;
  localparam int CFG_RESET_MIN = 8;
  localparam int FIRST_ACCEPTING_EDGE = 11;  // counting the first edge after the rise as 1
  localparam int BOUNDARY_AFTER_EDGE = 6;    // beat 55 accepted on the 6th core edge after COMMIT edge + 3
  localparam int SERVED_AFTER_RELEASE = 4;   // cfg_req held through a cfg reset is served at n_c + 4
  localparam longint CFG_PERIOD_PS = 5000;
  localparam longint CFG_OFFSET_PS = 1371;   // odd, while core edges fall on even picoseconds
  localparam logic [255:0] ALL_MID = {64{4'h8}};

  localparam logic [7:0] ADDR_RAIL_EN = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;

  // RUN PLAN
  localparam int ROUNDS_CHECKED = 3;
  localparam int CHECKED_BEATS = ROUNDS_CHECKED * ROUND;
  localparam int TOTAL_BEATS = CHECKED_BEATS + LATENCY;
  localparam int PAUSE_BEAT = ROUND + 4;     // input waits here until the defaults are committed
  localparam int CFG_WAIT_LIMIT = 16;
  localparam int STATUS_POLL_LIMIT = 40;
  localparam longint WATCHDOG_PS = 20_000_000;

  // PORTS
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic in_valid;
  logic [511:0] in_data;
  logic out_valid;
  logic [255:0] out_data;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [67:0] scan_in;
  logic [67:0] scan_out;

  nsq_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VERDICT
  event never;
  int second_commit;         // cfg edge after the COMMIT edge that first samples the second COMMIT
  int pass;                  // 0 for the reference, 1 for the cfg reset

  function automatic string pass_name();
    return pass == 0 ? "in the reference run" : "after the cfg reset";
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s (second COMMIT from edge +%0d)", message, second_commit);
    $finish;
    @(never);
  endtask

  // SETS
  // Words in register order: RAIL_EN, DITHER, COEF_1 to COEF_6. COEF_k above the built order is ignored.
  typedef logic [7:0][31:0] set_t;
  set_t first_set;           // round 0, X and Y in-phase rails off
  set_t tested_set;          // round 1, quadrature rails off
  set_t default_set;         // round 2

  typedef logic [7:0] taps_t [6];

  function automatic set_t make_set(input logic [3:0] rail_en, input logic [31:0] dither, input taps_t taps);
    set_t set;
    set[0] = 32'(rail_en);
    set[1] = dither;
    for (int k = 0; k < 6; k++)
      set[2 + k] = 32'(taps[k]);
    return set;
  endfunction

  function automatic logic [7:0] word_address(input int word);
    return word < 2 ? 8'(ADDR_RAIL_EN + word) : 8'(8'h08 + word - 2);
  endfunction

  // STIMULUS
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] beat_data(input int beat);
    logic [511:0] value;
    for (int i = 0; i < 8; i++)
      value[64*i +: 64] = mix(64'(8 * beat + i));
    return value;
  endfunction

  // CLOCKS
  real period_ps;
  longint core_edge;         // rising edges of clk_core so far
  longint cfg_edge;
  longint core_edge_at_cfg_rise;

  function automatic longint core_half_ps(input longint half);
    return 2 * longint'($rtoi(real'(half) * period_ps / 4.0 + 0.5));
  endfunction

  function automatic longint cfg_rise_ps(input longint edge_number);
    return CFG_OFFSET_PS + (edge_number - 1) * CFG_PERIOD_PS;
  endfunction

  function automatic longint core_edges_before(input longint time_ps);
    longint count;
    count = longint'($rtoi(real'(time_ps) / period_ps)) - 2;
    if (count < 0)
      count = 0;
    while (core_half_ps(2 * (count + 1)) < time_ps)
      count++;
    return count;
  endfunction

  task automatic wait_until_ps(input longint target);
    if (target > longint'($time))
      #(target - longint'($time));
  endtask

  task automatic core_clock();
    forever begin
      wait_until_ps(core_half_ps(2 * (core_edge + 1)));
      core_edge = core_edge + 1;
      clk_core = 1'b1;
      wait_until_ps(core_half_ps(2 * core_edge + 1));
      clk_core = 1'b0;
    end
  endtask

  task automatic cfg_clock();
    forever begin
      wait_until_ps(cfg_rise_ps(cfg_edge + 1));
      cfg_edge = cfg_edge + 1;
      core_edge_at_cfg_rise = core_edge;
      clk_cfg = 1'b1;
      wait_until_ps(cfg_rise_ps(cfg_edge) + CFG_PERIOD_PS / 2);
      clk_cfg = 1'b0;
    end
  endtask

  // CORE MONITOR
  // Inputs are driven after the falling edge and sampled at the rising edge, and the outputs that a rising edge
  // produced are judged at the next falling edge.
  bit core_started;
  bit core_in_reset;
  bit checking;
  longint release_edge;      // first edge that samples rst_core_n high
  int accepted_beats;
  longint boundary_edge;     // edge that accepted beat 55
  bit due [8];
  int due_line [8];
  logic [255:0] out_hold;
  int checked;
  logic [255:0] reference_beats [CHECKED_BEATS];

  function automatic string rail_name(input int rail);
    case (rail)
      0: return "XI";
      1: return "XQ";
      2: return "YI";
      default: return "YQ";
    endcase
  endfunction

  // The first lane that differs.
  function automatic string beat_difference(input logic [255:0] got, input logic [255:0] expected);
    string text;
    text = "no lane differs";
    for (int lane = 63; lane >= 0; lane--)
      if (got[4*lane +: 4] !== expected[4*lane +: 4])
        text = $sformatf("sample %0d rail %s code %h, expected %h", lane / 4, rail_name(lane % 4), got[4*lane +: 4],
                         expected[4*lane +: 4]);
    return text;
  endfunction

  always @(posedge clk_core) begin
    longint k;
    int beat;
    k = core_edge;

    // RESET
    if (rst_core_n !== 1'b1) begin
      core_started = 1;
      core_in_reset = 1;
      checking = 0;
      accepted_beats = 0;
      out_hold = ALL_MID;
      for (int i = 0; i < 8; i++)
        due[i] = 0;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      checking = 1;
      release_edge = k;
    end

    // ACCEPTANCE
    if (checking && in_valid) begin
      if (k - release_edge + 1 < FIRST_ACCEPTING_EDGE)
        fail($sformatf("bench: in_valid high on edge %0d after the core reset", k - release_edge + 1));
      beat = accepted_beats;
      if (in_data !== beat_data(beat))
        fail($sformatf("bench: driver and monitor disagree on input beat %0d", beat));
      if (beat == ROUND - 1)
        boundary_edge = k;
      if (beat >= LATENCY) begin
        due[(k + OUTPUT_LAG) % 8] = 1;
        due_line[(k + OUTPUT_LAG) % 8] = beat - LATENCY;
      end
      accepted_beats++;
    end
  end

  always @(negedge clk_core) begin
    longint k;
    int line;
    k = core_edge;
    if (checking) begin
      if ($isunknown(out_valid) || $isunknown(out_data))
        fail($sformatf("out_valid or out_data unknown after edge %0d %s", k, pass_name()));
      if (out_valid !== due[k % 8])
        fail($sformatf("out_valid is %b after edge %0d %s, expected %b", out_valid, k, pass_name(), due[k % 8]));
      if (due[k % 8]) begin
        line = due_line[k % 8];
        if (line < CHECKED_BEATS) begin
          if (pass == 0)
            reference_beats[line] = out_data;
          else if (out_data !== reference_beats[line])
            fail($sformatf("output beat %0d (round %0d) after the cfg reset: %s, as in the reference run", line,
                           line / ROUND, beat_difference(out_data, reference_beats[line])));
          checked++;
        end
        out_hold = out_data;
      end else if (out_data !== out_hold) begin
        fail($sformatf("out_data changed after edge %0d without out_valid %s", k, pass_name()));
      end
    end
    due[k % 8] = 0;
  end

  // CORE DRIVER
  int next_beat;
  int valid_run;

  task automatic core_cycle(input logic valid, input logic [511:0] data);
    @(negedge clk_core);
    in_valid = valid;
    in_data = data;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      core_cycle(1'b0, ~beat_data(int'(core_edge)));
    valid_run = 0;
  endtask

  // Five beats in six.
  task automatic drive_beat();
    if (valid_run == 5)
      idle(1);
    core_cycle(1'b1, beat_data(next_beat));
    next_beat++;
    valid_run++;
  endtask

  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    in_valid = 1'b0;
    repeat (CORE_RESET_MIN)
      @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    next_beat = 0;
    valid_run = 0;
  endtask

  // CFG DRIVER
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (waited > CFG_WAIT_LIMIT)
        fail($sformatf("cfg_ack never rose for address %h %s", address, pass_name()));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    release_request();
  endtask

  task automatic release_request();
    cfg_req = 1'b0;
    for (int i = 0; cfg_ack !== 1'b0; i++) begin
      if (i == CFG_WAIT_LIMIT)
        fail($sformatf("cfg_ack never fell %s", pass_name()));
      @(negedge clk_cfg);
    end
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic program_set(input set_t set);
    for (int w = 0; w < 8; w++)
      cfg_write(word_address(w), set[w]);
  endtask

  task automatic wait_commit_done();
    logic [31:0] status;
    for (int polls = 0; polls < STATUS_POLL_LIMIT; polls++) begin
      cfg_access(1'b0, ADDR_STATUS, 32'h0, status);
      if (status[0])
        fail($sformatf("STATUS shows overrun under a legal cadence %s", pass_name()));
      if (status[1])
        return;
    end
    fail($sformatf("commit done never returned %s", pass_name()));
  endtask

  task automatic request_commit();
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = ADDR_COMMIT;
    cfg_wdata = 32'h1;
  endtask

  task automatic cfg_reset();
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (CFG_RESET_MIN)
      @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  // SEQUENCE
  bit cfg_ready;
  bit cfg_done;
  longint commit_edge;       // tau, the cfg edge of the COMMIT of the tested set
  longint planned_boundary;
  longint observed_boundary;
  longint cfg_release_edge;  // n_c
  longint served_edge;

  // The COMMIT edge is placed so that the 6th core edge after its third successor is at or after the slot of
  // beat 55 in a plain five-in-six cadence from beat 0. The input then idles up to that edge.
  task automatic plan_boundary();
    longint regular_edge;
    longint candidate;
    regular_edge = core_edge + 1 + (ROUND - 1) + (ROUND - 1) / 5;
    candidate = cfg_edge + 3;
    while (core_edges_before(cfg_rise_ps(candidate + 3)) + BOUNDARY_AFTER_EDGE < regular_edge)
      candidate++;
    planned_boundary = core_edges_before(cfg_rise_ps(candidate + 3)) + BOUNDARY_AFTER_EDGE;
    commit_edge = candidate;
  endtask

  task automatic core_side();
    while (!cfg_ready)
      idle(1);

    // ROUND 0 AND THE BOUNDARY
    drive_beat();
    plan_boundary();
    while (next_beat < ROUND - 1)
      drive_beat();
    if (core_edge + 2 > planned_boundary)
      fail("bench: beat 54 was accepted too late for the planned boundary");
    while (core_edge + 2 < planned_boundary)
      idle(1);
    drive_beat();

    // PAUSE FOR THE DEFAULTS
    while (next_beat < PAUSE_BEAT)
      drive_beat();
    while (!cfg_done)
      idle(1);

    // ROUNDS 1 AND 2 OUT
    while (next_beat < TOTAL_BEATS)
      drive_beat();
    idle(OUTPUT_LAG + 4);
  endtask

  task automatic cfg_side();
    logic [31:0] ignored;

    // ROUND 0 SET, TESTED SET IN THE SHADOW
    program_set(first_set);
    cfg_write(ADDR_COMMIT, 32'h1);
    wait_commit_done();
    program_set(tested_set);
    cfg_ready = 1;

    // COMMIT OF THE TESTED SET
    wait (commit_edge != 0);
    @(negedge clk_cfg);
    if (cfg_edge >= commit_edge - 1)
      fail("bench: the planned COMMIT edge has passed");
    while (cfg_edge != commit_edge - 1)
      @(negedge clk_cfg);
    request_commit();
    @(negedge clk_cfg);
    if (cfg_ack !== 1'b1)
      fail($sformatf("the COMMIT on cfg edge %0d was not acknowledged %s", commit_edge, pass_name()));
    cfg_req = 1'b0;

    // CFG RESET ACROSS THE NEXT 8 EDGES
    if (pass == 1)
      fork
        begin
          rst_cfg_n = 1'b0;
          repeat (CFG_RESET_MIN)
            @(posedge clk_cfg);
          @(negedge clk_cfg);
          rst_cfg_n = 1'b1;
          cfg_release_edge = cfg_edge + 1;
        end
      join_none

    // SECOND COMMIT
    for (int offset = 1; offset <= 3; offset++) begin
      if (offset == second_commit)
        request_commit();
      @(negedge clk_cfg);
      if (offset < 3 && cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack high after cfg edge COMMIT + %0d %s", offset, pass_name()));
    end
    observed_boundary = core_edge_at_cfg_rise + BOUNDARY_AFTER_EDGE;

    // The reference run also shows that commit done reads 1 at COMMIT + 3, which the cfg reset run relies on.
    if (pass == 0) begin
      if (cfg_ack !== 1'b1)
        fail("bench: the second COMMIT was not performed on cfg edge COMMIT + 3 in the reference run");
      served_edge = cfg_edge;
      release_request();
      program_set(default_set);
      cfg_write(ADDR_COMMIT, 32'h1);
    end else begin
      // n_c is the first edge after the rise of rst_cfg_n or the one after it, so either of two edges may serve.
      for (int i = 0; cfg_ack !== 1'b1 && i <= CFG_WAIT_LIMIT; i++)
        @(negedge clk_cfg);
      served_edge = cfg_edge;
      if (cfg_ack !== 1'b1 || cfg_release_edge == 0 || served_edge < cfg_release_edge + SERVED_AFTER_RELEASE
          || served_edge > cfg_release_edge + SERVED_AFTER_RELEASE + 1)
        fail($sformatf("the COMMIT held through the cfg reset was %s on cfg edge COMMIT + %0d, expected + %0d or + %0d",
                       cfg_ack === 1'b1 ? "served" : "still waiting", served_edge - commit_edge,
                       CFG_RESET_MIN + 1 + SERVED_AFTER_RELEASE, CFG_RESET_MIN + 2 + SERVED_AFTER_RELEASE));
      release_request();
    end
    wait_commit_done();
    cfg_done = 1;
  endtask

  // RUN
  task automatic both_resets();
    fork
      cfg_reset();
      core_reset();
    join
  endtask

  task automatic run();
    for (pass = 0; pass < 2; pass++) begin
      cfg_ready = 0;
      cfg_done = 0;
      commit_edge = 0;
      cfg_release_edge = 0;
      boundary_edge = 0;
      checked = 0;
      both_resets();
      fork
        core_side();
        cfg_side();
      join

      if (checked != CHECKED_BEATS)
        fail($sformatf("%0d output beats checked %s, expected %0d", checked, pass_name(), CHECKED_BEATS));
      if (boundary_edge != observed_boundary || boundary_edge != planned_boundary)
        fail($sformatf("bench: beat 55 accepted on core edge %0d, not the 6th after cfg edge COMMIT + 3 (%0d)",
                       boundary_edge, observed_boundary));
      if (pass == 0)
        check_reference_rails();
      $display("NOTE %s: COMMIT on cfg edge %0d, beat 55 on core edge %0d, second COMMIT served on cfg edge %0d",
               pass == 0 ? "reference" : "cfg reset", commit_edge, boundary_edge, served_edge);
    end
    $display("NOTE %0d output beats after the cfg reset equal the reference, rounds 0 to %0d", CHECKED_BEATS,
             ROUNDS_CHECKED - 1);
    $display("BENCH PASS");
    $finish;
  endtask

  // A rail disabled in a round's set carries code 8 in every lane of the round, and an enabled one cannot with
  // this input. The reference run is held to the rail enables of its three sets, so that equality with it means
  // the tested set in round 1 and the defaults in round 2.
  task automatic check_reference_rails();
    bit all_mid;
    logic [3:0] enables;
    for (int round = 0; round < ROUNDS_CHECKED; round++) begin
      enables = round == 0 ? first_set[0][3:0] : round == 1 ? tested_set[0][3:0] : default_set[0][3:0];
      for (int rail = 0; rail < 4; rail++) begin
        all_mid = 1;
        for (int line = ROUND * round; line < ROUND * (round + 1); line++)
          for (int sample = 0; sample < 16; sample++)
            if (reference_beats[line][4*(4*sample+rail) +: 4] !== 4'h8)
              all_mid = 0;
        if (all_mid == enables[rail])
          fail($sformatf("reference run: rail %s in round %0d is %s, but RAIL_EN is %h", rail_name(rail), round,
                         all_mid ? "all code 8" : "not all code 8", enables));
      end
    end
  endtask

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    if (!$value$plusargs("second_commit=%d", second_commit))
      second_commit = 2;
    period_ps = period_ns * 1000.0;
    first_set = make_set(4'hA, 32'h0C001900, '{8'h50, 8'hD8, 8'h14, 8'hF8, 8'h04, 8'hFE});
    tested_set = make_set(4'h5, 32'h3F34291E, '{8'hC4, 8'h20, 8'hF4, 8'h06, 8'hFD, 8'h01});
    default_set = make_set(4'hF, 32'h0, '{8'h40, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    core_edge = 0;
    cfg_edge = 0;
    core_edge_at_cfg_rise = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_started = 0;
    core_in_reset = 0;
    checking = 0;
    release_edge = 0;
    accepted_beats = 0;
    boundary_edge = 0;
    out_hold = ALL_MID;
    checked = 0;
    for (int i = 0; i < 8; i++) begin
      due[i] = 0;
      due_line[i] = 0;
    end
    next_beat = 0;
    valid_run = 0;
    pass = 0;
    cfg_ready = 0;
    cfg_done = 0;
    commit_edge = 0;
    planned_boundary = 0;
    observed_boundary = 0;
    cfg_release_edge = 0;
    served_edge = 0;
    if (second_commit != 2 && second_commit != 3)
      fail($sformatf("+second_commit=%0d, expected 2 or 3", second_commit));
    fork
      core_clock();
      cfg_clock();
      run();
      begin
        #(WATCHDOG_PS);
        fail($sformatf("watchdog at %0t", $time));
      end
    join_none
  end

endmodule
