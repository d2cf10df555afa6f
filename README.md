# Wharfe-NSQ

Wharfe-NSQ is the four-rail noise-shaping quantizer that drives the four-bit DACs of a D-band backhaul
transmitter. It takes 8-bit samples of XI, XQ, YI and YQ at 15 GS/s per rail and returns 4-bit offset-binary DAC
codes at the same rate, through a sixth-order error-feedback loop with dither. It is built in ASAP7 at 1.125 GHz
as one top level (`nsq_top`) holding eight copies of one hardened engine tile (`nsq_tile`, eight engines each) and
12 two-port SRAMs, 199,207 cells in all on the final layout of rebuild-8.

![Routed top](runs/nsq_top_rebuild8_routed.png)

The routed top (run rebuild-8 after its ECO, drawn from its GDS by `make top-routed-picture`, routing metals M2 to M7): 466.56 by 233.28 um, the eight routed
tiles in two rows with the bus spine between them, the input SRAM banks on the west, the output banks on the east
and the empty PLL keep-out in the south-east corner. The routed tile is in `runs/nsq_tile_rebuild8_routed.png`.

## Status

The design is **signed off**. In rebuild-8 (`runs/rebuild-8.rst`), both levels were built from their RTL in one
clean clone, and the signoff command gave `SIGNOFF PASS` for both: `nsq_tile` with 27 checks passed and `nsq_top`
with 29, in `make signoff`'s own runs and in release runs (`signoff run --release`, see Release below). Every one
of the project's own checks, simulations and power ratios passes on the same final databases. The figures below
come from rebuild-8 unless another run is named; its build is that of 0ad3412 (tile files of 0b2c7f8, which are
the same), and its top signoff and release runs ran at aaddd43, which only empties `signoff/pending`.

The top's signoff figures: setup +19.8 ps at SS, hold +6.1 ps at FF in both modes, no slew, capacitance or fanout
pin over its limit (worst slew 303.6 ps at SS against 320 ps), port skew 29.3 ps at SS against 44.4 ps, clock
slew 46.1 ps at TT against 60 ps, IR drop 0.82% VDD and 0.76% VSS against 2%, DRC, LVS, routing, crossings,
gate-level simulation, equivalence, coverage (98.9% of lines, 97.8% of branches) and mutants (26 of 30, 16 of 20)
passing. The tile's: setup +7.6 ps, hold +6.0 ps, the same as in rebuild-4, whose tile netlist it rebuilt byte
for byte.

