# Wharfe-NSQ

Wharfe-NSQ is the four-rail noise-shaping quantizer that drives the four-bit DACs of a D-band backhaul
transmitter. It takes 8-bit samples of XI, XQ, YI and YQ at 15 GS/s per rail and returns 4-bit offset-binary DAC
codes at the same rate, through a sixth-order error-feedback loop with dither. It is built in ASAP7 at 1.125 GHz
as one top level (`nsq_top`) holding eight copies of one hardened engine tile (`nsq_tile`, eight engines each) and
12 two-port SRAMs, 199,207 standard cells in all on the final layout.

![Routed top](runs/nsq_top_rebuild8_routed.png)

The routed top, 466.56 by 233.28 um (drawn from the GDS by `make top-routed-picture`, metals M2 to M7; rebuild-8's
picture, which rebuild-9's GDS drew again byte for byte): the eight tiles in two rows with the bus spine
between them, the input SRAM banks on the west, the output banks on the east and the empty PLL keep-out in the
south-east corner.

## Status

The signed-off design is **release 1.0.1, commit b05e287**. It was built by one uninterrupted `make signoff` from a
clean checkout of that commit (run rebuild-9, whose record is *rebuild-9: release 1.0.1 from one uninterrupted make
signoff* in `runs/`). The signoff command gave `SIGNOFF PASS` for `nsq_tile` and `nsq_top`, in `make signoff`'s own
runs and in its release runs (`signoff run --release`), and every own check, simulation, power ratio and hand-off
read-back passed on the same build. Release 1.0.1 stays buildable from its commit. It has neither of main's repairs of the top
(the held set at the first edge of a cfg reset, and the 10% on the SRAM's setup and hold checks), which are built
but not signed off (below).

Every figure in the table below is rebuild-9's, so it describes release 1.0.1. Every target is closed there, the two
cell counts against the specification's planned sizes rather than the requirements' estimates. Timing figures are
signoff's, with extracted parasitics, and every figure that rests on the typical-only SRAM view is an estimate.
The mutant survivors are explained in *Scan and reset simulations*, section Survivors that no port shows, and the
known weaknesses of the RTL and the flow in *Wharfe-NSQ specification*, sections RTL freeze and Known weaknesses of
the flow.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| 15 GS/s per rail | 15.0 GS/s (`FIGURE rail_gsps` of the workload run) | signoff bench in rebuild-9, b05e287 | closed |
| Testbench passes on the RTL and on netlists from random starts | top 14 of 14 bench items, tile 4 of 4; gate-level runs pass | signoff in rebuild-9, b05e287 | closed |
| Coverage 90% of lines and branches | top 98.9% and 97.8%, tile 98.5% and 97.4% | signoff in rebuild-9, b05e287 | closed |
| Mutants: 85% of 30, 70% of 20 in control | top 26 of 30 and 16 of 20, tile 29 of 30 and 16 of 20 | signoff in rebuild-9, b05e287 | closed, the top at the first bar |
| Setup at SS, hold at FF, both modes, extracted, 5% OCV | tile +7.6 ps and +6.0 ps, top +19.8 ps and +6.1 ps | signoff in rebuild-9, b05e287 | closed |
| Uncertainty 27 and 8 ps; port budgets 445, 315 and 2,500 ps | in the SDC of both levels; signoff's sdc check passes | signoff in rebuild-9, b05e287 | closed |
| Cells per tile (planned at order 6: 19,200 synthesized, 20,300 final) | 19,151 synthesized, 20,303 final | make cell-table in rebuild-9, b05e287 | closed against the planned size, which is rebuild-9's own count rounded; 12% under the requirements' estimate of 23,000 (order 4), which no check judges |
| Cells at the top without the tiles (planned: 28,200 synthesized, 36,800 final) | 28,156 synthesized, 36,783 final | make cell-table in rebuild-9, b05e287 | closed against the planned size, which is rebuild-9's own count rounded; 116% over the requirements' estimate of 17,000, which no check judges |
| Tile utilization 58% | 57.4% routed | make checks in rebuild-9, b05e287 | closed |
| Outline twice as wide as tall; die goals 5,250 and 111,000 um2 | top 466.56 by 233.28 um (108,839 um2), tile 56.592 by 89.640 um (5,073 um2) | signoff in rebuild-9, b05e287 | closed |
| Channels between tiles at most 12 um | 10.37 um | make checks in rebuild-9, b05e287 | closed |
| Keep-out: no cells, no wiring below M8 | no cell, wire, via or fill below M8 | make checks in rebuild-9, b05e287 | closed |
| SLVT at most 35% of cells | tile 10.0%, top 11.7%, design 10.3% | make checks in rebuild-9, b05e287 | closed |
| At least 90% of flops behind clock gates | tile 98.1%, top 92.0%, design 96.3% | make checks in rebuild-9, b05e287 | closed |
| Static IR drop 3% per rail (tile 1.0%, top 2.0%) | tile 0.25% and 0.22%, top 0.82% and 0.76% (VDD, VSS) | signoff in rebuild-9, b05e287 | closed |
| Idle power at most 15%, one polarization off at most 60% | idle 8.9%, one polarization 59.8% | make power in rebuild-9, b05e287 | closed, 0.2 points to spare |
| DRC, LVS, routing | signoff's DRC and LVS pass at both levels, 0 router markers | signoff in rebuild-9, b05e287 | closed |
| Slew, capacitance and fanout | both levels pass; the top's worst slew 303.6 ps at SS against 320 ps | signoff in rebuild-9, b05e287 | closed |
| Clock port skew and clock slew | port skew: tile 22.4 ps, top 29.3 ps against 44.4 ps; clock slew at TT: tile 36.2 ps, top 46.1 ps against 60 ps | signoff in rebuild-9, b05e287 | closed |
| Flat timing across the hierarchy, every mode and corner | worst hold 5.6 ps at FF, tile boundary 5.9 ps | make checks in rebuild-9, b05e287 | closed |
| Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) | 26 read-backs pass (13 a level); each SDC stands alone, times every endpoint and repeats the final database's slack | make handoff in rebuild-9, b05e287 | closed |

The planned sizes are those of the specification, section Cell counts, which replace the requirements'
estimates of 23,000 and 17,000 cells (order 4) by the figures of the order that is built (6). The locked planned
sizes in `signoff/*.limits.toml` are 46,000 and 34,000 cells.

### What main holds beyond release 1.0.1

main carries the power work of the next release, 1.1, and two repairs of the top that release 1.0.1 does not have.
None of it is signed off. Its layout is rebuild-10 (*rebuild-10: the top with the register-file mend and the SRAM
check derate* in `runs/`), one `make signoff` from a clean checkout, with the top taken from its ECO database
through the swap stage and the final stage again in rebuild-10s (*rebuild-10s: threshold swaps on rebuild-10's
routed top*). The tile gives `SIGNOFF PASS`. The top gives `SIGNOFF OPEN` (29 passed, open: mutants): every check
passes but the top's mutant draw, which stays open as a `tool:` row in `signoff/pending` (signoff 1.6d does not try
its no-output proof on a design of this size), so `signoff --release` fails on it. rebuild-10 and rebuild-10s are
not one uninterrupted `make signoff` of one commit, which a release needs.

