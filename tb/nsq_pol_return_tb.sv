module nsq_pol_return_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // SPECIFICATION FIGURES
  localparam int LATENCY = 100;
  localparam int ROUND = 56;
  localparam int OUTPUT_LAG = 6;
  localparam int CORE_RESET_MIN = 32;
  localparam int CFG_RESET_MIN = 8;
  localparam int IGNORED_EDGES = 9;          // edges 1 to 9 after the rise, and edge 10 may go either way
  localparam int COMMIT_CAPTURE_LAST = 4;    // capture on the 3rd or 4th core edge after the COMMIT edge
  localparam longint CFG_PERIOD_PS = 5000;
  localparam longint CFG_OFFSET_PS = 1371;   // odd, while core edges fall on even picoseconds
  localparam logic [255:0] ALL_MID = {64{4'h8}};
  localparam logic [511:0] INPUT_SENTINEL = {8{64'h0123456789abcdef}};
  localparam logic [255:0] OUTPUT_SENTINEL = {4{64'hfedcba9876543210}};

  localparam logic [7:0] ADDR_RAIL_EN = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;

  // RUN PLAN
  localparam int CASE_BEATS = 168;
  localparam int STRETCH_BEATS = ROUND + LATENCY;
  localparam int FLUSH_BEATS = LATENCY;
  localparam int COMMIT_AFTER_BEAT = 24;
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
  int reset_cycles;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (core reset of %0d cycles)", message, reset_cycles);
    $finish;
    @(never);
  endtask

  logic [63:0] random_state;

  function automatic logic [511:0] junk_beat();
    logic [511:0] value;
    for (int i = 0; i < 8; i++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      value[64*i +: 64] = random_state;
    end
    return value;
  endfunction

  // CLOCKS
  real period_ps;
  longint core_edge;       // rising edges of clk_core so far
  longint cfg_edge;
  longint core_edge_at_cfg_rise;

  function automatic longint core_half_ps(input longint half);
    return 2 * longint'($rtoi(real'(half) * period_ps / 4.0 + 0.5));
  endfunction

  task automatic wait_until_ps(input longint target);
    if (target > longint'($time))
      #(target - longint'($time));
  endtask

  initial begin
    clk_core = 1'b0;
    core_edge = 0;
    wait (period_ps > 0.0);
    forever begin
      wait_until_ps(core_half_ps(2 * (core_edge + 1)));
      core_edge = core_edge + 1;
      clk_core = 1'b1;
      wait_until_ps(core_half_ps(2 * core_edge + 1));
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    cfg_edge = 0;
    forever begin
      wait_until_ps(CFG_OFFSET_PS + cfg_edge * CFG_PERIOD_PS);
      cfg_edge = cfg_edge + 1;
      core_edge_at_cfg_rise = core_edge;
      clk_cfg = 1'b1;
      wait_until_ps(CFG_OFFSET_PS + (cfg_edge - 1) * CFG_PERIOD_PS + CFG_PERIOD_PS / 2);
      clk_cfg = 1'b0;
    end
  end

  // CASE VECTORS
  logic [511:0] case_input [CASE_BEATS];
  logic [255:0] case_output [CASE_BEATS];
  logic [31:0] case_words [19];
  logic [7:0][31:0] set_before;   // RAIL_EN, DITHER, COEF_1 .. COEF_6
  logic [7:0][31:0] set_after;

  task automatic load_case();
    case_input[CASE_BEATS - 1] = INPUT_SENTINEL;
    case_output[CASE_BEATS - 1] = OUTPUT_SENTINEL;
    for (int i = 0; i < 19; i++)
      case_words[i] = 32'hA5A5A5A5;
    $readmemh("tests/cases/pol_return/in.hex", case_input);
    $readmemh("tests/cases/pol_return/out.hex", case_output);
    $readmemh("tests/cases/pol_return/sets.hex", case_words);
    if (case_input[CASE_BEATS - 1] === INPUT_SENTINEL || case_output[CASE_BEATS - 1] === OUTPUT_SENTINEL)
      fail($sformatf("tests/cases/pol_return holds fewer than %0d beats", CASE_BEATS));
    if (case_words[0] !== 32'd0 || case_words[1] !== 32'h3 || case_words[9] !== 32'd1 || case_words[10] !== 32'hF
        || case_words[18] !== 32'hFFFFFFFF)
      fail("tests/cases/pol_return/sets.hex is not RAIL_EN 3 from round 0 and F from round 1");
    for (int w = 0; w < 8; w++) begin
      set_before[w] = case_words[1 + w];
      set_after[w] = case_words[10 + w];
    end
  endtask

  function automatic logic [511:0] beat_data(input int beat);
    return beat < CASE_BEATS ? case_input[beat] : '0;
  endfunction

  function automatic logic [7:0] word_address(input int word);
    return word < 2 ? 8'(ADDR_RAIL_EN + word) : 8'(8'h08 + word - 2);
  endfunction

  // CORE MONITOR
  // Inputs are driven after the falling edge, sampled here at the rising edge, and the outputs that the
  // rising edge produced are judged at the next falling edge.
  int part;                  // 1 for the first stretch, 2 for the case after the second core reset
  bit core_started;
  bit core_in_reset;
  longint core_check_from;
  longint core_release_edge;
  int accepted_beats;
  longint beat_zero_edge;
  longint round_one_edge;    // edge that accepts beat 55, whose pending set is round 1's
  bit due [8];
  int due_line [8];
  int due_beat [8];
  logic [255:0] out_hold;
  int checked [3];

  function automatic string rail_name(input int rail);
    case (rail)
      0: return "XI";
      1: return "XQ";
      2: return "YI";
      default: return "YQ";
    endcase
  endfunction

  // The first lane that differs, with the round and block slot of its sample.
  function automatic string beat_difference(input int line, input logic [255:0] got, input logic [255:0] expected);
    string text;
    int sample;
    int block;
    text = "no lane differs";
    for (int lane = 63; lane >= 0; lane--)
      if (got[4*lane +: 4] !== expected[4*lane +: 4]) begin
        sample = 16 * line + lane / 4;
        block = sample / ROUND;
        text = $sformatf("sample %0d rail %s (round %0d, slot %0d) code %h, expected %h", lane / 4, rail_name(lane % 4),
                         block / 16, block % 16, got[4*lane +: 4], expected[4*lane +: 4]);
      end
    return text;
  endfunction

  always @(posedge clk_core) begin
    longint k;
    int beat;
    k = core_edge;

    // RESET
    if (rst_core_n !== 1'b1) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_started = 1;
        core_check_from = k + 2;
        out_hold = ALL_MID;
        accepted_beats = 0;
        for (int i = 0; i < 8; i++)
          due[i] = 0;
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_release_edge = k;
    end

    // ACCEPTANCE
    if (core_started && !core_in_reset && k == core_release_edge + IGNORED_EDGES && in_valid)
      fail($sformatf("bench: in_valid high at edge 10 after the core reset, which may or may not accept"));
    if (core_started && !core_in_reset && k > core_release_edge + IGNORED_EDGES && in_valid) begin
      beat = accepted_beats;
      if (in_data !== beat_data(beat))
        fail($sformatf("bench: driver and monitor disagree on input beat %0d of part %0d", beat, part));
      if (beat == 0)
        beat_zero_edge = k;
      if (beat == ROUND - 1)
        round_one_edge = k;
      if (beat >= LATENCY) begin
        due[(k + OUTPUT_LAG) % 8] = 1;
        due_line[(k + OUTPUT_LAG) % 8] = beat - LATENCY;
        due_beat[(k + OUTPUT_LAG) % 8] = beat;
      end
      accepted_beats++;
    end
  end

  always @(negedge clk_core) begin
    longint k;
    int line;
    k = core_edge;
    if (core_started && k >= core_check_from) begin
      if ($isunknown(out_valid) || $isunknown(out_data))
        fail($sformatf("out_valid or out_data unknown after edge %0d", k));
      if (out_valid !== due[k % 8])
        fail($sformatf("out_valid is %b after edge %0d of part %0d, expected %b", out_valid, k, part, due[k % 8]));
      if (due[k % 8]) begin
        line = due_line[k % 8];
        if (out_data !== case_output[line])
          fail($sformatf("output beat %0d of pol_return in part %0d (with input beat %0d, edge %0d): %s", line, part,
                         due_beat[k % 8], k, beat_difference(line, out_data, case_output[line])));
        out_hold = case_output[line];
        checked[part]++;
      end else if (out_data !== out_hold) begin
        fail($sformatf("out_data changed after edge %0d without out_valid", k));
      end
    end
    due[k % 8] = 0;
  end

  // CORE DRIVER
  int cadence;
  int next_beat;

  task automatic core_cycle(input logic reset_n, input logic valid, input logic [511:0] data);
    @(negedge clk_core);
    rst_core_n = reset_n;
    in_valid = valid;
    in_data = data;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      core_cycle(1'b1, 1'b0, junk_beat());
  endtask

  // Five beats in six, starting with a run of five.
  task automatic play(input int count);
    cadence = 0;
    while (count > 0) begin
      if (cadence < 5) begin
        core_cycle(1'b1, 1'b1, beat_data(next_beat));
        next_beat++;
        count--;
      end else begin
        core_cycle(1'b1, 1'b0, junk_beat());
      end
      cadence = (cadence + 1) % 6;
    end
  endtask

  // Holds rst_core_n low across exactly the given number of rising edges while junk traffic goes on, and keeps
  // the junk up to edge 9 after the rise. Edge 10 is left idle, so the first beat lands on edge 11.
  task automatic core_reset(input int cycles);
    for (int i = 0; i < cycles + IGNORED_EDGES; i++)
      core_cycle(i >= cycles, i % 6 != 5, junk_beat());
    core_cycle(1'b1, 1'b0, junk_beat());
    next_beat = 0;
  endtask

  // CFG DRIVER
  bit stretch_may_start;
  bit second_reset_on;
  bit second_reset_off;
  bit cfg_done;
  longint commit_core_edge;

  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int waited);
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
        fail($sformatf("cfg_ack never rose for address %h", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    for (int i = 0; cfg_ack !== 1'b0; i++) begin
      if (i == CFG_WAIT_LIMIT)
        fail($sformatf("cfg_ack never fell for address %h", address));
      @(negedge clk_cfg);
    end
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int waited;
    cfg_access(1'b1, address, data, ignored, waited);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    cfg_access(1'b0, address, 32'h0, data, waited);
  endtask

  task automatic wait_commit_done();
    logic [31:0] status;
    for (int polls = 0; polls < STATUS_POLL_LIMIT; polls++) begin
      cfg_read(ADDR_STATUS, status);
      if (status[0])
        fail("STATUS shows overrun under a legal cadence");
      if (status[1])
        return;
    end
    fail("commit done never returned");
  endtask

  task automatic cfg_program();
    logic [31:0] value;
    int waited;

    // ROUND 0 SET, Y OFF
    for (int w = 0; w < 8; w++)
      cfg_write(word_address(w), set_before[w]);
    wait_commit_done();
    cfg_write(ADDR_COMMIT, 32'h1);
    wait_commit_done();
    stretch_may_start = 1;

    // SHADOW WRITE DURING THE SECOND CORE RESET
    wait (second_reset_on);
    for (int w = 0; w < 8; w++)
      if (set_after[w] !== set_before[w])
        cfg_write(word_address(w), set_after[w]);
    cfg_read(ADDR_RAIL_EN, value);
    if (value[3:0] !== set_after[0][3:0])
      fail($sformatf("RAIL_EN reads %h after the write of %h", value[3:0], set_after[0][3:0]));

    // ROUND 1 SET, Y ON
    // The reload after the reset must be acknowledged first, so that the COMMIT is performed on the edge that
    // samples it and its capture edge is known.
    wait (second_reset_off);
    wait_commit_done();
    while (part != 2 || accepted_beats < COMMIT_AFTER_BEAT)
      @(negedge clk_cfg);
    cfg_access(1'b1, ADDR_COMMIT, 32'h1, value, waited);
    if (waited != 1)
      fail($sformatf("bench: the COMMIT of round 1 waited %0d cfg cycles", waited));
    commit_core_edge = core_edge_at_cfg_rise;
    wait_commit_done();
    cfg_done = 1;
  endtask

  // CFG RESET
  task automatic cfg_reset();
    rst_cfg_n = 1'b0;
    repeat (CFG_RESET_MIN)
      @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  // RUN
  longint first_capture;
  longint last_capture;

  task automatic run();
    load_case();
    #100;

    // BOTH RESETS AT POWER-ON
    part = 0;
    fork
      cfg_reset();
      core_reset(CORE_RESET_MIN);
    join
    fork
      cfg_program();
    join_none

    // FIRST STRETCH, Y OFF SINCE THE RESET
    while (!stretch_may_start)
      idle(1);
    part = 1;
    play(STRETCH_BEATS);
    idle(OUTPUT_LAG + 4);
    if (checked[1] != STRETCH_BEATS - LATENCY)
      fail($sformatf("%0d output beats checked in the first stretch, expected %0d", checked[1],
                     STRETCH_BEATS - LATENCY));

    // SECOND CORE RESET, Y STILL OFF
    second_reset_on = 1;
    core_reset(reset_cycles);
    second_reset_off = 1;

    // CASE FROM ROUND 0, Y BACK IN ROUND 1
    part = 2;
    play(CASE_BEATS + FLUSH_BEATS);
    idle(OUTPUT_LAG + 4);
    if (!cfg_done)
      fail("bench: the register program did not finish");
    if (checked[2] != CASE_BEATS)
      fail($sformatf("%0d output beats checked after the second reset, expected %0d", checked[2], CASE_BEATS));
    first_capture = commit_core_edge + COMMIT_CAPTURE_LAST - 1;
    last_capture = commit_core_edge + COMMIT_CAPTURE_LAST;
    if (first_capture < beat_zero_edge || last_capture >= round_one_edge)
      fail($sformatf("bench: the round 1 set is captured at edge %0d or %0d, outside edges %0d to %0d", first_capture,
                     last_capture, beat_zero_edge, round_one_edge - 1));
    $display("NOTE round 1 set captured at edge %0d or %0d, beat 0 accepted at edge %0d and beat 55 at edge %0d",
             first_capture, last_capture, beat_zero_edge, round_one_edge);
    $display("NOTE %0d output beats checked before and %0d after a core reset of %0d cycles", checked[1], checked[2],
             reset_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = CORE_RESET_MIN;
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(reset_cycles);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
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
    core_check_from = 0;
    core_release_edge = 0;
    accepted_beats = 0;
    beat_zero_edge = 0;
    round_one_edge = 0;
    out_hold = ALL_MID;
    for (int i = 0; i < 3; i++)
      checked[i] = 0;
    for (int i = 0; i < 8; i++)
      due[i] = 0;
    part = 0;
    stretch_may_start = 0;
    second_reset_on = 0;
    second_reset_off = 0;
    cfg_done = 0;
    commit_core_edge = 0;
    period_ps = period_ns * 1000.0;
    if (reset_cycles < CORE_RESET_MIN)
      fail($sformatf("+reset_cycles=%0d is under the minimum of %0d", reset_cycles, CORE_RESET_MIN));
    fork
      run();
      begin
        #(WATCHDOG_PS);
        fail($sformatf("watchdog at %0t", $time));
      end
    join_none
  end

endmodule
