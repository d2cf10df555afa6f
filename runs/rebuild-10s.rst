rebuild-10s: threshold swaps on rebuild-10's routed top
=======================================================

rebuild-10 (*rebuild-10: the top with the register-file mend and the SRAM check derate*) left the top with two
layout misses in signoff: port skew 49.7 ps at SS against 44.4 ps, on input lane 2's port registers, and one pin
at 326.0 ps of slew against 320 ps (``wire1282/A``). This run adds the swap stage (``flow/top/swap.tcl``, 6672563)
between the ECO and the final stage, in rebuild-10's clone and build, and takes the top from rebuild-10's ECO
database (``9_eco.odb``, ``9_eco.spef``) to signoff again. The tile, the top's RTL and everything up to the ECO are
rebuild-10's.

.. code-block:: none

   make top-gds NUM_CORES=13 TOP_THREADS=13 TOP_CPUS=0-12      # swap 65 s, final 330 s, then the GDS
   signoff run signoff/nsq_top.toml --record -j 6
   make -j 2 handoff HANDOFF_THREADS=3 HANDOFF_JOBS=2
   make sims SIMS_THREADS=3; make checks CHECKS_THREADS=4; make power
   signoff run signoff/nsq_top.toml -j 6                       # after the pending rows below were removed
   signoff run signoff/nsq_top.toml --release -j 6 --out build/signoff_release/nsq_top

The first ``make top-gds`` ran the swap and final stages but kept the old GDS, because the GDS rule named the DEF,
whose own rule has no recipe (ee9bff6 names the database instead). The second stopped on a duplicate macro, since
KLayout also read the top's abstract ``nsq_top.lef`` beside the DEF (494992b lists the LEFs alone). The third wrote
the GDS that signoff judged. The clone was at 494992b for the flow and at a9985ad for the last two signoff runs,
which differ only in ``signoff/pending`` and ``runs/signoff.csv``.

Swap stage
----------

The port registers' offsets are taken from their own mean, at SS on late arrivals and at FF on early ones, on the
ECO's extraction with the scan enable free. Every swap is a threshold twin (LVT to SLVT), which keeps footprint,
pins and wires, so the routed database keeps its wires; a swap stays only if hold and setup keep min(before,
target), and, for a clock buffer, only if its register comes at least 1 ps nearer the mean and no port register
ends further from it than before.

.. code-block:: none

   swap: before, port registers at ss from -36.7 to +44.8 ps about their mean of 653.1 ps
   swap: clkbuf_4_11__f_u_in_stage/g_input_lane[2].lane_clk to SLVT ... from +44.8 to +36.7 ps past the mean
   swap: clkbuf_4_10__f_u_in_stage/g_input_lane[2].lane_clk to SLVT ... from +40.4 to +33.0 ps past the mean
   swap: clkbuf_3_5_0_u_in_stage/g_input_lane[2].lane_clk to SLVT ... from +36.9 to +30.5 ps past the mean
   swap: clock_branch_u_in_stage_beat_lanes_1_SDFF_PN0__buffer to SLVT ... from +36.6 to +30.9 ps past the mean
   swap: clock_branch_u_in_stage_beat_lanes_0_SDFF_PN0__buffer to SLVT ... from +36.5 to +30.9 ps past the mean
   swap: after, port registers at ss from -36.2 to +36.3 ps about their mean of 652.6 ps
   swap: 5 clock buffers to SLVT, 7 port registers left past 35 ps
   swap: place3431 to SLVT, wire1282/A from 326.0 to 313.1 ps
   swap: after, setup 18.5 ps, hold 4.3 ps
   swap: 0 slew and 0 capacitance misses after

Seven port registers stay past the flow's 35 ps window (``u_in_stage/beat_valid`` and six of lane 2's, up to
+36.3 ps): a further swap above them would take the output stage's early registers (-36.2 ps) further from the
mean than they are. The lane gate and the tree above it are not swapped, so the gate's enable check (the worst
setup path) keeps its clock.

Sign-off
--------

The ``--record`` run (at 494992b) failed only on the three pending rows that nothing failed under any more
(clocks, electrical, record), and wrote the top's figures to ``runs/signoff.csv``. With those rows removed
(a9985ad), the plain run and the ``--release`` run gave:

.. code-block:: none

   SIGNOFF OPEN nsq_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL nsq_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Items of the plain run's ``report.json`` (name, status, text):

.. code-block:: none

   port_skew/func/SS/clk_core pass 0.043001 ns (at most 0.04444), u_in_stage/beat_valid$_SDFF_PN0_/CLK at 0.6487, mean 0.6057; 0 of 793 port registers over
   port_skew/func/TT/clk_core pass 0.038524 ns (at most 0.04444), u_in_stage/g_input_lane[2].lane[115]$_SDFF_PN0_/CLK at 0.4945, mean 0.456; 0 of 793 port registers over
   port_skew/func/FF/clk_core pass 0.036184 ns (at most 0.04444), u_in_stage/g_input_lane[2].lane[115]$_SDFF_PN0_/CLK at 0.4059, mean 0.3697; 0 of 793 port registers over
   slew/func/TT (clocks) pass 45.442 ps (at most 60), u_regs/shadow_dither[9]$_SDFF_PN0_/CLK; 0 of 7147 pins over
   slew/func/SS (electrical) pass 0 pins over; worst wire1282/A 0.3131 ns (at most 0.32)
   all (mutants) fail 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

* Port skew passes with 1.4 ps to spare at SS. The worst register is now ``u_in_stage/beat_valid``, behind the
  tree's own buffers, which the stage could not swap without moving the output stage's early registers further
  out.
* Setup +18.1 ps at SS and hold +4.3 ps at FF are rebuild-10's: the swaps changed neither worst path.
* Power reads 159.89 mW in the ``--record``, plain and ``--release`` runs. rebuild-10's plain and release runs had
  read 105.74 mW on the same workload (80.6 mW of it in the SRAMs in the release run, against 134.7 mW now); the
  cause was not found.
* mutants: signoff 1.6d again did not try its no-output proof on the top; the row stays a ``tool:`` row.

Own checks
----------

``make checks`` (utilization, channels, keep-out, SLVT 7.6% at the top and 9.6% for the design, gating, flat
timing in all six sessions), ``make sims`` (scan, reset, the polarization, capture and lane checks, the
commit-reset and pol-return benches with their bad inputs failing at output beats 56 and 84) and ``make handoff``
(26 read-backs) passed. ``make power`` on the final netlists and SPEF, in mW at TT:

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - Ratio
   * - workload
     - 134.111
     - 100.0%
   * - idle
     - 7.597
     - 5.7%
   * - one_pol
     - 73.595
     - 54.9%

Afterwards, in the same clone and build: ``make handoff-bad`` (the LEF read-back fails on an abstract without
``clk_core`` and the SDC read-back on release 1.0's shift SDC, as they must), ``make cell-table`` (top 28,137
synthesized and 34,661 final standard cells, 7,147 registers; 181,353 synthesized and 196,485 final for the whole
design with eight tiles) and ``make hold-classes`` (2,636 hold buffers at the top's final stage: 305 on scan
inputs, 1,445 functional, 27 both, 859 on ports) all exited 0. ``make survivors`` was not run on this build.

The routed top, drawn from this build's GDS by ``make top-routed-picture``, which gave rebuild-10's picture byte for
byte, since the swaps change no wire:

.. image:: nsq_top_rebuild10_routed.png
