# Wharfe-NSQ

Wharfe-NSQ is the four-rail noise-shaping quantizer that drives the four-bit DACs of a D-band backhaul
transmitter. It takes 8-bit samples of XI, XQ, YI and YQ at 15 GS/s per rail and returns 4-bit offset-binary DAC
codes at the same rate, through a sixth-order error-feedback loop with dither. It is built in ASAP7 at 1.125 GHz
as one top level (`nsq_top`) holding eight copies of one hardened engine tile (`nsq_tile`, eight engines each) and
12 two-port SRAMs, about 209,500 cells in all.

![Routed top](runs/nsq_top_routed.png)

The routed top (run top-route-3, drawn from its GDS, routing metals M2 to M7): 453.6 by 226.8 um, the eight routed tiles
in two rows with the bus spine between them, the input SRAM banks on the west, the output banks on the east and
the empty PLL keep-out in the south-east corner. The routed tile is in `runs/nsq_tile_routed.png`.

## Status

The tile is **signed off**: whole `signoff run`s of the tile gave `SIGNOFF PASS` on tile-route-1 (run
tile-signoff-1) and again on the tile that the first `make signoff` in a clean clone rebuilt (run rebuild-1,
567340c). The top level and so the design as a whole are **not signed off**. The top is routed with no router
marker and streamed to GDS (top-route-3), and a whole signoff run on that layout gave `SIGNOFF OPEN`: 26 checks
passed, DRC, LVS, IR drop and power among them, and slack (setup -26.7 ps on the input lanes, hold -8.2 ps on scan
shift paths), clocks (port skew 62.5 ps against 44.4 ps on two registers), electrical (slew on the scan enable's
tree and long nets) and record are open, each on its row in `signoff/pending`.

The first `make signoff` (rebuild-1) built and signed off the tile, then stopped at the top's global route on a
script error, so no rebuild has yet taken the top to GDS (`runs/rebuild-1.rst`). The top's ECO stage now swaps
cells between their LVT and SLVT twins on the routed database, without a new route (top-eco-6: flow setup -13.1
to -6.7 ps on top-route-3); the router ECOs tried before it never finished.

RTL freeze is declared at commit 3c8a83a (see *Wharfe-NSQ specification*, section RTL freeze). One change
followed it, with the failing check named in its commit (2d917a8: the RTL's assertions are armed only after a
reset has been seen, which gate-level simulation from random starts needed; the synthesized logic is unchanged).
`make signoff` rebuilds every level from the current RTL.

Figures are from the runs named; `runs/README.rst` has the table of runs and a record of each. Timing figures are
signoff's own, with extracted parasitics at SS and FF, unless a flow figure is named. Figures that rest on the
typical-only SRAM view are estimates.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| 15 GS/s per rail | 15.0 GS/s (`FIGURE rail_gsps`) | bench workload in tile-signoff-1, 2d917a8; top-route-3, 7d0ccc0 | closed |
| Testbench passes on the RTL and on netlists from random starts | 10 of 10 runs; gatesim passes at both levels (3 random starts and all ones) | tile-signoff-1, 2d917a8; top-route-3, 7d0ccc0 | closed |
| Coverage 90% of lines and branches | 100% lines, 99.2% branches (CI); 98.9% and 97.8% in signoff's count | clean-clone .ci/run, c3b8f84; top-route-3, 7d0ccc0 | closed |
| Mutants: 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 (86.7%, 80.0%) | top-route-3, 7d0ccc0 | closed, exactly at the first bar |
| Setup at SS, hold at FF, both modes, extracted | tile +11.3 ps, +3.5 ps; rebuilt tile +13.9 ps, +4.8 ps | tile-signoff-1, 2d917a8 (layout 4003360); rebuild-1, 567340c | closed for the tile |
| Same, top | setup -26.7 ps, hold -8.2 ps | top-route-3, 7d0ccc0 | open |
| `make signoff` rebuilds every level from a clean checkout to GDS and runs the command and the own scripts | tile to GDS and `SIGNOFF PASS`; the top stopped at global route on a script error (since fixed), so the top's signoff run and the own scripts had no database | rebuild-1, 567340c | open |
| Uncertainty 27 and 8 ps; port budgets 445, 315 and 2,500 ps | in both levels' SDC; signoff's sdc check passes at both levels | tile-signoff-1, 2d917a8; top-route-3, 7d0ccc0 | closed |
| About 23,000 cells per tile, order 3 to 6 | 19,127 at order 6 (the largest allowed) | tile-route-1, 4003360 | open: 17% under the estimate; no check judges it, so no pending row |
| About 17,000 cells at the top | 27,255 synthesized | top-route-3, 7d0ccc0 | open: 60% over the estimate; no check judges it, so no pending row |
| Tile utilization 58% | 58.5% placed, 63.8% routed; 63.3% in signoff's count on the rebuilt tile | checks-utilization on tile-route-1, 4003360; rebuild-1, 567340c | open |
| Outline twice as wide as tall | 453.6 by 226.8 um | top-route-3, 7d0ccc0 | closed |
| Channels between tiles at most 12 um | 10.37 um | checks-channels on top-route-3, 7d0ccc0 | closed |
| Keep-out: no cells, no wiring below M8 | no cell, wire, via or fill below M8 | checks-keepout on top-route-3, 7d0ccc0 | closed |
| SLVT at most 35% of cells | tile 9.4%, top 15.7%, design 10.5% | checks-slvt on tile-route-1 and top-route-3, 7d0ccc0 | closed |
| At least 90% of flops behind clock gates | tile 98.1%, top 89.0%, design 95.3% | checks-gating on tile-route-1 and top-route-3, 7d0ccc0 | open at the top alone |
| Static IR drop 3% per rail (tile 1.0%, top 2.0%) | tile 0.24% VDD, 0.25% VSS (0.33% rebuilt); top 0.77% | tile-signoff-1, 2d917a8; rebuild-1, 567340c; top-route-3, 7d0ccc0 | closed |
| Idle power at most 15%, one polarization off at most 60% | idle 8.7%, one polarization 60.7% | make power on top-route-3 with the routed tile, both with SPEF, 7d0ccc0 | open: one polarization 0.7 points over |
| DRC, LVS, routing, GDS | tile and top: 0 DRC markers, LVS clean, 0 router markers | tile-signoff-1, 2d917a8; top-route-3, 7d0ccc0 | closed |
| Clock port skew and clock slew | tile 34.4 ps (29.4 ps rebuilt), top 62.5 ps against 44.4 ps; slew 52.6 ps (28.4 ps rebuilt) and 38.0 ps | tile-signoff-1, 2d917a8; rebuild-1, 567340c; top-route-3, 7d0ccc0 | open at the top |