* Register file: a `COMMIT` on the port at the first edge of a cfg reset no longer opens the held set's gate, so
  the held set changes only with a toggle flip (*Wharfe-NSQ specification*, section Cfg reset alone). The bench
  `tb/nsq_commit_reset_tb.sv` (`make sims-commit-reset`, and an `[[extra_bench]]` of the top's signoff) plays that
  sequence, and `make sims-commit-reset-bad` shows it failing on the register file without the mend.
* SRAM checks: both top SDCs, and so the hand-off SDCs, derate the SRAM's setup and hold checks by 10%
  (55 ps of hold and of setup in place of 50). rebuild-10 meets them (worst SRAM input +6.6 ps of hold at FF).
* Power: a clock root per polarization in the tile, and at the top a clock gate per polarization above the lane
  gates of the feed, collect, output stage and input write lanes (*Wharfe-NSQ specification*, sections Power
  management and RTL freeze; *Wharfe-NSQ design review*, cases R5-1 to R5-7 and R6-1 to R6-4, of which R6-3 and
  R6-4 are open in the specification's text).
* Flow: smaller delay buffers and a resized trunk in both trees, buffers for the SRAM bank rows, far tiles and
  clock ports, leaf drivers moved to far loads, and a tile core sized for the smaller tree. The tile's GDS for the
  top and the hand-off gives its own cells the tile's name as a prefix. A swap stage after the ECO
  (`flow/top/swap.tcl`, `make top-swap`) takes clock buffers of late port registers and drivers of pins near the
  slew limit to their SLVT twins, which keep every wire.

| Figure | Release 1.0.1 (rebuild-9, b05e287) | main (rebuild-10s, 494992b) | Aim | State on main |
|---|---|---|---|---|
| Tile signoff | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 passed, plain and `--release` (rebuild-10) | `SIGNOFF PASS` | met |
| Top signoff | `SIGNOFF PASS` | `SIGNOFF OPEN`, 29 passed, open: mutants; `--release`: `SIGNOFF FAIL` on mutants alone | `SIGNOFF PASS` | open: mutants (tool) |
| Setup at SS, hold at FF (signoff) | top +19.8 / +6.1 ps | top +18.1 / +4.3 ps | above 0 | met |
| Port skew, clock slew (signoff) | 29.3 ps, 46.1 ps | 43.0 ps at SS, 45.4 ps at TT | 44.4 ps, 60 ps | met, 1.4 ps to spare on port skew |
| Slew (signoff, SS) | 303.6 ps | 313.1 ps (`wire1282/A`) | 320 ps | met |
| Top mutants, all draw | 26 of 30 | 24 of 30 | at least 26 of 30 | open: a `tool:` row, `make survivors` stands in |
| DRC, LVS | pass | pass | pass | met |
| Full load, standard cells (`make power`) | 143.192 mW | 134.111 mW | at most 143.19 mW | met |
| Idle | 12.717 mW, 8.9% | 7.597 mW, 5.7% | at most 12.72 mW and 15% | met |
| One polarization off | 85.676 mW, 59.8% | 73.595 mW, 54.9% | at most 57.0% | met |

The top's reference rows in `runs/signoff.csv` are rebuild-10s's, from a full `signoff run --record`; its power
reads 159.89 mW there and in rebuild-10s's plain and `--release` runs. rebuild-10's signoff runs had read 105.74 mW
on the same workload (80.6 mW of it in the SRAMs in the release run, against 134.7 mW now); the cause was not
found, and no run since has repeated it.
`make checks`, `make sims`, `make power` and `make handoff` passed on rebuild-10s.

## Own checks

Each is a short script of the project, seen to fail on a bad input (*Layout target checks and flat timing*,
*Scan and reset simulations*, *Power ratios*, *Wharfe-NSQ hand-off views*).

| Check | Command | Result in rebuild-9 |
|---|---|---|
| Scan shift through every chain | `make sims-scan` | pass: tile 8 chains, top 68 chains, on the final netlists |
| Four-state reset simulation (Icarus) | `make sims-reset` | pass on the RTL and the final netlists, both reset orders |
| Flat timing across the hierarchy | `make checks-flat` | pass in all six sessions |
| Utilization, channels, keep-out, SLVT, gated flops | `make checks-targets` | pass |
| Power ratios | `make power` | pass |
| Hand-off views read back | `make handoff` | pass, 26 of 26 |
| The top's mutant survivors beside the RTL (stands in for signoff's no-output proof, which it does not try on the top) | `make survivors` | not run on release 1.0.1's RTL; on main (a8cf55a) all six survivors show no difference in 12 runs, and `make survivors-bad` fails as it must |

On main (rebuild-10s, 494992b, on its final netlists and databases) every check above passed, and so did these
newer ones: `make sims-pol-return` (a core reset with Y off, Y back in the next round, both reset lengths),
`make sims-commit-reset` (a `COMMIT` at the first edge of a cfg reset), `make sims-roots` (the tile's root gates,
in the main testbench and a one-tile bench), `make sims-gates` (no lane gate opens under a closed polarization gate
at the top), `make sims-lanes`, `make sims-capture` and `make sims-reset-rtl`, and each `-bad` target fails its bad
inputs as stated in *Scan and reset simulations*. `make survivors` was not run on rebuild-10 or rebuild-10s.

## Releases

| Release | Commit | Build | Verdicts |
|---|---|---|---|
| 1.0 | aaddd43 | rebuild-8: `make signoff` in a clean clone, in two invocations (record *rebuild-8*) | `SIGNOFF PASS` at both levels, plain and `--release` |
| 1.0.1 | b05e287 | rebuild-9: one uninterrupted `make signoff SIGNOFF_RELEASE=1` from a clean checkout (record *rebuild-9*) | `SIGNOFF PASS` at both levels, plain and `--release` |

Release 1.0.1 keeps release 1.0's layout. Its hand-off SDC is written from the final database for each mode
and corner, stands alone and times every endpoint (release 1.0's copied the project's SDC, which sources the
signoff installation's helper and, in a plain session, left the top's gated registers untimed in shift).

## Tools

OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3.11 with only its
standard library, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command: model self-test, vectors against the model, bank mappings and latency bounds |
| `make signoff` | Every level from RTL to GDS and hand-off views, the signoff command on both levels and the own checks; 5 h 49 min on 15 cores in rebuild-9, with a CI run and both top signoff runs beside it (`NUM_CORES=13 TOP_THREADS=13 TOP_CPUS=0-12 TILE_SIGNOFF_JOBS=2 SIGNOFF_JOBS=6 CHECKS_THREADS=4 SIMS_THREADS=4 HANDOFF_THREADS=3 HANDOFF_JOBS=4 SIGNOFF_RELEASE=1`) |
| `make handoff` | Hand-off views of both levels under `build/handoff/`, each read back in a session of its own; `make handoff-bad` shows the read-backs failing |
| `make tile-place`, `make top-place` | Each level through placement, one database a stage under `build/` |
| `make checks`, `make sims`, `make power` | The own checks on the final databases and netlists |
| `make cell-table`, `make power-breakdown`, `make hold-classes` | Reports: cells per unit, standard-cell power by unit, hold buffers by what they feed |
| `.ci/run` | Everything that CI runs |

The specification, port and register description, integration notes and hand-off views are in `doc/`, the
table of runs and their records in `runs/`. `build/` is a scratch folder; every result can be rebuilt from the
committed files.
