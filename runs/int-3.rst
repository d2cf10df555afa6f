int-3: main's full build before release 1.1
============================================

A clean clone of main built the top from its RTL to GDS, hand-off views, both signoff runs of each level and the
own checks, against int-2's tile (8da1c77, whose tile inputs the later commits keep). The tile's build folder was
copied from int-2, and its files' dates set after the checkout so that make kept them. This is therefore not the
release build: that is one uninterrupted ``make signoff`` from a clean checkout, which builds the tile too.

.. code-block:: none

   make top-place TOP_THREADS=13 TOP_CPUS=0-12                          (at 9795563)
   make top-cts TOP_THREADS=13 TOP_CPUS=0-12                            (with a8cf55a's tree files)
   make signoff NUM_CORES=13 TOP_THREADS=13 TOP_CPUS=0-12 TILE_SIGNOFF_JOBS=2 SIGNOFF_JOBS=6 CHECKS_THREADS=4 \
     SIMS_THREADS=4 HANDOFF_THREADS=3 HANDOFF_JOBS=4 SIGNOFF_RELEASE=1  (at a8cf55a)

a8cf55a changes only the tree stage's files, which placement does not read, so the build is a8cf55a's. The top's
flow took 3 h 12 min (placement 22 min, tree stage 18, global route 12, detailed route 66, ECO 65, final 6), and
make signoff's final steps 50 min after the hand-off.

Layout
------

The tree stage hung seven lane gates below polarization gates within their gates' subtrees (the new port-register
step), so no port register is outside the flow's window:

.. code-block:: none

   port registers: gate u_feed/g_capture[2].g_lane[3].lane_gate/icg moves +46.3 ps at SS, +25.6 ps at FF, within u_feed/polarization_clk\[1\]
   port registers: gate u_in_stage/g_bank[1].g_write_lane[0].data_gate/icg moves -36.3 ps at SS, -13.6 ps at FF, within u_in_stage/polarization_clk\[0\]
   ...
   port window ss: 0 of 793 port registers over 35.0 ps from the mean, worst -33.5 ps
   port window ff: 0 of 793 port registers over 35.0 ps from the mean, worst +19.6 ps
   worst slack max 3.0
   worst slack min 4.9

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, hold (flow, ps)
     - Notes
   * - tree stage
     - +3.0, +4.9
     - 22 slow clock nets split, 1,228 hold buffers inserted
   * - global route
     - +11.4, +14.3
     - 0 overflow, 139 long nets split, 103 slow drivers sized, 502 hold buffers
   * - detailed route
     - +24.4, -21.9 (ECO's first read)
     - 0 markers, 3,969 s; one slew miss
   * - ECO
     - +24.2, +2.2
     - 8 delay cells (the worst before u_regs/core_reset_sync/third_stage, -21.9 ps), every wire routed again,
       0 markers, 3,902 s, no slew or capacitance miss
   * - final
     - +24.2, +2.2
     - design area 49,096 um2, die 464.40 by 232.20 um (107,834 um2)

The routed top (``make top-routed-picture``):

.. image:: nsq_top_int3_routed.png
   :width: 100%

Signoff
-------

.. code-block:: none

   SIGNOFF FAIL nsq_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nsq_top (not signed off): 24 passed; failed: drc, lvs, levels, record; open: mutants, clocks; not applicable: frozen, antenna, rebuilt, faults

The release runs gave the same verdicts, the top's with mutants and clocks failing too, since a release fails any
open item. What failed, and what was done:

* ``record`` at both levels: the power and area of release 1.0.1's reference rows (tile 7.210 mW, now 6.767; top
  167.63 mW and 5,649.5 um2, now 159.88 mW and 5,332.2 um2). The tile's rows were renewed with ``signoff run
  --record`` on the same tile (SIGNOFF PASS, 27 passed, record not applicable while recording), and the top's
  with ``--only placement,power --record``. ``levels`` failed at the top only because the tile's run failed.
* ``lvs`` and ``drc`` at the top: ``gds/cells: 1 cells differ between the GDS and the database: nsq_tile is not
  drawn as in its library``, and ``rule/M6.AUX.3: 4 of 'M6 may not bend' at (318.85, 5.84) ...``, a rule that stock
  blocks do not break. The top's GDS stream names its via cells after the vias, as the tile's does, and the merge
  joined same-named cells: the top's ``VIA_VIA56_3_2_66_58`` is 0.064 um taller than the tile's (bounding boxes
  -240,-420;240,420 and -240,-388;240,388 in database units), and one of the tile's vias of that name sits at
  (318.90, 5.744), beside the first marker. d0bc7f8 gives the tile's own cells the prefix ``nsq_tile_`` in the GDS
  that the top merges and the hand-off gives. The same top streamed again with such a tile GDS holds every via
  cell of the tile as the tile's GDS draws it; signoff has not yet run on it.
* ``clocks`` at the top: ``slew/func/TT: 65.625 ps (at most 60), u_in_stage/g_input_lane[3].lane[103]$_SDFF_PN0_/CLK;
  16 of 7147 pins over``. Port skew passes (38.1 ps at SS, 30.8 at TT, 30.4 at FF against 44.4 ps). The leaf
  buffer of that register's net stands at (49.8, 126.4) um and its ten registers about (27, 158), 55 um away: the
  leaf step leaves leaves of port registers in place, and the slow-net step split only nets with near and far
  loads. On placement parasitics the net read 64.4 ps at SS at the tree stage, over the 45 ps split limit. The
  slow-net step now moves such a driver to its loads (see top-cts-14 below).
* ``mutants``: 24 of 30 over all modules (80%) and 18 of 20 in control logic (90%), as in ci-7; signoff notes
  ``survivors were not tried for differences that no output uses: the design is too large``. It is a tool row
  in ``signoff/pending`` now, with ``make survivors`` standing in.

