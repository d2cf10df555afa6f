# Wharfe-NSQ

Wharfe-NSQ is the four-rail noise-shaping quantizer that drives the four-bit DACs of a D-band backhaul
transmitter. It takes 8-bit samples of XI, XQ, YI and YQ at 15 GS/s per rail and returns 4-bit offset-binary DAC
codes at the same rate, through a sixth-order error-feedback loop with dither. It is built in ASAP7 at 1.125 GHz
as one top level (`nsq_top`) holding eight copies of one hardened engine tile (`nsq_tile`, eight engines each) and
12 two-port SRAMs, 208,087 cells in all on the final layout of rebuild-3.

![Routed top](runs/nsq_top_rebuild3_routed.png)

The routed top (run rebuild-3, drawn from its GDS, routing metals M2 to M7): 453.6 by 226.8 um, the eight routed
tiles in two rows with the bus spine between them, the input SRAM banks on the west, the output banks on the east
and the empty PLL keep-out in the south-east corner. The routed tile is in `runs/nsq_tile_rebuild3_routed.png`.

## Status

The tile is **signed off**. The top level and so the design as a whole are **not signed off**.

`make signoff` in a clean clone of 2739010 (run rebuild-3, `runs/rebuild-3.rst`) took both levels to GDS in
three hours and ran the signoff command, the own checks, the simulations and the power runs on them. The tile
gave `SIGNOFF PASS` (26 checks passed), as in every rebuild before it. The top gave `SIGNOFF OPEN`: 25 checks
passed, DRC, LVS, IR drop, power, bench, coverage and mutants among them, with setup at +15.1 ps and port skew
within its limit. Four checks are open, each on its row in `signoff/pending`:

- slack: hold -0.34 ps at FF on one endpoint, a port register of `out_data`
- clocks: clock slew 108.8 ps at TT against 60 ps on 44 register clock pins, on five tree nets
- electrical: slew over 320 ps on the scan enable pins of the 72 active-set registers, which the tree stage moved
  after the chains were stitched, and on long routed nets in `u_feed` at SS (up to 445 ps)
- record: no reference row for the top, since no whole run of it has passed

The own checks that fail are tile utilization (62.7%), flat timing (hold on port paths only) and the power ratio
with one polarization off (60.7%). The scan enable fix is in the flow (registers drawn to their gate before the
chains are stitched) but not yet in a routed run.

RTL freeze is declared at commit 3c8a83a (see *Wharfe-NSQ specification*, section RTL freeze). Two changes
followed it: 2d917a8 arms the RTL's assertions only after a reset has been
seen, which gate-level simulation from random starts needed (the synthesized logic is unchanged), and 2739010
puts the register file's shadow set behind one clock gate per field, since checks-gating on top-route-3 read
89.0% of the top's flops behind gates against 90% (rebuild-3: 90.1%). `make signoff` rebuilds every level from
the current RTL.

