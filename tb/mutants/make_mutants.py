#!/usr/bin/env python3
"""Hand-made copies of the RTL, one for each survivor of the mutant check since rebuild-3, each with the change that
signoff's mutants.csv gives for it, restricted to the instance it names. Usage: make_mutants.py OUT [NAME ...];
copy NAME goes to OUT/NAME. Names: t for the tile's draw and p for the top's, with signoff's mutant number."""
import shutil
import sys
from pathlib import Path

SRC = Path(__file__).resolve().parent.parent.parent / "rtl"

def edit(text, old, new, count=1):
    assert text.count(old) == count, (old, text.count(old))
    return text.replace(old, new)

M = {}
# TILE
M["t5"] = [("nsq_tile_feed.sv", """    nsq_clock_gate tap_gate (
      .clk        (root_clk),
      .enable     (tap_enable[tap]),
      .test_enable(test_enable),""", """    nsq_clock_gate tap_gate (
      .clk        (root_clk),
      .enable     (tap_enable[tap]),
      .test_enable((SLOT == 1 && tap == 4) ? !test_enable : test_enable),""")]
M["t8"] = [("nsq_tile.sv", "root_enable <= reset_next || !reset && feed_valid || |busy;", "root_enable <= 1'b1 || |busy;")]
M["t101"] = [("nsq_tile.sv", "root_enable <= reset_next || !reset && feed_valid || |busy;", "root_enable <= reset_next || !reset && feed_valid || 1'b1;")]
M["t23"] = [("nsq_engine_loop.sv", "module nsq_engine_loop (", "module nsq_engine_loop #(parameter bit MUT = 0) ("),
            ("nsq_engine_loop.sv", "assign above_eight = $signed(quotient) > 6'sd8;",
             "assign above_eight = MUT ? $signed({quotient[5], 1'b0, quotient[3:0]}) > 6'sd8 : $signed(quotient) > 6'sd8;"),
            ("nsq_engine.sv", "nsq_engine_loop loop (", "nsq_engine_loop #(.MUT(SLOT == 1 && RAIL == 2)) loop (")]
M["t29"] = [("nsq_engine_loop.sv", "module nsq_engine_loop (", "module nsq_engine_loop #(parameter bit MUT = 0) ("),
            ("nsq_engine_loop.sv", "assign clip_positive = below_minus_nine || at_minus_nine && !step[3];",
             "assign clip_positive = below_minus_nine || at_minus_nine && (MUT ? 1'b0 : !step[3]);"),
            ("nsq_engine.sv", "nsq_engine_loop loop (", "nsq_engine_loop #(.MUT(SLOT == 1 && RAIL == 2)) loop (")]
M["t92"] = [("nsq_tile_feed.sv", "      .enable     (tap_enable[tap]),", "      .enable     ((SLOT == 1 && tap == 6) ? 1'b1 : tap_enable[tap]),")]
M["t107"] = [("nsq_tile_feed.sv", "      .enable     (tap_enable[tap]),", "      .enable     ((SLOT == 0 && tap == 6) ? !tap_enable[tap] : tap_enable[tap]),")]
M["t99"] = [("nsq_tile_feed.sv", "        valid[stage] <= !reset && valid[stage-1];", "        valid[stage] <= (SLOT == 1 ? 1'b1 : !reset) && valid[stage-1];")]
M["t103"] = [("nsq_tile_feed.sv", "lane_need[rail] = !reset && slot_word && rail_on[rail] || word && rail_enable[rail];",
              "lane_need[rail] = !reset && slot_word && ((SLOT == 0 && rail == 1) ? 1'b1 : rail_on[rail]) || word && rail_enable[rail];")]
M["t12"] = [("nsq_tile_feed.sv", "assign rail_need[rail] = lane_need[rail] || |loading;",
             "assign rail_need[rail] = lane_need[rail] || ((SLOT == 0 && rail == 2) ? 1'b1 : |loading);")]
# TOP
M["p8"] = [("nsq_out_stage.sv", """    if (emit_valid) begin
      carry_address <= emit_address;
      carry_force <= emit_force;
    end""", """    if (emit_valid) begin
      carry_address <= emit_address;
      carry_force <= emit_force;
    end else begin
      carry_address[5] <= 1'b1;
    end""")]
