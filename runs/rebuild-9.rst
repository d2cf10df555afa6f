rebuild-9: release 1.0.1 from one uninterrupted make signoff
=============================================================

One ``make signoff`` from a clean checkout of b05e287, with the lock folder beside it, both levels from their
RTL, started at 08:44 and not touched until it ended at 14:34 (5 h 49 min):

.. code-block:: none

   make signoff NUM_CORES=13 TOP_THREADS=13 TOP_CPUS=0-12 TILE_SIGNOFF_JOBS=2 SIGNOFF_JOBS=6 CHECKS_THREADS=4 \
     SIMS_THREADS=4 HANDOFF_THREADS=3 HANDOFF_JOBS=4 SIGNOFF_RELEASE=1

The changes since release 1.0 (aaddd43) are in the hand-off alone (d1b8af4, b05e287): one SDC for each mode
and corner, written from the final database and standing alone, and a read-back that fails on an unconstrained
endpoint or on slack that differs from the database's (*Wharfe-NSQ hand-off views*). ``SIGNOFF_RELEASE=1`` adds
the release runs of both levels to ``make signoff``. No file of the flows changed, so the layout is release
1.0's.

Hand-off probe on rebuild-8's databases
---------------------------------------

Before the build, the new hand-off ran on rebuild-8's final files. A plain OpenROAD session on the top's logic
netlist, FF SPEF and Liberty with release 1.0's shift SDC gave:

.. code-block:: none

   Warning: There are 12458 unconstrained endpoints.
   u_in_stage/beat_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  450.24  445.83   -4.41 (VIOLATED)

Three ways of holding shift were tried in that session. Holding the clock gates' ``ENA`` at 1 beside
``scan_en`` at the port (A), or at the pins with ``SE`` at 0 on the gates (B), still left 12,458 endpoints
untimed: OpenSTA passes no rising edge through an ``ICG`` cell whose ``ENA`` or ``SE`` is held at 1. Holding
``scan_en`` at 1 on the scan flops' ``SE`` pins and at 0 on the gates' ``SE`` pins, with ``ENA`` left as data
(C), left none, and the mean ``clk_core`` arrival at FF rose from 403.0 ps (ungated registers only) to 419.5 ps,
signoff's figure. C is what ``scripts/handoff_write_sdc.tcl`` writes. ``make handoff`` at d1b8af4 then passed
every read-back, 0.00 ps from the reference sessions. The written SDC still relied on the session for
propagated clocks, so b05e287 makes it set them itself and the read-back stopped setting them; ``make handoff``
and ``make handoff-bad`` passed again with the same figures, and the build was started from b05e287. A first
start at d1b8af4 was stopped by hand after four minutes, in the tile's placement, for that change.

Same layout as rebuild-8
------------------------

Every stage repeated rebuild-8's files and figures (0ad3412's flow files, which b05e287 keeps):

.. list-table::
   :header-rows: 1

   * - Item
     - rebuild-8
     - rebuild-9
   * - Tile netlist after synthesis, final netlist, final DEF
     - --
     - equal, byte for byte (the DEF without its date line)
   * - Top netlist after synthesis
     - --
     - equal, byte for byte
   * - Top after the tree's repair (setup, hold)
     - +0.5 ps, +4.5 ps
     - +0.5 ps, +4.5 ps
   * - Top after global route
     - +8.4 ps, +14.4 ps, 72 long nets split, 1,269 hold buffers
     - the same
   * - Top detailed route
     - 0 markers, 3,818 s
     - 0 markers, 4,638 s (beside a CI run at nice 19)
   * - Top ECO, before repair
     - -0.8 ps, -8.9 ps, 23 slew pins, 22 nets on changed cells
     - the same
   * - Top ECO, after its route; final stage
     - +19.8 ps, +6.1 ps, 0 markers, no slew or capacitance miss
     - the same (ECO 4,522 s beside the CI run)
   * - Top final netlist, final DEF
     - --
     - equal, byte for byte (the DEF without its date line)

The tile took 43 minutes to its hand-off views, and the top's flow ran from 09:27 to 12:55.

Tile signoff
------------

``make tile-signoff`` and ``make tile-release`` (2 jobs each, one after the other, beside the top's flow):

.. code-block:: none

   SIGNOFF PASS nsq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nsq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +7.57 ps at SS and hold +6.01 ps at FF, as in rebuild-8. ``lock`` passed (3 of 3): the clone had the
lock folder beside it, which rebuild-8's had not, hence 28 checks against 27.

Hand-off
--------

``make handoff`` (4 jobs of 3 threads, 6 minutes) wrote the views of both levels and read all 26 back, every one
passing. The twelve SDC files equal, byte for byte, those written from rebuild-8's databases at b05e287. The
SDC read-backs:

.. list-table::
   :header-rows: 1

   * - Level
     - func SS, TT, FF (setup / hold, ps)
     - shift SS, TT, FF (setup / hold, ps)
   * - ``nsq_tile``
     - 7.57 / 10.32, 154.64 / 10.57, 215.27 / 6.01
     - 4,950.10 / 10.32, 5,133.23 / 10.57, 5,226.71 / 6.01
   * - ``nsq_top``
     - 19.83 / 19.96, 136.50 / 16.36, 195.40 / 6.06
     - 530.53 / 19.96, 618.63 / 16.36, 671.48 / 6.06

Each equals its reference session's to 0.00 ps, and no session has an unconstrained endpoint. Once the hand-off
was written, ``make handoff-bad`` ran in the same clone beside ``make signoff``'s final steps (it builds nothing
that they build) and failed release 1.0's shift SDC as it must:

