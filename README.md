# Wharfe-NSQ

Wharfe-NSQ is the four-rail noise-shaping quantizer that drives the four-bit DACs of a D-band backhaul
transmitter. It takes 8-bit samples of XI, XQ, YI and YQ at 15 GS/s per rail and returns 4-bit offset-binary DAC
codes at the same rate, through a sixth-order error-feedback loop with dither. It is built in ASAP7 at 1.125 GHz
as one top level (`nsq_top`) holding eight copies of one hardened engine tile (`nsq_tile`, eight engines each) and
12 two-port SRAMs, 198,822 cells in all on the final layout of rebuild-7.

![Routed top](runs/nsq_top_rebuild7_routed.png)

The routed top (run rebuild-7 after its ECO, drawn from its GDS by `make top-routed-picture`, routing metals M2 to M7): 466.56 by 233.28 um, the eight routed
tiles in two rows with the bus spine between them, the input SRAM banks on the west, the output banks on the east
and the empty PLL keep-out in the south-east corner. The routed tile is in `runs/nsq_tile_rebuild4_routed.png`.

## Status

The design is **not signed off**. The last whole run of the top, rebuild-7 (`runs/rebuild-7.rst`), passes every
one of the project's own checks, and the signoff command fails two of the top's checks on it by small margins.

rebuild-7 is the top from its RTL in a clean clone at cdc5392, on rebuild-6's tile build (the tile's files have not
changed since rebuild-4; the tile's signoff run, repeated in that clone, gave `SIGNOFF PASS` with 27 checks). It is
the first layout with the register file's held and pending sets behind clock gates, and with hold repair taking
the tiles' early delays 2 points under the SDC's derate.

On its final top the signoff command passed 26 checks, among them clocks (port skew 31.4 ps at SS against 44.4 ps,
clock slew 45.5 ps at TT), DRC, LVS, routing, IR drop, power, crossings, gate-level simulation, mutants and
equivalence, with setup at +16.8 ps at SS. It gave `SIGNOFF FAIL` on two, each now a row in `signoff/pending`:

- slack: hold -1.2 ps at FF, in both modes, on `in_valid` into `u_in_stage/beat_lanes[3]` and `beat_lanes[1]`
  (2 of 16,694 endpoints). The flow's stages had read the SDC before their parasitics, so its mean clock arrival
  picked another reference register than signoff's, and the ECO saw these endpoints above its 5 ps target.
- electrical: slew at SS on 3 pins, worst 366.2 ps against 320 ps. The ECO's new route of the whole top lengthened
  the net from `u_tile[4]`'s scan output to its output buffer (200 ps before), and two `scan_in` ports' nets to
  their first buffers (352 ps), which the ECO could not split because a port drives them.

With those two rows in `signoff/pending`, a second signoff run on the same final top gave `SIGNOFF OPEN`
(27 passed, slack and electrical open; `record` passed against the rows that the first run had written in the
clone, which are not committed).

The flow has changed since for two of these causes (8837923): the SDC is read again once a stage's parasitics are
in, and the slew step splits an input port's net from its pin. A probe of that ECO stage on rebuild-7's routed top
put delay cells before both endpoints and split one input port's net, but no whole run has used the changes yet.
Nothing yet covers a net that the ECO's new route lengthens after the ECO has judged it, as it did for the tile's
scan output.

