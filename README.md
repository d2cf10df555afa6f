# Wharfe-NSQ

Wharfe-NSQ is the four-rail noise-shaping quantizer that drives the four-bit DACs of a D-band backhaul
transmitter. It takes 8-bit samples of XI, XQ, YI and YQ at 15 GS/s per rail and returns 4-bit offset-binary DAC
codes at the same rate, through a sixth-order error-feedback loop with dither. It is built in ASAP7 at 1.125 GHz
as one top level (`nsq_top`) holding eight copies of one hardened engine tile (`nsq_tile`, eight engines each) and
12 two-port SRAMs, 198,876 cells in all on the final layout of rebuild-6.

![Routed top](runs/nsq_top_rebuild6_routed.png)

The routed top (run rebuild-6 after its ECO, drawn from its GDS by `make top-routed-picture`, routing metals M2 to M7): 466.56 by 233.28 um, the eight routed
tiles in two rows with the bus spine between them, the input SRAM banks on the west, the output banks on the east
and the empty PLL keep-out in the south-east corner. The routed tile is in `runs/nsq_tile_rebuild4_routed.png`.

## Status

The signoff command gives `SIGNOFF PASS` for both levels, the tile and the top, in their release runs on
rebuild-6. Two of the project's own checks fail at the top, so the design as a whole is **not signed off**.

The last whole run of the top is rebuild-6 (`runs/rebuild-6.rst`): the top from its RTL in a clean clone at
36f8468 (pulled to ed4636e, which changes only `signoff/pending`, before its signoff run), on rebuild-5's tile
build (the tile's files have not changed since rebuild-4; the tile's signoff gave `SIGNOFF PASS` in rebuild-5).
It is the first layout with the feed's zero load of unread capture lanes. Its tree hangs the input lanes and the
moved port gates on taps within 40 um at the mean, global route sizes slew drivers to a 20% margin, and one ECO
round repairs on the extraction and routes the top again.

On the final top, the signoff command passed 27 checks, among them slack (setup +22.9 ps at SS, hold +2.3 ps at
FF), clocks (port skew 26.4 ps at SS against 44.4 ps, clock slew 42.6 ps at TT), electrical (no pin over its
slew, capacitance or fanout limit), DRC, LVS, routing, IR drop, power, gate-level simulation, mutants and
equivalence, and wrote the top's reference figures (`runs/signoff.csv`). It failed `levels` alone: the tile's
signoff report copied in from rebuild-5 predates the feed change, which the tile's bench also runs, so the tile's
run must be repeated on this RTL. The release runs did that: `signoff run --release` on the tile in the same
clone gave `SIGNOFF PASS` (27 checks passed), and then on the top `SIGNOFF PASS` (29 checks passed, `levels` and
`record` among them), both at 903f6dd.

Open, each on its row in `signoff/pending`:

- flat timing: hold -0.2 ps at FF in the functional mode on one path from a tile into `u_collect`, and -6.5 ps
  at FF in the shift mode on `in_valid`; signoff's timing through the tile's view passes both
- gated flops at the top: 89.9% against at least 90%, since the feed change added flops on the ungated clock

RTL freeze is declared at commit 3c8a83a (see *Wharfe-NSQ specification*, section RTL freeze). Changes after it:
2d917a8 arms the RTL's assertions only after a reset has been seen, 2739010 puts the register file's shadow set
behind one clock gate per field, 56982fd and b78e817 load zero into a disabled rail's input lanes, with
power-breakdown-1 as the reason, and 326d348 loads zero once into the feed's capture lanes of a rail that no
group reads, with power-breakdown-2 as the reason (checked by `make sims-capture`). A root gate per polarization
in the tile was withdrawn after review (*Wharfe-NSQ design review*, case R4-1). `make signoff` rebuilds every
level from the current RTL.