.. code-block:: none

   FAIL  build/handoff/bad/nsq_top_shift_1.0.sdc does not stand alone: source /opt/signoff/sdc.tcl
   FAIL  clocks not propagated: clk_core clk_cfg
   FAIL  12458 unconstrained endpoints, such as {out_data[0]} {out_data[100]} ...
   FAIL  setup 667.72 ps, final database 671.48 ps, 3.76 ps apart (at most 0.50)
   FAIL  hold 15.29 ps, final database 6.06 ps, 9.23 ps apart (at most 0.50)
   handoff-bad: the SDC read-back fails on release 1.0's shift SDC

Top signoff and own checks
--------------------------

``make signoff``'s final steps ran side by side: the top's signoff run and its release run (6 jobs each), ``make
checks``, ``make sims`` and ``make power``. The top's signoff run:

.. code-block:: none

   SIGNOFF PASS nsq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal rebuild-8's in every check: setup +19.8 ps at SS, hold +6.1 ps at FF, worst slew 303.6 ps at
SS against 320 ps, port skew 29.3, 23.3 and 20.0 ps at SS, TT and FF against 44.4 ps, clock slew 46.1 ps at TT,
IR drop 0.82% and 0.76%, coverage 98.9% and 97.8%, mutants 26 of 30 and 16 of 20, 28,156 synthesized cells, cell
area 5,649.5 um2, 167.6 mW in signoff's power run, 34,264 timed endpoints. ``record`` passed against the
committed rows. ``lock`` passed here too (30 checks against rebuild-8's 29).

* ``make checks``: tile utilization 57.4%, channels 10.37 um, keep-out clean, SLVT tile 10.0%, top 11.7%, design
  10.3% (of 199,207 cells), flops behind gates tile 98.1%, top 92.0%, design 96.3%; flat timing passes in all six
  sessions, worst hold 5.6 ps at FF, 5.9 ps across the tile boundary, ``in_valid`` 10.1 ps.
* ``make sims``: scan shift through the tile's 8 chains (508 shifts) and the top's 68 (2,552 shifts), the
  four-state reset simulations and the lane and capture checks pass, and their bad inputs fail.
* ``make power`` (mW at TT): workload 143.192, idle 12.717 (8.9%), one polarization off 85.676 (59.8%), equal to
  rebuild-8's.

Release runs
------------

``SIGNOFF_RELEASE=1`` ran ``signoff run --release`` on both levels inside ``make signoff``, each into
``build/signoff_release/LEVEL``:

.. code-block:: none

   signoff run signoff/nsq_tile.toml --release -j 2 --out build/signoff_release/nsq_tile
   SIGNOFF PASS nsq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/nsq_top.toml --release -j 6 --out build/signoff_release/nsq_top
   SIGNOFF PASS nsq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and ``make signoff`` ended with:

.. code-block:: none

   == tile-signoff: exit 0
   == tile-release: exit 0
   == top-signoff: exit 0
   == checks: exit 0
   == sims: exit 0
   == power: exit 0
   == top-release: exit 0
   make signoff: every step passed

Reports run in the clone
------------------------

Once the hand-off was written, ``make cell-table``, ``make hold-classes``, ``make handoff-bad`` and ``make
checks-bad`` ran in the same clone beside the final steps, and ``make power-breakdown`` after ``make power``. Each
reads the final files in place, and none builds a target of ``make signoff``. ``make power-breakdown`` simulated
the three power runs again, since ``make power`` leaves no trace behind, and its tables add up to
``report_power``'s 143.192, 85.676 and 12.717 mW.

``make hold-classes`` counted 1,505 hold buffers on the final top, where ``make cell-table`` counts 4,204: the
script matched names that begin with ``hold``, and hold repair names a buffer after the module of its pin
(``u_feed/hold123``). 15c575e matches the leaf, and the fixed script, run on the same four databases, counts
4,204 (tile 596). The specification's cell counts use those figures.

Not run or not checked
----------------------

* A CI run (``.ci/run`` on a clean clone of da71b2d at nice 19, empty ``HOME``) ran beside the top's route and
  ECO, which took 4,638 s and 4,522 s against rebuild-8's 3,818 s and 3,510 s. It passed in 2,576 s.
* ``make top-routed-picture tile-routed-picture`` drew both levels from rebuild-9's GDS after the build. The
  PNG files equal ``nsq_top_rebuild8_routed.png`` and ``nsq_tile_rebuild8_routed.png`` byte for byte, so those
  stand for rebuild-9 and no copy is committed.
* ``make handoff-bad``, ``make checks-bad``, ``make cell-table`` and ``make hold-classes`` ran beside the final
  steps and not after them; they read only files that were complete by then.