Figures are from the runs named; `runs/README.rst` has the table of runs and a record of each. Timing figures are
signoff's own, with extracted parasitics at SS and FF, unless a flow figure is named. Figures that rest on the
typical-only SRAM view are estimates.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| 15 GS/s per rail | 15.0 GS/s (`FIGURE rail_gsps`) | bench workload in rebuild-3, 2739010 (both levels) | closed |
| Testbench passes on the RTL and on netlists from random starts | 10 of 10 runs; gatesim passes at both levels (3 random starts and all ones) | rebuild-3, 2739010 | closed |
| Coverage 90% of lines and branches | 100% lines, 99.2% branches (CI); 98.9% and 97.8% in signoff's count | clean-clone .ci/run, c3b8f84; rebuild-3, 2739010 | closed |
| Mutants: 85% of 30, 70% of 20 in control | top 26 of 30, 16 of 20 (86.7%, 80.0%); tile 29 of 30, 16 of 20 (96.7%, 80.0%; rebuild-3: 26 and 15) | `signoff run --only bench,mutants` at both levels on the RTL of 2739010 with the bench of 33271bd | closed, the top exactly at the first bar |
| Setup at SS, hold at FF, both modes, extracted | tile +13.9 ps, +4.8 ps | rebuild-3, 2739010 (the same in rebuild-1 and rebuild-2) | closed for the tile |
| Same, top | setup +15.1 ps, hold -0.34 ps (one endpoint) | rebuild-3, 2739010 | open on hold |
| `make signoff` rebuilds every level from a clean checkout to GDS and runs the command and the own scripts | both levels to GDS, the signoff command on both, own checks, simulations and power runs, in three hours | rebuild-3, 2739010 | closed as a rebuild; its misses are the rows below |
| Uncertainty 27 and 8 ps; port budgets 445, 315 and 2,500 ps | in both levels' SDC; signoff's sdc check passes at both levels | rebuild-3, 2739010 | closed |
| About 23,000 cells per tile, order 3 to 6 | 19,151 synthesized at order 6 (the largest allowed) | rebuild-3, 2739010 | open: 17% under the estimate; no check judges it, so no pending row |
| About 17,000 cells at the top | 27,088 synthesized | rebuild-3, 2739010 | open: 59% over the estimate; no check judges it, so no pending row |
| Tile utilization 58% | 62.7% routed, 63.3% with taps | checks-utilization in rebuild-3, 2739010 | open |
| Outline twice as wide as tall | 453.6 by 226.8 um | rebuild-3, 2739010 | closed |
| Channels between tiles at most 12 um | 10.37 um | checks-channels in rebuild-3, 2739010 | closed |
| Keep-out: no cells, no wiring below M8 | no cell, wire, via or fill below M8 | checks-keepout in rebuild-3, 2739010 | closed |
| SLVT at most 35% of cells | tile 9.5%, top 19.9%, design 11.5% | checks-slvt in rebuild-3, 2739010 | closed |
| At least 90% of flops behind clock gates | tile 98.1%, top 90.1%, design 95.7% | checks-gating in rebuild-3, 2739010 | closed |
| Static IR drop 3% per rail (tile 1.0%, top 2.0%) | tile 0.30% VDD, 0.33% VSS; top 0.82% VDD, 0.69% VSS | rebuild-3, 2739010 | closed |
| Idle power at most 15%, one polarization off at most 60% | idle 8.6%, one polarization 60.7% | make power in rebuild-3 on the final netlists of both levels with their SPEF, 2739010 | open: one polarization 0.7 points over |
| DRC, LVS, routing, GDS | tile and top: 0 DRC markers, LVS clean, 0 router markers | rebuild-3, 2739010 | closed |
| Clock port skew and clock slew | port skew: tile 29.4 ps, top 42.9 ps (limit 44.4 ps); clock slew at TT: tile 28.4 ps, top 108.8 ps against 60 ps | rebuild-3, 2739010 | open for the top's clock slew |

Every open miss stands in `signoff/pending` with its figure. The power ratios come from the testbench's three
runs on the final netlists of both levels with their SPEF (`make power`, `doc/power.rst`).

The locked planned sizes in `signoff/*.limits.toml` are 46,000 cells for the tile and 34,000 for the top, twice
the requirements' estimates of 23,000 and 17,000, so the size check there is looser than the specification.

The mutant check's survivors are in `doc/checks_sim.rst`, section Main testbench and the mutant check. The
workload run now plays a directed case, `extremes`, after the workload and after its figures: loops saturated far
past both ends, the error clip at both ends, every tap changed at group starts 64 cycles apart, rails turned off
and back with dither. It catches four of the tile's nine survivors of rebuild-3 (the test enable of a slot B tap
gate, the loop's above-eight and clip-positive terms, and a lane gate that stepped the LFSR of a disabled rail);
the tile's bench is the workload run alone, and the top's runs already caught three of them. The other five of
the tile and all eight of the top change no port under legal input: clock-gate and test enables stuck on whose
extra loads nothing reads (the tile's root gate twice, tap 6's gate stuck on in slot B and inverted in slot A, four lanes of the collector and
the feed), valid stages whose lost reset the 32-cycle minimum reset covers, a fresh flag that legal input makes
redundant, a base bit that is always 0, and an address bit and a plan step that are read only after a fresh load.
Each passes every bench run and side-by-side random runs against the RTL, which is simulation, not proof. The gate
mutants break the specified gating, which the bench cannot check: signoff rejects a bench that reaches inside the
design.