M["p22"] = [("nsq_collect.sv", """          .enable     (arrive_high_lanes[tile/2][rail] || !core_reset_n),
          .test_enable(scan_en),""", """          .enable     (arrive_high_lanes[tile/2][rail] || !core_reset_n),
          .test_enable((tile == 3 && rail == 1) ? 1'b1 : scan_en),""")]
M["p27"] = [("nsq_collect.sv", "assign fresh = code_slot[tile] ? fresh_b : fresh_a;",
             "assign fresh = code_slot[tile] ? fresh_b : ((tile == 1 && rail == 1) ? !fresh_a : fresh_a);")]
M["p29"] = [("nsq_collect.sv", "        .enable     (receive_enable || !core_reset_n),",
             "        .enable     (receive_enable || ((tile == 7 && rail == 3) ? 1'b1 : !core_reset_n)),")]
M["p95"] = [("nsq_collect.sv", "assign receive_enable = code_valid[tile] && (receive_rails[rail] || fresh && rail_dirty[rail]);",
             "assign receive_enable = (tile == 7 && rail == 2) ? 1'b1 : code_valid[tile] && (receive_rails[rail] || fresh && rail_dirty[rail]);")]
M["p102"] = [("nsq_sequencer.sv", "      next_base_a <= next_base_a + 7'(NSQ_ROUND_BEATS);\n      run_base_a <= next_base_a;",
              "      next_base_a <= (next_base_a & 7'b1111011) + 7'(NSQ_ROUND_BEATS);\n      run_base_a <= next_base_a & 7'b1111011;"),
             ("nsq_sequencer.sv", "base = decide_a ? next_base_a : run_base_a;", "base = decide_a ? (next_base_a & 7'b1111011) : run_base_a;")]
M["p104"] = [("nsq_feed.sv", """      nsq_clock_gate lane_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (capture_lanes[tile][rail] || !core_reset_n),""", """      nsq_clock_gate lane_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (((tile == 1 && rail == 0) ? 1'b1 : capture_lanes[tile][rail]) || !core_reset_n),""")]
M["p9"] = [("nsq_sequencer.sv", "      rail_a_previous <= rail_a;\n", "      rail_a_previous <= rail_a & 4'b0111;\n")]
M["p101"] = [("nsq_collect.sv", "assign receive_enable = code_valid[tile] && (receive_rails[rail] || fresh && rail_dirty[rail]);",
              "assign receive_enable = code_valid[tile] && (receive_rails[rail] || ((tile == 1 && rail == 1) ? 1'b1 : fresh && rail_dirty[rail]));")]
M["p15"] = [("nsq_tile.sv", "root_enable <= reset_next || !reset && feed_valid || |busy;",
             "root_enable <= reset_next || (tile_id == 3'd2 ? 1'b1 : !reset) && feed_valid || |busy;")]
M["p24"] = [("nsq_tile_feed.sv", "  input  logic                          reset_next,  // reset in the next cycle\n",
             "  input  logic                          reset_next,  // reset in the next cycle\n  input  logic [2:0]                    tile_id,\n"),
            ("nsq_tile.sv", "      .reset_next          (reset_next),\n", "      .reset_next          (reset_next),\n      .tile_id             (tile_id),\n"),
            ("nsq_tile_feed.sv", "lane_need[rail] = !reset && slot_word && rail_on[rail] || word && rail_enable[rail];",
             "lane_need[rail] = ((SLOT == 1 && tile_id == 3'd4) ? 1'b1 : !reset) && slot_word && rail_on[rail] || word && rail_enable[rail];")]
M["p28"] = M["p27"]
M["p103"] = M["p101"]
M["p108"] = M["p104"]
M["p109"] = [("nsq_sequencer.sv", "    if (plan_now) begin\n      plan_group <= plan_b;\n      plan_step <= step;",
              "    plan_step <= step;\n    if (plan_now) begin\n      plan_group <= plan_b;")]

if len(sys.argv) < 2:
    raise SystemExit(__doc__)
OUT = Path(sys.argv[1])
names = sys.argv[2:] or list(M)
for name in names:
    folder = OUT / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(SRC, folder)
    for file, old, new in M[name]:
        path = folder / file
        path.write_text(edit(path.read_text(), old, new))
    print("made", folder)