Figures are from the runs named; `runs/README.rst` has the table of runs and a record of each. Timing figures are
signoff's own, with extracted parasitics at SS and FF, unless a flow figure is named. Figures that rest on the
typical-only SRAM view are estimates.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| 15 GS/s per rail | 15.0 GS/s (`FIGURE rail_gsps`) | bench workload in rebuild-6, 36f8468 | closed |
| Testbench passes on the RTL and on netlists from random starts | 10 of 10 runs; gatesim passes (20 items at the top) | rebuild-6, 36f8468 (tile rebuild-4, ab2baf9) | closed |
| Coverage 90% of lines and branches | top 98.9% lines, 97.9% branches; tile 98.5% and 97.4% (signoff's count) | top rebuild-6, 36f8468; tile rebuild-4, ab2baf9 | closed |
| Mutants: 85% of 30, 70% of 20 in control | top 26 of 30, 16 of 20 (86.7%, 80.0%); tile 29 of 30, 16 of 20 (96.7%, 80.0%) | top rebuild-6, 36f8468; tile rebuild-4, ab2baf9 | closed, the top exactly at the first bar |
| Setup at SS, hold at FF, both modes, extracted | tile +7.6 ps, +6.0 ps; top +22.9 ps, +2.3 ps | tile rebuild-4, ab2baf9; top rebuild-6, 36f8468 | closed |
| `make signoff` rebuilds every level from a clean checkout to GDS and runs the command and the own scripts | both levels to GDS and hand-off views, the signoff command on both, own checks, simulations and power runs, in about four hours on a shared machine | rebuild-4, b78e817 (tile on ab2baf9); rebuild-6 rebuilt the top alone | closed as a rebuild; its misses are the rows below |
| Uncertainty 27 and 8 ps; port budgets 445, 315 and 2,500 ps | in both levels' SDC; signoff's sdc check passes at both levels | rebuild-6, 36f8468 (tile rebuild-4, ab2baf9) | closed |
| About 23,000 cells per tile, order 3 to 6 | 19,151 synthesized at order 6 (the largest allowed); the planned sizes are in the specification, section Cell counts | rebuild-4, b78e817 (tile on ab2baf9) | open: 17% under the estimate; no check judges it, so no pending row |
| About 17,000 cells at the top | 28,248 synthesized | rebuild-6, 36f8468 | open: 66% over the estimate; no check judges it, so no pending row |
| Tile utilization 58% | 57.4% routed | checks-utilization in rebuild-6, 36f8468 (tile of rebuild-4, ab2baf9) | closed |
| Outline twice as wide as tall; die goals 5,250 and 111,000 um2 | top 466.56 by 233.28 um (108,839 um2), tile 56.592 by 89.640 um (5,073 um2) | rebuild-6, 36f8468 (tile rebuild-4, ab2baf9) | closed |
| Channels between tiles at most 12 um | 10.37 um | checks-channels in rebuild-6, 36f8468 | closed |
| Keep-out: no cells, no wiring below M8 | no cell, wire, via or fill below M8 | checks-keepout in rebuild-6, 36f8468 | closed |
| SLVT at most 35% of cells | tile 10.0%, top 10.9%, design 10.1% | checks-slvt in rebuild-6, 36f8468 | closed |
| At least 90% of flops behind clock gates | tile 98.1%, top 89.9%, design 95.6% | checks-gating in rebuild-6, 36f8468 | open for the top, 0.1 points under |
| Static IR drop 3% per rail (tile 1.0%, top 2.0%) | tile 0.25% VDD, 0.22% VSS (rebuild-4); top 0.78% VDD, 0.70% VSS | top rebuild-6, 36f8468; tile rebuild-4, ab2baf9 | closed |
| Idle power at most 15%, one polarization off at most 60% | idle 8.9%, one polarization 59.8% | make power in rebuild-6 (36f8468) on the final netlists of both levels with their SPEF | closed, with 0.2 points to spare |
| DRC, LVS, routing, GDS | tile and top: 0 DRC markers, LVS clean, 0 router markers | top rebuild-6, 36f8468; tile rebuild-4, ab2baf9 | closed |
| Slew, capacitance and fanout within the Liberty and SDC limits | both levels pass; the top's worst slew 315.2 ps at SS against 320 ps | top rebuild-6, 36f8468; tile rebuild-4, ab2baf9 | closed |
| Reference figures recorded (`signoff run --record`) | rows of both levels in `runs/signoff.csv` | tile rebuild-4, ab2baf9; top rebuild-6, 36f8468 | closed |
| Flat timing across the hierarchy, every mode and corner | setup passes everywhere; hold -0.2 ps at FF in the functional mode (one tile-boundary path) and -6.5 ps at FF in the shift mode (`in_valid`) | make checks-flat in rebuild-6, 36f8468 | open |
| Clock port skew and clock slew | port skew: tile 22.4 ps (rebuild-4), top 26.4 ps at SS, 22.9 ps at TT, 22.8 ps at FF against 44.4 ps; clock slew at TT: tile 36.2 ps (rebuild-4), top 42.6 ps against 60 ps | rebuild-6, 36f8468 (tile rebuild-4, ab2baf9) | closed |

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
rebuild-1). The flow now draws the registers of a gate whose enable comes from an input port to that gate after
global placement, ahead of scan stitching and the scan enable's buffering, and rebuild-4 has no scan enable slew
miss.