Two flow changes cured rebuild-7's two misses: every stage with parasitics reads the SDC after them (8837923,
d920628), so the flow reads hold as signoff does (rebuild-8's final stage and signoff both +6.1 ps), and global route splits every net of an input port or a
macro output whose farthest load lies over 100 um from it (d1c1f1b), so that the ECO's new route has less length to
add to such a net. `signoff/pending` is empty.

`make signoff` did not run as one uninterrupted command: its first run (d1c1f1b) stopped in the top's ECO on a
split buffer's name, and after the fix (0ad3412, ECO script only) it was run again in the same clone, where make
rebuilt the ECO and everything after it (`runs/rebuild-8.rst`, Not run or not checked).

RTL freeze is declared at commit 3c8a83a (see *Wharfe-NSQ specification*, section RTL freeze). Changes after it:
2d917a8 arms the RTL's assertions only after a reset has been seen, 2739010 puts the register file's shadow set
behind one clock gate per field, 56982fd and b78e817 load zero into a disabled rail's input lanes, with
power-breakdown-1 as the reason, and 326d348 loads zero once into the feed's capture lanes of a rail that no
group reads, with power-breakdown-2 as the reason (checked by `make sims-capture`). A root gate per polarization
in the tile was withdrawn after review (*Wharfe-NSQ design review*, case R4-1). f91c8b4 puts the register
file's held and pending sets behind clock gates of their own, with rebuild-6's gating check as the reason.
`make signoff` rebuilds every level from the current RTL.

Figures are from the runs named; `runs/README.rst` has the table of runs and a record of each. Timing figures are
signoff's own, with extracted parasitics at SS and FF, unless a flow figure is named. Figures that rest on the
typical-only SRAM view are estimates.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| 15 GS/s per rail | 15.0 GS/s (`FIGURE rail_gsps`) | bench workload in rebuild-8, 0ad3412 (signoff at aaddd43) | closed |
| Testbench passes on the RTL and on netlists from random starts | signoff's bench: top 14 of 14 items, tile 4 of 4; gatesim passes (20 items at the top, 2 in the tile) | rebuild-8, 0ad3412 (signoff at aaddd43) | closed |
| Coverage 90% of lines and branches | top 98.9% lines, 97.8% branches; tile 98.5% and 97.4% (signoff's count) | rebuild-8, 0ad3412 (signoff at aaddd43) | closed |
| Mutants: 85% of 30, 70% of 20 in control | top 26 of 30, 16 of 20 (86.7%, 80.0%); tile 29 of 30, 16 of 20 (96.7%, 80.0%) | rebuild-8, 0ad3412 (signoff at aaddd43) | closed, the top exactly at the first bar |
| Setup at SS, hold at FF, both modes, extracted | tile +7.6 ps, +6.0 ps; top +19.8 ps, +6.1 ps | rebuild-8, 0ad3412 (signoff at aaddd43) | closed |
| `make signoff` rebuilds every level from a clean checkout to GDS and runs the command and the own scripts | both levels from their RTL in a clean clone to GDS and hand-off views, SIGNOFF PASS on both, every own check, simulation and power run passing; in two invocations, the second after an ECO fix (about 4 h 40 min with the failed ECO) | rebuild-8, 0ad3412 (signoff at aaddd43) | closed, with the two invocations written down in `runs/rebuild-8.rst` |
| Uncertainty 27 and 8 ps; port budgets 445, 315 and 2,500 ps | in both levels' SDC; signoff's sdc check passes at both levels | rebuild-8, 0ad3412 (signoff at aaddd43) | closed |
| About 23,000 cells per tile, order 3 to 6 | 19,151 synthesized at order 6 (the largest allowed); the planned sizes are in the specification, section Cell counts | rebuild-8, 0ad3412 (the same as rebuild-4) | open: 17% under the estimate; no check judges it, so no pending row |
| About 17,000 cells at the top | 28,156 synthesized | rebuild-8, 0ad3412 | open: 66% over the estimate; no check judges it, so no pending row |
| Tile utilization 58% | 57.4% routed | checks-utilization in rebuild-8, 0ad3412 | closed |
| Outline twice as wide as tall; die goals 5,250 and 111,000 um2 | top 466.56 by 233.28 um (108,839 um2), tile 56.592 by 89.640 um (5,073 um2); signoff's goals pass | rebuild-8, 0ad3412 (signoff at aaddd43) | closed |
| Channels between tiles at most 12 um | 10.37 um | checks-channels in rebuild-8, 0ad3412 | closed |
| Keep-out: no cells, no wiring below M8 | no cell, wire, via or fill below M8 | checks-keepout in rebuild-8, 0ad3412 | closed |
| SLVT at most 35% of cells | tile 10.0%, top 11.7%, design 10.3% | checks-slvt in rebuild-8, 0ad3412 | closed |
| At least 90% of flops behind clock gates | tile 98.1%, top 92.0%, design 96.3% | checks-gating in rebuild-8, 0ad3412 | closed |
| Static IR drop 3% per rail (tile 1.0%, top 2.0%) | tile 0.25% VDD, 0.22% VSS; top 0.82% VDD, 0.76% VSS | rebuild-8, 0ad3412 (signoff at aaddd43) | closed |
| Idle power at most 15%, one polarization off at most 60% | idle 8.9%, one polarization 59.8% | make power in rebuild-8 (0ad3412) on the final netlists of both levels with their SPEF | closed, with 0.2 points to spare |
| DRC, LVS, routing, GDS | tile and top: signoff's DRC passes (no marker in a judged rule), LVS clean, 0 router markers | rebuild-8, 0ad3412 (signoff at aaddd43) | closed |
| Slew, capacitance and fanout within the Liberty and SDC limits | both levels pass; the top's worst slew 303.6 ps at SS against 320 ps | rebuild-8, 0ad3412 (signoff at aaddd43) | closed |
| Reference figures recorded (`signoff run --record`) | rows of both levels in `runs/signoff.csv`; the top's rows of the figure checks (size, bench, placement, routing, power, slack) renewed by `signoff run --record --only` on rebuild-8, the rest (endpoint and exception counts, areas) rebuild-6's, which rebuild-8's runs match within the record's bounds | tile rebuild-4, ab2baf9 (rebuild-8 the same); top rebuild-8, aaddd43 | closed |
| Flat timing across the hierarchy, every mode and corner | all six sessions pass; worst hold 5.6 ps at FF, tile boundary 5.9 ps at FF, `in_valid` 10.1 ps at FF | make checks-flat in rebuild-8, 0ad3412 | closed |
| Clock port skew and clock slew | port skew: tile 22.4 ps, top 29.3 ps at SS, 23.3 ps at TT, 20.0 ps at FF against 44.4 ps; clock slew at TT: tile 36.2 ps, top 46.1 ps against 60 ps | rebuild-8, 0ad3412 (signoff at aaddd43) | closed |

`signoff/pending` is empty. The two cell-count rows left open are the requirements' estimates, which no check judges. The power ratios come from the testbench's three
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
before any register, and 564 of the top's flops are on ungated clocks. The flat timing check counts port budgets
from the top's own reference register, as signoff and the top's Liberty do. On rebuild-7 it read `in_valid`'s hold
at FF at +0.2 ps where signoff read -1.2 ps, so it is not a stand-in for signoff's hold (rebuild-8: 10.1 ps flat,
and signoff's worst hold is elsewhere, +6.1 ps). The top's hold repair
takes the tiles' early delays 2 points under the SDC's derate, because the flat check had read a tile's output
4.3 ps earlier than the tile's fast view gives it (rebuild-6). The ECO routes the whole top again whenever a cell
changes, which lengthened three port nets over the slew limit in rebuild-7 and other long nets in rebuild-5; an
incremental route of the changed nets stopped on DRT-1231 in a probe (`runs/rebuild-6.rst`). Since d1c1f1b the
long nets of fixed drivers are split at global route, so the new route has less to lengthen, but the ECO still
judges slew before its route and does not repair after it; rebuild-8's worst slew is 303.6 ps against 320 ps. The ECO reads the
flow's SPEF with STA-1650 warnings on clone nets of the tree whose names it does not find, so those nets have no
parasitics in the ECO's own repairs; signoff extracts its own.

## Release

Release 1.0 is commit aaddd43. Its build is rebuild-8's (`runs/rebuild-8.rst`): `make signoff` in a clean clone,
both levels from their RTL, with the files of 0ad3412 (aaddd43 adds only the emptied `signoff/pending`, and
later commits only records and documents). The release runs, each with its own `--out`:

| Level | Command | Commit | Verdict |
|---|---|---|---|
| `nsq_tile` | `signoff run signoff/nsq_tile.toml --release` | aaddd43 (and d1c1f1b, with the same verdict) | `SIGNOFF PASS`, 27 passed; lock, frozen, macros, antenna, rebuilt, levels and faults not applicable |
| `nsq_top` | `signoff run signoff/nsq_top.toml --release` | aaddd43 | `SIGNOFF PASS`, 29 passed; lock, frozen, antenna, rebuilt and faults not applicable |

The clone has no lock folder beside it, so `lock` was not applicable there; `signoff lock` in this checkout
passes. `make signoff`'s own signoff runs gave the same verdicts. The hand-off views of both levels were built
and read back by that `make signoff` (`make handoff`, 40 read-backs). The routed pictures are
`runs/nsq_top_rebuild8_routed.png` and `runs/nsq_tile_rebuild8_routed.png`, and the worst paths of each level are
in `runs/rebuild-8_paths.txt`.

## Own checks

The signoff command does not measure some targets, so the project holds them with its own short scripts, each
seen to fail on a bad input (`doc/checks.rst`, `doc/checks_sim.rst`, `doc/power.rst`).

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make sims-scan` | pass in rebuild-8: tile 8 chains (508 shifts) on the final netlist; top 68 chains (2,552 shifts) on the final top with the final tile |
| Four-state reset simulation (Icarus) | `make sims-reset` | pass in rebuild-8 on the RTL, the RTL top with the final tile, and the final top with the final tile, both reset orders |
| Flat timing across the hierarchy, every mode and corner | all six sessions pass; worst hold 5.6 ps at FF, tile boundary 5.9 ps at FF, `in_valid` 10.1 ps at FF | make checks-flat in rebuild-8, 0ad3412 | closed |
| Utilization, channels, keep-out, SLVT, gated flops | `make checks-targets` | pass in rebuild-8; figures in the table above |
| Power ratios | `make power` | pass in rebuild-8: idle 8.9%, one polarization 59.8% against 60% |

The clock-path slew is not limited in the SDC, so no own slew check is needed; signoff holds the clock pins to
60 ps at TT (rebuild-8: top 46.1 ps, tile 36.2 ps).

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
| `make signoff` | Every level from RTL to GDS and hand-off views: the tile's flow, then the tile's `signoff run` (on `TILE_SIGNOFF_JOBS` jobs) beside the top's flow, then the hand-off views, then the top's signoff run and the own checks side by side; takes about four hours (rebuild-4 ran it with `NUM_CORES=14 TOP_THREADS=14 TOP_CPUS=0-13 SIGNOFF_JOBS=12 CHECKS_THREADS=4 SIMS_THREADS=4 HANDOFF_THREADS=4`) |
| `make tile-handoff` | The tile to GDS with the LEF and the Liberty of each corner that the top is built against, under `build/tile/` |
| `make handoff` | Hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF a corner, SDC a mode), each read back once in a session of its own; `make handoff-bad` shows the read-back failing (`doc/handoff_views.rst`) |
| `make tile-place`, `make top-place` | Each level through placement, one database a stage under `build/` |
| `make tile-ci` | Tile synthesis and flow through global placement, then `signoff run --early` on it |
| `make top-check` | Floorplan and scan targets of the placed top (`make top-check-bad` shows it failing) |
| `make checks`, `make sims`, `make power` | The own checks on the final databases and netlists |
| `make hold-classes`, `make cell-table`, `make power-breakdown` | Reports: hold buffers by what they feed, cells per unit of both levels, and standard-cell power by unit, tree level and polarization |
| `.ci/run` | Everything that CI runs |

`build/` is a scratch folder; every result can be rebuilt from the committed files.