Every open miss stands in `signoff/pending` with its figure. The power ratios come from the testbench's three
runs on the routed netlists of both levels with their SPEF (`make power`, `doc/power.rst`).

The locked planned sizes in `signoff/*.limits.toml` are 46,000 cells for the tile and 34,000 for the top, twice
the requirements' estimates of 23,000 and 17,000, so the size check there is looser than the specification.

The mutants left eight survivors, all in the top's units (`nsq_out_stage`, `nsq_collect`, `nsq_feed`,
`nsq_sequencer` and a clock gate's test pin). The survivors of an earlier draw were shown to change no value at
the ports, by reasoning and long side-by-side simulation, not by proof (clock-gate enables stuck on whose extra
loads nothing reads, a test enable stuck high while `scan_en` is 0, resets of flags that the next block rewrites
before use, and a sequencer bit that is always 0). The present eight were not analysed again.

The tree builder clones clock gates whose registers lie in two places and puts the clone by the far group; the
clone's enable then crosses the die. On the rebuilt tile's views the tree stage read -102.5 ps of setup on the
clone of the active-set gate from in_valid (rebuild-1), and -27.1 ps after global route's repair (top-grt-4).
Nothing in the flow stops that cloning yet. The clones' test enables, which had the same long wire, now join the
scan enable net of the nearest register at the tree stage.

Known weaknesses, also listed in the specification: some tile inputs drive clock-gate enables through logic
before any register, and 775 of the top's flops are on ungated clocks. The flat timing check takes the port
budgets against the mean clock arrival of the flat design, tile flops included, while signoff takes the top's
registers alone, so their port slacks differ by tens of ps (scan_in[1]: -33.4 ps flat at SS, no miss in signoff).

## Own checks

The signoff command does not measure some targets, so the project holds them with its own short scripts, each
seen to fail on a bad input (`doc/checks.rst`, `doc/checks_sim.rst`, `doc/power.rst`).

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make sims-scan` | tile: 8 chains pass on the routed netlist; top: 68 chains (2,547 shifts) pass on the routed top of top-route-3 with the routed tile |
| Four-state reset simulation (Icarus) | `make sims-reset` | pass on the RTL, the RTL top with the routed tile, and the routed top of top-route-3 with the routed tile, both reset orders |
| Flat timing across the hierarchy | `make checks-flat` | fail on top-route-3: shift passes; func hold -33.4 ps at SS, -18.1 ps at FF on port paths (against the flat mean clock arrival, tile flops included) and -1.6 ps at SS across the tile boundary; setup passes |
| Utilization, channels, keep-out, SLVT, gated flops | `make checks-targets` | as in the table above |
| Power ratios | `make power` | fail on top-route-3: idle 8.7%, one polarization 60.7% against 60% |

The clock-path slew is not limited in the SDC, so no own slew check is needed; signoff holds the clock pins to
60 ps at TT (tile: 52.6 ps).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the project's own two-port model of `fakeregfile_128x64` |
| `model/` | Bit-exact Python reference model, the vector generator and the bank and latency checks |
| `tests/cases/` | Vectors written by `python3 model/make_cases.py` from `tests/cases/cases.toml` |
| `tb/` | Self-checking top-level testbench (ten runs), scan, reset and power simulation benches, cell models |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage (`common/`, `tile/`, `top/`) |
| `make/` | Make files of the own checks, simulations and power runs |
| `scripts/` | Own checks: floorplan, targets, flat timing, scan chains, power ratios |
| `signoff/` | Sign-off configuration of both levels, their locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), ports and registers (`interface.rst`), design review, own checks, power |
| `runs/` | Table of runs, one record for each run that decided something, layout pictures, `signoff.csv` |

## Tools

The project needs OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3.11
with only its standard library, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command: model self-test, vectors against the model, bank mappings and latency bounds |
| `make signoff` | Every level from RTL to GDS and hand-off views, `signoff run` on the tile, then the top's signoff run and the own checks side by side; takes hours (rebuild-1 ran it with `NUM_CORES=14 TOP_THREADS=14 TOP_CPUS=0-13 SIGNOFF_JOBS=12`) |
| `make tile-handoff` | The tile to GDS with its LEF, Liberty for each corner, netlist, SPEF and SDC under `build/tile/` |
| `make tile-place`, `make top-place` | Each level through placement, one database a stage under `build/` |
| `make tile-ci` | Tile synthesis and flow through global placement, then `signoff run --early` on it |
| `make top-check` | Floorplan and scan targets of the placed top (`make top-check-bad` shows it failing) |
| `make checks`, `make sims`, `make power` | The own checks on the final databases and netlists |
| `.ci/run` | Everything that CI runs |

`build/` is a scratch folder; every result can be rebuilt from the committed files.