Known weaknesses, also listed in the specification: some tile inputs drive clock-gate enables through logic
before any register, and 716 of the top's flops are on ungated clocks. The flat timing check counts port budgets
from the top's own reference register, as signoff and the top's Liberty do, and reads hold at FF a few ps below
signoff's timing through the tile's view; the top keeps only 2.3 ps of hold at FF in signoff. The ECO routes the
whole top again whenever a cell changes, which moved other long nets over the slew limit in rebuild-5; an
incremental route of the changed nets stopped on DRT-1231 in a probe (`runs/rebuild-6.rst`). The ECO reads the
flow's SPEF with 102 STA-1650 warnings on clone nets of the tree whose names it does not find, so those nets
have no parasitics in the ECO's own repairs; signoff extracts its own.

## Release

Release 1.0 is not declared, because the design is not signed off: the two own checks in the status above fail. The release
bars were run on rebuild-6 in its clone at 903f6dd, whose flow and RTL are those of 36f8468:

| Level | Command | Verdict |
|---|---|---|
| `nsq_tile` | `signoff run signoff/nsq_tile.toml --release` | `SIGNOFF PASS`, 27 passed; lock, frozen, macros, antenna, rebuilt, levels and faults not applicable |
| `nsq_top` | `signoff run signoff/nsq_top.toml --release` | `SIGNOFF PASS`, 29 passed; lock, frozen, antenna, rebuilt and faults not applicable |

The clone has no lock folder beside it, so `lock` was not applicable there; `signoff lock` in this checkout
passes. The tile was not rebuilt in that clone (its build is rebuild-4's, whose files it has), so this is not yet
the `make signoff` from a clean checkout that a release needs.

## Own checks

The signoff command does not measure some targets, so the project holds them with its own short scripts, each
seen to fail on a bad input (`doc/checks.rst`, `doc/checks_sim.rst`, `doc/power.rst`).

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make sims-scan` | pass in rebuild-6: tile 8 chains (508 shifts) on the final netlist; top 68 chains (2,552 shifts) on the final top with the final tile |
| Four-state reset simulation (Icarus) | `make sims-reset` | pass in rebuild-6 on the RTL, the RTL top with the final tile, and the final top with the final tile, both reset orders |
| Flat timing across the hierarchy | `make checks-flat` | fail in rebuild-6: hold -0.2 ps at FF in the functional mode (a tile-boundary path into `u_collect`) and -6.5 ps at FF in the shift mode (`in_valid` into `u_in_stage/beat_valid`); setup passes everywhere, and SS and TT pass in both modes |
| Utilization, channels, keep-out, SLVT, gated flops | `make checks-targets` | fail in rebuild-6 on the top's gated flops alone (89.9%); figures in the table above |
| Power ratios | `make power` | pass in rebuild-6: idle 8.9%, one polarization 59.8% against 60% |

The clock-path slew is not limited in the SDC, so no own slew check is needed; signoff holds the clock pins to
60 ps at TT (rebuild-6: top 42.6 ps; rebuild-4: tile 36.2 ps).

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
| `make signoff` | Every level from RTL to GDS and hand-off views, `signoff run` on the tile, then the top's signoff run and the own checks side by side; takes about four hours (rebuild-4 ran it with `NUM_CORES=14 TOP_THREADS=14 TOP_CPUS=0-13 SIGNOFF_JOBS=12 CHECKS_THREADS=4 SIMS_THREADS=4 HANDOFF_THREADS=4`) |
| `make tile-handoff` | The tile to GDS with the LEF and the Liberty of each corner that the top is built against, under `build/tile/` |
| `make handoff` | Hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF a corner, SDC a mode), each read back once in a session of its own; `make handoff-bad` shows the read-back failing (`doc/handoff_views.rst`) |
| `make tile-place`, `make top-place` | Each level through placement, one database a stage under `build/` |
| `make tile-ci` | Tile synthesis and flow through global placement, then `signoff run --early` on it |
| `make top-check` | Floorplan and scan targets of the placed top (`make top-check-bad` shows it failing) |
| `make checks`, `make sims`, `make power` | The own checks on the final databases and netlists |
| `make hold-classes`, `make cell-table`, `make power-breakdown` | Reports: hold buffers by what they feed, cells per unit of both levels, and standard-cell power by unit, tree level and polarization |
| `.ci/run` | Everything that CI runs |

`build/` is a scratch folder; every result can be rebuilt from the committed files.