Every other check passed at both levels, among them setup +22.2 ps at SS and hold +2.0 ps at FF at the top (tile
+11.2 and +5.2 ps), the top's worst slew 308.4 ps at SS against 320 ps, IR drop 0.69% and 0.65%, coverage 99.0%
of lines and 98.0% of branches, 0 router violations and 34,542 timed endpoints.

Own checks, simulations and hand-off
------------------------------------

``make checks``, ``make sims`` and ``make handoff`` passed, and every bad input of ``make sims`` failed as stated:

* utilization 57.8%, channels 10.37 um, keep-out clean, SLVT tile 10.0%, top 7.7%, design 9.6%; flops behind clock
  gates tile 98.0%, top 93.7%, design 96.7%;
* flat timing in all six sessions, worst hold 2.6 ps at FF, setup 11.2 ps at SS;
* 26 read-backs of the hand-off views, each SDC 0.00 ps from its reference session: the top's func setup and hold
  22.24 / 22.93 ps at SS, 135.12 / 12.93 at TT, 194.84 / 2.04 at FF; the tile's 11.23 / 12.24, 152.43 / 9.11 and
  208.90 / 5.17.

``make cell-table`` stopped first on the tile's X and Y root gates, which no unit named (``FAIL
build/synth/nsq_tile/stat.txt: module path 'y_root_gate' is in no unit``); with d0bc7f8's unit pattern it gave tile
19,152 synthesized and 20,228 final standard cells, top 28,121 and 34,768, the whole design 181,337 and 196,592.
``make hold-classes``: 558 hold buffers in the final tile, 2,684 in the final top (310 before scan-in pins, 1,401
before functional pins, 32 before both, 941 on port paths).

``make checks-bad`` on the same files passed: each of its six checks (utilization, channels, keep-out, SLVT, gated
flops, flat timing) failed on its bad input and named every planted fault. ``make handoff-bad`` was started in the
same clone and stopped: make judged the tile's synthesis out of date there (the tile's build folder had
been copied in) and began to build the tile again, which would have overwritten int-3's tile. It was not run on
int-3, and the cause of make's judgement was not looked for.

Power
-----

``make power`` on the final netlists and SPEF of both levels (release 1.0.1's method and windows):

.. code-block:: none

   run           clock      seq     comb  leakage    cells     SRAM   ratio
   workload     32.518   39.928   61.645    0.395  134.086   64.863  100.0%
   idle          4.903    1.285    1.391    0.564    7.578    1.547    5.7%
   one_pol      19.729   21.433   32.494    0.477   73.662   65.054   54.9%
   PASS power ratios

Against release 1.0.1 (rebuild-9: 143.192, 12.717 and 85.676 mW, 59.8%): full load -9.1 mW, idle -5.1 mW, one
polarization off 54.9%. ``make power-breakdown`` gives the rows by unit and tree level, which *Power ratios* quotes in section int-3 on
final netlists.

top-cts-14: the slow-net step on int-3's placement
--------------------------------------------------

The tree stage of main with the slow-net step that moves a driver to its loads when all of them lie in the far
half, run on int-3's placed top (``flow/top/cts.tcl`` on int-3's ``5_place.odb``, 8 threads, in a probe clone):

.. code-block:: none

   clock slew: clknet_4_14__leaf_u_in_stage\/g_input_lane\[3\].lane_clk at 66.7 ps, its driver ... moves 61 um to the centre of its 8 loads
   clock slew: clknet_4_15__leaf_u_in_stage\/g_input_lane\[3\].lane_clk at 64.4 ps, its driver ... moves 55 um to the centre of its 10 loads
   clock slew: net5620 at 114.1 ps, its driver wire5625 moves 75 um to the centre of its 14 loads
   clock slew: 22 clock nets over 45 ps at SS split, 8 drivers moved to their loads
   port window ss: 0 of 793 port registers over 35.0 ps from the mean, worst -33.9 ps
   port window ff: 0 of 793 port registers over 35.0 ps from the mean, worst -18.9 ps
   worst slack max 2.9
   worst slack min 5.0

Five of the eight moved drivers are input lane 3's leaves (41 to 61 um), one the level-2 net of the ``_regs``
branch (a BUFx24 that repair had placed 75 um from its fourteen leaf buffers), two the register file's dither
leaves. Hold repair inserted 1,191 buffers (int-3's tree stage 1,228). On placement parasitics, register clock pins
over 50 ps at SS fell from 92 to 34 of 7,179, and the worst are now the register file's shadow dither registers
(67.3 ps at SS, on a net whose driver already stood at its loads' centre), which signoff did not flag at TT in
int-3. Global route of the same database (``flow/top/grt.tcl``, 9 threads) had no overflow, split 138 long nets,
sized 95 slow drivers and inserted 13 hold buffers (int-3: 502), and ended at setup +15.4 ps and hold +13.7 ps
(int-3: +11.4 and +14.3 ps). The tree was not routed in detail, so signoff's clock slew on it is not known.

Not run
-------

A tile built in the same command as the top, signoff on a GDS with the renamed tile cells, and signoff's clock slew
on a tree with the moved drivers: the release build gives all three.

CI
--

``.ci/run`` on a clean clone of 793ea05 (``env -i`` with PATH, FLOW_HOME and PYTHON_EXE, an empty HOME, without the lock folder
beside it) passed in 1,235 s: the top's function checks gave ``SIGNOFF PARTIAL`` with the mutant score
open under its tool row, and the tile and top flows through placement, the early check, the floorplan checks and
the tile's bench passed. Later commits change documents and run records only.
