module nsq_root_checks (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic [2:0] tile_id,
  input logic       feed_valid,
  input logic       feed_slot,
  input logic       feed_first,
  input logic [3:0] coef_rail_en,
  input logic [1:0] polarization_clk     // X, Y
);

  // The read of word 0 registers the code of sample 0 ten edges later, and a tile takes
  // a word at least one edge after its read, so the code of a word's second sample is
  // registered by the edge that ends cycle w+10. The root may still open in the cycle
  // after that move, hence no edge from the end of cycle w+12 on.
  localparam int DRAIN_CYCLES = 12;

  // SAMPLES
  bit               armed = 1'b0;       // a tile reset has been seen
  bit               reset_request;      // rst_core_n low in the cycle before
  bit               judged;
  bit               tile_reset;
  logic [1:0][3:0]  slot_set;
  logic [1:0]       word;               // a word with a rail of the polarization
  logic [1:0]       word_before;
  longint           cycle;
  longint           last_word [2];
  bit [1:0]         used;               // a word since the tile reset

  // EDGE RULES
  logic [1:0]       expect_edge;
  logic [1:0]       forbid_edge;
  int               root_edges [2];
  int               edges_before [2];

  // COUNTS
  int               open_checks [2];
  int               closed_checks [2];
  bit [2:0]         reported = '0;

  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_edge_count
    always @(posedge polarization_clk[polarization])
      root_edges[polarization]++;
  end

  task automatic fault(input int kind, input string message);
    if (!reported[kind])
      $error("root gates of tile %0d: %s", tile_id, message);
    reported[kind] = 1'b1;
  endtask

  // CYCLE STATE
  // The tile registers rst_core_n once, so its reset is active in the cycle after the pin is low.
  always @(posedge clk_core) begin
    tile_reset = reset_request;
    reset_request = !rst_core_n;
    judged = armed || tile_reset;
    if (tile_reset) begin
      armed = 1'b1;
      cycle = 0;
      slot_set = '0;
      word_before = '0;
      used = '0;
      expect_edge = 2'b11;
      forbid_edge = 2'b00;
    end else if (armed) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        expect_edge[polarization] = word_before[polarization];
        forbid_edge[polarization] = !word_before[polarization] &&
                                    (!used[polarization] || cycle >= last_word[polarization] + DRAIN_CYCLES);
      end
    end

    if (judged) begin
      word = '0;
      if (feed_valid) begin
        if (feed_first)
          slot_set[feed_slot] = coef_rail_en;
        word[0] = |slot_set[feed_slot][1:0];
        word[1] = |slot_set[feed_slot][3:2];
      end
      for (int polarization = 0; polarization < 2; polarization++) begin
        if (word[polarization]) begin
          used[polarization] = 1'b1;
          last_word[polarization] = cycle;
        end
      end
      word_before = word;
      cycle++;
    end
  end

  // CHECKS
  always @(negedge clk_core) begin
    if (judged) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        int edges;
        string name;
        edges = root_edges[polarization] - edges_before[polarization];
        name = polarization == 0 ? "X" : "Y";

        if (expect_edge[polarization]) begin
          open_checks[polarization]++;
          if (edges != 1 && tile_reset)
            fault(0, $sformatf("%s root took %0d edges, cycle %0d, tile in reset", name, edges, cycle - 1));
          else if (edges != 1)
            fault(1, $sformatf("%s root took %0d edges, cycle %0d, after a word of its rails", name, edges, cycle - 1));
        end
        if (forbid_edge[polarization]) begin
          closed_checks[polarization]++;
          if (edges != 0 && used[polarization])
            fault(2, $sformatf("%s root took an edge, cycle %0d, last word of its rails in cycle %0d", name, cycle - 1,
                               last_word[polarization]));
          else if (edges != 0)
            fault(2, $sformatf("%s root took an edge, cycle %0d, no word of its rails since the reset", name,
                               cycle - 1));
        end
      end
    end

    for (int polarization = 0; polarization < 2; polarization++)
      edges_before[polarization] = root_edges[polarization];
  end

  // SUMMARY
  final begin
    $display("NOTE root gates of tile %0d: X %0d open and %0d closed cycles checked, Y %0d and %0d",
             tile_id, open_checks[0], closed_checks[0], open_checks[1], closed_checks[1]);
    if (!armed || closed_checks[0] + closed_checks[1] == 0)
      $error("root gates of tile %0d: nothing was checked", tile_id);
  end

endmodule

bind nsq_tile nsq_root_checks u_root_checks (
  .clk_core        (clk_core),
  .rst_core_n      (rst_core_n),
  .tile_id         (tile_id),
  .feed_valid      (feed_valid),
  .feed_slot       (feed_slot),
  .feed_first      (feed_first),
  .coef_rail_en    (coef_rail_en),
  .polarization_clk(polarization_clk)
);