The tree builder clones a clock gate whose registers lie in two places and puts the clone by the far group, and
a clone of the active-set gate had its enable from in_valid cross the die (-102.5 ps at the tree stage of
rebuild-1). The flow now draws the registers of a gate whose enable comes from an input port to that gate, and in
rebuild-3 the active-set gate was not cloned. The draw happened at the tree stage there, after the scan chains
and the scan enable's buffers were laid out, which left the scan enable slew misses above; it now happens after
global placement, ahead of both, which is not yet in a routed run.

Known weaknesses, also listed in the specification: some tile inputs drive clock-gate enables through logic
before any register, and 700 of the top's flops are on ungated clocks. The flat timing check takes the port
budgets against the mean clock arrival of the flat design, tile flops included, while signoff takes the top's
registers alone, so their port slacks differ by tens of ps (scan_in[1]: -24.5 ps flat at SS in rebuild-3, no
miss in signoff).

## Own checks

The signoff command does not measure some targets, so the project holds them with its own short scripts, each
seen to fail on a bad input (`doc/checks.rst`, `doc/checks_sim.rst`, `doc/power.rst`).

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make sims-scan` | pass in rebuild-3: tile 8 chains (508 shifts) on the final netlist; top 68 chains (2,547 shifts) on the final top with the final tile |
| Four-state reset simulation (Icarus) | `make sims-reset` | pass in rebuild-3 on the RTL, the RTL top with the final tile, and the final top with the final tile, both reset orders |
| Flat timing across the hierarchy | `make checks-flat` | fail in rebuild-3 on hold at port paths only (func -24.5 ps at SS, -18.9 ps at FF, -18.1 ps at TT; shift down to -9.7 ps at FF), against the flat mean clock arrival with tile flops included; setup and both checks across the tile boundary pass |
| Utilization, channels, keep-out, SLVT, gated flops | `make checks-targets` | as in the table above |
| Power ratios | `make power` | fail in rebuild-3: idle 8.6%, one polarization 60.7% against 60% |

The clock-path slew is not limited in the SDC, so no own slew check is needed; signoff holds the clock pins to
60 ps at TT (rebuild-3: tile 28.4 ps, top 108.8 ps).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the project's own two-port model of `fakeregfile_128x64` |
| `model/` | Bit-exact Python reference model, the vector generator and the bank and latency checks |
| `tests/cases/` | Vectors written by `python3 model/make_cases.py` from `tests/cases/cases.toml` |
| `tb/` | Self-checking top-level testbench (ten runs), scan, reset and power simulation benches, cell models, hand-made mutant copies and a side-by-side bench for the mutant survivors (`tb/mutants/`) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage (`common/`, `tile/`, `top/`) |
| `make/` | Make files of the own checks, simulations and power runs |
| `scripts/` | Own checks (floorplan, targets, flat timing, scan chains, power ratios), hand-off writers and read-backs, reports |
| `signoff/` | Sign-off configuration of both levels, their locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, hand-off views, design review, own checks, power |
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
| `make signoff` | Every level from RTL to GDS and hand-off views, `signoff run` on the tile, then the top's signoff run and the own checks side by side; takes about three hours (rebuild-3 ran it with `NUM_CORES=14 TOP_THREADS=14 TOP_CPUS=0-13 SIGNOFF_JOBS=12 CHECKS_THREADS=4 SIMS_THREADS=4`) |
| `make tile-handoff` | The tile to GDS with the LEF and the Liberty of each corner that the top is built against, under `build/tile/` |
| `make handoff` | Hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF a corner, SDC a mode), each read back once in a session of its own; `make handoff-bad` shows the read-back failing (`doc/handoff_views.rst`) |
| `make tile-place`, `make top-place` | Each level through placement, one database a stage under `build/` |
| `make tile-ci` | Tile synthesis and flow through global placement, then `signoff run --early` on it |
| `make top-check` | Floorplan and scan targets of the placed top (`make top-check-bad` shows it failing) |
| `make checks`, `make sims`, `make power` | The own checks on the final databases and netlists |
| `make hold-classes`, `make cell-table`, `make power-breakdown` | Reports: hold buffers by what they feed, cells per unit of both levels, and standard-cell power by unit, tree level and polarization |
| `.ci/run` | Everything that CI runs |

`build/` is a scratch folder; every result can be rebuilt from the committed files.
