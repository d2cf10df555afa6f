// Side-by-side run of nsq_top and a mutated copy of it (m_nsq_top, made by tb/mutants/run.sh) on the same random
// legal traffic: cadences up to five beats in six, long pauses, full-scale stretches, random sets and commits, STATUS
// reads and both resets. Every port is compared on every edge. Not a signoff bench: it names two designs.
// Core resets come about once in +reset_every cycles and last +reset_shortest to +reset_longest cycles. A reset
// below 32 cycles is outside the specification and serves only to show that a mutant has an effect at all.
module sbs_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic clk_core = 0, clk_cfg = 0, rst_core_n = 1, rst_cfg_n = 1;
  logic in_valid = 0;
  logic [511:0] in_data = '0;
  logic cfg_req = 0, cfg_we = 0;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic scan_en = 0;
  logic [67:0] scan_in = '0;
  logic out_valid_a, out_valid_b, cfg_ack_a, cfg_ack_b;
  logic [255:0] out_data_a, out_data_b;
  logic [31:0] cfg_rdata_a, cfg_rdata_b;
  logic [67:0] scan_out_a, scan_out_b;

  nsq_top dut (.clk_core, .clk_cfg, .rst_core_n, .rst_cfg_n, .in_valid, .in_data, .out_valid(out_valid_a),
               .out_data(out_data_a), .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack(cfg_ack_a),
               .cfg_rdata(cfg_rdata_a), .scan_en, .scan_in, .scan_out(scan_out_a));
  m_nsq_top mutant (.clk_core, .clk_cfg, .rst_core_n, .rst_cfg_n, .in_valid, .in_data, .out_valid(out_valid_b),
                    .out_data(out_data_b), .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack(cfg_ack_b),
                    .cfg_rdata(cfg_rdata_b), .scan_en, .scan_in, .scan_out(scan_out_b));

  longint cycles, limit, diffs, resets_core, resets_cfg, commits, beats;
  int run, seed, reset_every, reset_shortest, reset_longest;
  bit busy_reset;

  always #444 clk_core = !clk_core;
  initial begin #1371; forever #2500 clk_cfg = !clk_cfg; end

  // Compare on the falling edges, after the registered outputs have settled.
  always @(negedge clk_core) begin
    cycles++;
    if (out_valid_a !== out_valid_b || out_data_a !== out_data_b || scan_out_a !== scan_out_b) begin
      diffs++;
      if (diffs <= 5) $display("DIFF core cycle %0d: valid %b %b data %h %h", cycles, out_valid_a, out_valid_b, out_data_a, out_data_b);
    end
    if (cycles >= limit) begin
      $display("SBS %s cycles %0d beats %0d commits %0d core resets %0d cfg resets %0d differences %0d",
               diffs == 0 ? "SAME" : "DIFF", cycles, beats, commits, resets_core, resets_cfg, diffs);
      $finish;
    end
  end
  always @(negedge clk_cfg)
    if (cfg_ack_a !== cfg_ack_b || cfg_rdata_a !== cfg_rdata_b) begin
      diffs++;
      if (diffs <= 5) $display("DIFF cfg at %0t: ack %b %b rdata %h %h", $time, cfg_ack_a, cfg_ack_b, cfg_rdata_a, cfg_rdata_b);
    end

  function automatic logic [7:0] sample(input int mode);
    case (mode)
      0: return 8'($urandom);
      1: return 8'sd127;
      2: return 8'h80;
      3: return 8'($signed($urandom_range(0, 40)) - 20);
      default: return 8'($signed($urandom_range(0, 200)) - 100);
    endcase
  endfunction

  // CORE TRAFFIC: cadences from sparse to five in six, long pauses, full-scale stretches, core resets.
  int mode [4];
  int mode_left;
  int pattern, pattern_left, position, gap;
  initial begin
    if (!$value$plusargs("cycles=%d", limit)) limit = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_every=%d", reset_every)) reset_every = 30000;
    if (!$value$plusargs("reset_shortest=%d", reset_shortest)) reset_shortest = 32;
    if (!$value$plusargs("reset_longest=%d", reset_longest)) reset_longest = 60;
    void'($urandom(seed));
    rst_core_n = 0;
    repeat (40) @(negedge clk_core);
    rst_core_n = 1;
    forever begin
      @(negedge clk_core);
      #1;
      if (mode_left == 0) begin
        for (int r = 0; r < 4; r++) mode[r] = $urandom_range(0, 4);
        mode_left = $urandom_range(1, 12);
      end
      if (pattern_left == 0) begin
        pattern = $urandom_range(0, 9);
        pattern_left = $urandom_range(20, 400);
        position = 0;
      end
      pattern_left--;
      if ($urandom_range(0, reset_every) == 0) begin
        in_valid = $urandom_range(0, 1);
        rst_core_n = 0;
        resets_core++;
        repeat ($urandom_range(reset_shortest, reset_longest)) begin
          @(negedge clk_core);
          #1 in_valid = $urandom_range(0, 1);
        end
        rst_core_n = 1;
        continue;
      end
      if (pattern <= 5) begin            // five in six, the full rate
        in_valid = position < 5;
        position = (position + 1) % 6;
      end else if (pattern <= 7) begin   // irregular, never six in a row
        if (run >= 5 || gap > 0) begin
          in_valid = 0;
          if (gap > 0) gap--;
        end else begin
          in_valid = $urandom_range(0, 7) != 0;
          if (!in_valid) gap = $urandom_range(0, 3);
        end
      end else if (pattern == 8) begin   // sparse
        in_valid = $urandom_range(0, 5) == 0;
      end else begin                     // pause
        in_valid = 0;
      end
      if (run >= 5)                      // never six in a row: no overrun
        in_valid = 0;
      run = in_valid ? run + 1 : 0;
      if (in_valid) begin
        beats++;
        mode_left--;
        for (int n = 0; n < 16; n++)
          for (int r = 0; r < 4; r++)
            in_data[8*(4*n+r) +: 8] = sample(mode[r]);
      end else if ($urandom_range(0, 1)) begin
        in_data = {16{$urandom}};
      end
    end
  end

  // REGISTER TRAFFIC: random sets and commits, STATUS reads, cfg resets.
  task automatic access(input logic we, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_cfg);
    cfg_req = 1; cfg_we = we; cfg_addr = address; cfg_wdata = data;
    waited = 0;
    do begin @(negedge clk_cfg); waited++; end while (cfg_ack_a !== 1'b1 && waited < 64);
    cfg_req = 0;
    waited = 0;
    do begin @(negedge clk_cfg); waited++; end while (cfg_ack_a !== 1'b0 && waited < 64);
  endtask

  initial begin
    rst_cfg_n = 0;
    repeat (10) @(negedge clk_cfg);
    rst_cfg_n = 1;
    forever begin
      int choice;
      repeat ($urandom_range(0, 40)) @(negedge clk_cfg);
      choice = $urandom_range(0, 999);
      if (choice < 500) begin
        int word;
        word = $urandom_range(0, 7);
        if (word == 0) access(1, 8'h01, $urandom_range(0, 15));
        else if (word == 1) access(1, 8'h02, $urandom & 32'h3F3F3F3F);
        else access(1, 8'h08 + 8'(word - 2), $urandom_range(0, 3) == 0 ? ($urandom_range(0, 1) ? 32'h7F : 32'h80) : $urandom & 32'hFF);
      end else if (choice < 750) begin
        commits++;
        access(1, 8'h03, 1);
      end else if (choice < 995) begin
        access(0, $urandom_range(0, 1) ? 8'h04 : 8'($urandom_range(0, 15)), 0);
      end else begin
        resets_cfg++;
        rst_cfg_n = 0;
        repeat ($urandom_range(8, 12)) @(negedge clk_cfg);
        rst_cfg_n = 1;
      end
    end
  end
endmodule
