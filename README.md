# Wharfe-NSQ

Wharfe-NSQ is the four-rail noise-shaping quantizer that drives the four-bit DACs of a D-band backhaul
transmitter. It takes 8-bit samples of XI, XQ, YI and YQ at 15 GS/s per rail and returns 4-bit offset-binary DAC
codes at the same rate, through a sixth-order error-feedback loop with dither. It is built in ASAP7 at 1.125 GHz
as one top level (`nsq_top`) holding eight copies of one hardened engine tile (`nsq_tile`, eight engines each) and
12 two-port SRAMs.

![Placed top level](runs/nsq_top_placed.png)

The placed top (run top-place-3): input banks in the west, two rows of four tiles with the spine between them,
output banks and the register port in the north-east, and the PLL keep-out hatched in the south-east.

## Status

The design is placed at full size on its floorplan at both levels. It is **not signed off**: there is no clock
tree, routing or GDS yet, so `signoff` has judged only the function, the constraints and the taps.

Figures are from the runs named, at the commit given; `runs/README.rst` has the table of runs. Timing is at SS
(setup) and FF (hold) with placement parasitics and ideal clocks, so every timing figure is an estimate until
the clock tree is built. Top figures also rest on the tile's own estimated views and the typical-only SRAM view.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| 15 GS/s per rail | 15.0 GS/s (`FIGURE rail_gsps`) | bench workload, a3f5195 | met |
| Testbench passes on the RTL | 10 of 10 runs | bench, a3f5195 | met |
| Mutants: 85% of 30, 70% of 20 in control | 86.7%, 80% | mutants in .ci/run, d7c38b8 | met, 10 survivors listed below |
| About 23,000 cells per tile, order 3 to 6 | 19,127 at order 6 (the largest allowed) | tile-place-4, e31b88a | open: 17% under the estimate |
| About 17,000 cells at the top | 27,472 synthesized | top-place-3, 9139085 | open: 62% over the estimate |
| Tile utilization 58% | 57.5% floorplan, 59% placed | tile-place-4, top-place-3 | met |
| Outline twice as wide as tall | 416.88 by 208.44 um | top-place-3, 9139085 | met |
| Channels between tiles at most 12 um | 10.37 um | floorplan check, top-place-3 | met |
| Keep-out: no rows, cells or wiring below M8 | none found | floorplan check, top-place-3 | met at placement |
| Placed WNS within about 5% of 888.8 ps (-44 ps) | tile +39.8 ps, top +101.8 ps | tile-place-4, top-place-3 | met |
| Hold 8 ps uncertainty, at FF | tile +11.7 ps, top -14.2 ps on SRAM inputs | tile-place-4, top-place-3 | open: SRAM clock branch not built |
| SLVT at most 35% of cells | 10% of the tile's cells | tile-place-3 | met by count, no script yet |
| At least 90% of flops behind clock gates | tile 97.7% (order 4), top 88% | synthesis counts of the RTL | estimate, no script yet |
| Static IR drop 3% (tile 1.0%, top 2.0%) | top 1.7% at TT with 40 mW per tile | top-place-3 | estimate |
| Idle power at most 15%, one polarization off at most 60% | not measured | - | open |
| Routing, DRC, LVS, GDS, sign-off in every mode | not reached | - | open |

Every open miss stands in `signoff/pending` with its figure.

The locked planned sizes in `signoff/*.limits.toml` are 46,000 cells for the tile and 34,000 for the top, twice
the requirements' estimates of 23,000 and 17,000, so the size check there is looser than the specification.

The mutants left ten survivors. Two (a history tap loaded one cycle early, and a dropped carry term in the first-tap
adder) got directed tests and are caught. The other eight change no value at the ports, by reasoning and by
1.2 million cycles of side-by-side simulation each, not by proof: clock-gate enables stuck on whose extra loads
nothing reads, a test enable stuck high while `scan_en` is 0, resets of flags that the next block rewrites before
use, and a sequencer bit that is always 0.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the project's own two-port model of `fakeregfile_128x64` |
| `model/` | Bit-exact Python reference model, the vector generator and the bank and latency checks |
| `tests/cases/` | Vectors written by `python3 model/make_cases.py` from `tests/cases/cases.toml` |
| `tb/` | Self-checking top-level testbench (ten runs) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage (`common/`, `tile/`, `top/`) |
| `scripts/` | Floorplan and scan target check of the placed top |
| `signoff/` | Sign-off configuration of both levels and their locked limits |
| `doc/` | Specification (`plan.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`) |
| `runs/` | Table of runs, one record for each run that decided something, and layout pictures |

## Tools

The project needs OpenROAD, OpenSTA, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3.11
with only its standard library, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
machine's `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command: model self-test, vectors against the model, bank mappings and latency bounds |
| `signoff run signoff/nsq_top.toml --only lock,design,bench,mutants` | Testbench and mutants on the RTL |
| `make tile-place`, `make top-place` | Each level through placement, one database a stage under `build/` |
| `make tile-ci` | Tile synthesis and flow through global placement, then `signoff run --early` on it |
| `make top-check` | Floorplan and scan targets of the placed top (`make top-check-bad` shows it failing) |
| `.ci/run` | Everything that CI runs |

`build/` is a scratch folder; every result can be rebuilt from the committed files.