The run before, rebuild-6 (`runs/rebuild-6.rst`, 36f8468), gave `SIGNOFF PASS` for both levels in release runs and
failed two own checks, flat hold at FF and the top's gated flops (89.9%), which rebuild-7 passes.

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
| 15 GS/s per rail | 15.0 GS/s (`FIGURE rail_gsps`) | bench workload in rebuild-7, cdc5392 | closed |
| Testbench passes on the RTL and on netlists from random starts | 10 of 10 runs; gatesim passes (20 items at the top) | rebuild-7, cdc5392 (tile rebuild-4, ab2baf9) | closed |
| Coverage 90% of lines and branches | top 98.9% lines, 97.8% branches; tile 98.5% and 97.4% (signoff's count) | top rebuild-7, cdc5392; tile rebuild-4, ab2baf9 | closed |
| Mutants: 85% of 30, 70% of 20 in control | top 26 of 30, 16 of 20 (86.7%, 80.0%); tile 29 of 30, 16 of 20 (96.7%, 80.0%) | top rebuild-7, cdc5392; tile rebuild-4, ab2baf9 | closed, the top exactly at the first bar |
| Setup at SS, hold at FF, both modes, extracted | tile +7.6 ps, +6.0 ps; top +16.8 ps, -1.2 ps (2 endpoints on `in_valid`) | tile rebuild-4, ab2baf9; top rebuild-7, cdc5392 | open for the top's hold (`nsq_top:slack` in `signoff/pending`) |
| `make signoff` rebuilds every level from a clean checkout to GDS and runs the command and the own scripts | both levels to GDS and hand-off views, the signoff command on both, own checks, simulations and power runs, in about four hours on a shared machine | rebuild-4, b78e817 (tile on ab2baf9); rebuild-6 and rebuild-7 rebuilt the top alone on a copied tile build | open: not repeated from a clean checkout since the RTL changed (326d348, f91c8b4) |
| Uncertainty 27 and 8 ps; port budgets 445, 315 and 2,500 ps | in both levels' SDC; signoff's sdc check passes at both levels | rebuild-7, cdc5392 (tile rebuild-4, ab2baf9) | closed |
| About 23,000 cells per tile, order 3 to 6 | 19,151 synthesized at order 6 (the largest allowed); the planned sizes are in the specification, section Cell counts | rebuild-4, b78e817 (tile on ab2baf9) | open: 17% under the estimate; no check judges it, so no pending row |
| About 17,000 cells at the top | 28,156 synthesized | rebuild-7, cdc5392 | open: 66% over the estimate; no check judges it, so no pending row |
| Tile utilization 58% | 57.4% routed | checks-utilization in rebuild-7, cdc5392 (tile of rebuild-4, ab2baf9) | closed |
| Outline twice as wide as tall; die goals 5,250 and 111,000 um2 | top 466.56 by 233.28 um (108,839 um2), tile 56.592 by 89.640 um (5,073 um2) | rebuild-7, cdc5392 (tile rebuild-4, ab2baf9) | closed |
| Channels between tiles at most 12 um | 10.37 um | checks-channels in rebuild-7, cdc5392 | closed |
| Keep-out: no cells, no wiring below M8 | no cell, wire, via or fill below M8 | checks-keepout in rebuild-7, cdc5392 | closed |
| SLVT at most 35% of cells | tile 10.0%, top 11.0%, design 10.1% | checks-slvt in rebuild-7, cdc5392 | closed |
| At least 90% of flops behind clock gates | tile 98.1%, top 92.0%, design 96.3% | checks-gating in rebuild-7, cdc5392 | closed |
| Static IR drop 3% per rail (tile 1.0%, top 2.0%) | tile 0.25% VDD, 0.22% VSS (rebuild-4); top 0.82% VDD, 0.76% VSS | top rebuild-7, cdc5392; tile rebuild-4, ab2baf9 | closed |
| Idle power at most 15%, one polarization off at most 60% | idle 8.8%, one polarization 59.8% | make power in rebuild-7 (cdc5392) on the final netlists of both levels with their SPEF | closed, with 0.2 points to spare |
| DRC, LVS, routing, GDS | tile and top: signoff's DRC passes (no marker in a judged rule), LVS clean, 0 router markers | top rebuild-7, cdc5392; tile rebuild-4, ab2baf9 | closed |
| Slew, capacitance and fanout within the Liberty and SDC limits | tile passes; the top has 3 pins over at SS, worst 366.2 ps against 320 ps | top rebuild-7, cdc5392; tile rebuild-4, ab2baf9 | open for the top (`nsq_top:electrical` in `signoff/pending`) |
| Reference figures recorded (`signoff run --record`) | rows of both levels in `runs/signoff.csv`; rebuild-7's run wrote its rows in its clone, which were not taken over, since that run fails | tile rebuild-4, ab2baf9; top rebuild-6, 36f8468 | closed |
| Flat timing across the hierarchy, every mode and corner | all six sessions pass; worst hold +0.2 ps at FF (`in_valid`), tile boundary +5.8 ps at FF | make checks-flat in rebuild-7, cdc5392 | closed |
| Clock port skew and clock slew | port skew: tile 22.4 ps (rebuild-4), top 31.4 ps at SS, 25.3 ps at TT, 21.1 ps at FF against 44.4 ps; clock slew at TT: tile 36.2 ps (rebuild-4), top 45.5 ps against 60 ps | rebuild-7, cdc5392 (tile rebuild-4, ab2baf9) | closed |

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
before any register, and 564 of the top's flops are on ungated clocks. The flat timing check counts port budgets
from the top's own reference register, as signoff and the top's Liberty do. On rebuild-7 it read `in_valid`'s hold
at FF at +0.2 ps where signoff read -1.2 ps, so it is not a stand-in for signoff's hold. The top's hold repair
takes the tiles' early delays 2 points under the SDC's derate, because the flat check had read a tile's output
4.3 ps earlier than the tile's fast view gives it (rebuild-6). The ECO routes the whole top again whenever a cell
changes, which lengthened three port nets over the slew limit in rebuild-7 and other long nets in rebuild-5; an
incremental route of the changed nets stopped on DRT-1231 in a probe (`runs/rebuild-6.rst`). The ECO reads the
flow's SPEF with STA-1650 warnings on clone nets of the tree whose names it does not find, so those nets have no
parasitics in the ECO's own repairs; signoff extracts its own.

## Release

Release 1.0 is not declared, because the design is not signed off. The last release runs were on rebuild-6 in its
clone at 903f6dd, whose flow and RTL are those of 36f8468, before the register file's gates:

| Level | Command | Verdict |
|---|---|---|
| `nsq_tile` | `signoff run signoff/nsq_tile.toml --release` | `SIGNOFF PASS`, 27 passed; lock, frozen, macros, antenna, rebuilt, levels and faults not applicable |
| `nsq_top` | `signoff run signoff/nsq_top.toml --release` | `SIGNOFF PASS`, 29 passed; lock, frozen, antenna, rebuilt and faults not applicable |

They were not repeated on rebuild-7, whose top fails slack and electrical. The clones have no lock folder beside
them, so `lock` was not applicable there; `signoff lock` in this checkout passes. Neither rebuild rebuilt the tile
(its build is rebuild-4's, whose files it has), so this is not yet the `make signoff` from a clean checkout that a
release needs.

## Own checks

The signoff command does not measure some targets, so the project holds them with its own short scripts, each
seen to fail on a bad input (`doc/checks.rst`, `doc/checks_sim.rst`, `doc/power.rst`).

| Check | Command | Result |
|---|---|---|
| Scan shift through every chain | `make sims-scan` | pass in rebuild-7: tile 8 chains (508 shifts) on the final netlist; top 68 chains (2,552 shifts) on the final top with the final tile |
| Four-state reset simulation (Icarus) | `make sims-reset` | pass in rebuild-7 on the RTL, the RTL top with the final tile, and the final top with the final tile, both reset orders |
| Flat timing across the hierarchy | `make checks-flat` | pass in rebuild-7 in both modes at SS, FF and TT; worst hold +0.2 ps at FF on `in_valid` |
| Utilization, channels, keep-out, SLVT, gated flops | `make checks-targets` | pass in rebuild-7; figures in the table above |
| Power ratios | `make power` | pass in rebuild-7: idle 8.8%, one polarization 59.8% against 60% |

The clock-path slew is not limited in the SDC, so no own slew check is needed; signoff holds the clock pins to
60 ps at TT (rebuild-7: top 45.5 ps; rebuild-4: tile 36.2 ps).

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
