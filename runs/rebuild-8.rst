rebuild-8: both levels from a clean clone, with long nets of fixed drivers split at global route
===============================================================================================

``make signoff`` in a clean clone at d1c1f1b, both levels from their RTL (``NUM_CORES=13 TOP_THREADS=13
TOP_CPUS=0-12 TILE_SIGNOFF_JOBS=2 SIGNOFF_JOBS=12 CHECKS_THREADS=4 SIMS_THREADS=4 HANDOFF_THREADS=4``). The
tile's flow ran first in the same clone at 0b2c7f8 (``make tile-handoff NUM_CORES=13``), whose tile files are
those of d1c1f1b; ``make signoff`` then found the tile's steps done and went on from the tile's signoff run. The
changes since rebuild-7 (cdc5392):

* 8837923 and d920628. Every stage that has parasitics reads the SDC after them (global route, ECO, final
  reports), since the port budgets count from the register nearest the mean clock arrival, which read_sdc picks
  with the parasitics of that moment. The slew step splits an input port's net from the port's pin.
* d1c1f1b. At global route every net of an input port or a macro output whose farthest load lies over 100 um
  from the driver is split once, whatever its slew, since no drive can be sized for it: rebuild-7's ECO reroute
  took ``u_tile[4]``'s ``scan_out[6]`` (139.6 um) from 200 ps to 366.2 ps at SS. The slew step and these splits
  are placed and routed before setup repair.
* 0b2c7f8. ``make signoff`` runs the tile's signoff beside the top's flow.

Probe of the global-route stage
-------------------------------

d1c1f1b's global-route stage on rebuild-7's tree database (``6_cts.odb``), 2 threads, 1,000 s. A first try
with the splits made after the slew step but before ``repair_timing`` (8837923's order) stopped in
``repair_timing`` with signal 11, in the router's pin access for the dirty nets (``updateDirtyPAData``): the
database-made buffers were not yet placed in rows. With the splits placed (``detailed_placement``) and routed
(incremental global route) before setup repair:

.. code-block:: none

   slew drivers: 120 drivers and 8 input ports of pins over the slew limit less 20%, 120 sized to fit, 8 nets split, 0 left
   long nets: 72 nets of input ports and macro outputs reach over 100 um, 72 split
   worst slack max 8.4      (rebuild-7: 1.6)
   worst slack min 14.4     (rebuild-7: 14.5)

0 overflow, 1,269 hold buffers (rebuild-7: 1,191), no slew, capacitance or fanout violator in the stage's
electrical report. The 72 nets are 17 ``scan_in`` ports, 32 of the tiles' ``scan_out`` pins, 18 code
outputs of ``u_tile[0]``, ``u_tile[2]`` and ``u_tile[6]`` into the collector and 5 read-data pins of
``u_output_bank[0]`` (``build/top/reports/grt_long_nets.rpt``).

The probe's layout after global route is ``nsq_top_grtprobe8_grt.png``, drawn by ``flow/top/picture.py`` (``make
top-picture`` pointed at a DEF written from the stage's database), cells coloured by unit; the hatched keep-out
holds no cell. The picture does not single out the split buffers.

Tile
----

The tile's flow gave rebuild-4's figures again (its netlist is the same file, byte for byte, as rebuild-4's final
netlist in rebuild-7's clone): setup +7.6 ps and hold +6.0 ps in signoff. ``make tile-signoff`` (2 jobs, beside
the top's flow): ``SIGNOFF PASS``, 27 checks passed, record 18 of 18. ``signoff run signoff/nsq_tile.toml
--release -j 2 --out build/signoff_release/nsq_tile`` in the same clone at d1c1f1b, beside the top's flow:

.. code-block:: none

   SIGNOFF PASS nsq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The routed tile from its GDS is ``nsq_tile_rebuild8_routed.png``.

Top: tree, global route and route
---------------------------------

Synthesis, placement and the tree gave rebuild-7's figures, as their files have not changed: port window clean
(worst -31.6 ps at SS, -16.6 ps at FF against 35 ps), setup +0.5 ps and hold +4.5 ps after the tree's repair,
438 s. Global route, 919 s on 13 threads, equal to the probe above: 0 overflow, 8 port nets and 72 long nets
split, setup +8.4 ps, hold +14.4 ps, 1,269 hold buffers, design area 49,966 um2 (47%). Detailed route: 0 markers,
3,818 s.

First ECO attempt
-----------------

On the flow's extraction of the routed top the ECO read setup -0.8 ps, hold -8.9 ps and 23 slew pins, all on
long feed nets in ``u_feed`` (worst 341.0 ps against 320 ps; rebuild-7 had 37). It then stopped in the slew step
with ``invalid command name "NULL"``: the step numbers its split buffers from ``slew_split_1`` in each session, and
global route had made ``slew_split_1`` to ``slew_split_8``. ``make signoff`` went on to its later steps, which
failed for want of the final top. 0ad3412 numbers the ECO's splits on from the highest in the database. It changes
only the ECO's script, so ``make signoff`` was started again in the same clone at 0ad3412 (same settings), and make
rebuilt the ECO and the stages after it; the tile's signoff run was repeated beside it.

ECO and final top
-----------------

``make signoff`` at 0ad3412 rebuilt the ECO from the same routed top. It read the same figures before repair
(setup -0.8 ps, hold -8.9 ps on ``u_collect/write_data[162]``'s scan input, 23 slew pins in ``u_feed``), numbered
its splits from ``slew_split_9``, and then: repair_design 2 buffers on 4 nets; the slew step 3 drivers sized and
1 net split; one cell to LVT for hold and three to SLVT for setup; five delay cells before scan inputs under its
5 ps hold target (worst -8.9 ps to +9.2 ps). 22 nets sat on changed cells, so the top was routed again from its
global route: 0 markers, 3,573 s on 13 threads in all. On its extraction after the route:

.. code-block:: none

   worst slack max 19.8     (setup at SS, ps)
   worst slack min 6.1      (hold at FF, ps, with the tiles' early derate)
   eco: 0 slew and 0 capacitance misses after

The final stage (379 s), which reads the SDC after the SPEF and without the early derate, read the same +19.8 ps
and +6.1 ps, with no slew, capacitance or fanout violator. The two rows of rebuild-7's misses were taken out of
``signoff/pending`` on these figures (aaddd43), and the clone was moved to aaddd43 (which changes no built file)
while ``make handoff`` ran, before the top's signoff run.

Signoff
-------

``make signoff``'s own top signoff run (12 jobs, beside the own checks), in the clone at aaddd43:

.. code-block:: none

   SIGNOFF PASS nsq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff: every step passed

The release runs, each with its own output folder, in the same clone (clean, no lock folder beside it, so
``lock`` is not applicable there; ``signoff lock`` in the main checkout passes):

.. code-block:: none

   signoff run signoff/nsq_top.toml --release -j 6 --out build/signoff_release/nsq_top          (aaddd43, 53 min)
   SIGNOFF PASS nsq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff run signoff/nsq_tile.toml --release -j 2 --out build/signoff_release/nsq_tile        (d1c1f1b)
   SIGNOFF PASS nsq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/nsq_tile.toml --release -j 8 --out build/signoff_release_aaddd43/nsq_tile (aaddd43)
   SIGNOFF PASS nsq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Figures of the top's release run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-7
     - rebuild-8
   * - Setup at SS / hold at FF (ps)
     - +16.8 / -1.2
     - +19.8 / +6.1
   * - Worst setup path
     - ``u_regs/core_reset_sync/rst_sync_n`` to a ``u_collect`` gate
     - ``u_regs/pending_rail_en[3]`` to the enable of ``u_in_stage``'s lane 3 gate
   * - Worst hold path
     - ``in_valid`` into ``u_in_stage/beat_lanes[3]``
     - ``u_collect/write_address[25]`` into ``u_output_bank[3]``'s SRAM
   * - Slew at SS, worst pin
     - 3 pins over, 366.2 ps
     - none over, 303.6 ps (``u_feed``), limit 320 ps
   * - Port skew, clk_core, SS / TT / FF (ps, limit 44.4)
     - 31.4 / 25.3 / 21.1
     - 29.3 / 23.3 / 20.0
   * - Clock slew at TT (ps, limit 60)
     - 45.5
     - 46.1
   * - IR drop VDD / VSS (limit 2%)
     - 0.82% / 0.76%
     - 0.82% / 0.76%
   * - Coverage, lines / branches
     - 98.9% / 97.8%
     - 98.9% / 97.8%
   * - Mutants, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - Cell area (top's own cells), power (signoff's run)
     - 5,610 um2, 167.5 mW
     - 5,649.5 um2, 167.6 mW

``record`` passed (19 of 19 figures within its bounds of the committed rows, which were rebuild-6's). Then
``signoff run signoff/nsq_top.toml --record --only size,bench,placement,routing,power,slack -j 10`` (its own
``--out``, 15 minutes) wrote rebuild-8's figures of those checks into ``signoff.csv``: cell area 5,649.47 um2,
hold +6.061 ps, power 167.63 mW, setup +19.829 ps, synthesized cells 28,156, wire length 521,501 um. The other
rows (areas of the outline, endpoint and exception counts) stay rebuild-6's and equal rebuild-8's but for
34,260 timed endpoints against 34,264. The worst paths of both levels' release runs are in
``rebuild-8_paths.txt`` (``scripts/worst_paths.py``).

Own checks, simulations, power and hand-off
-------------------------------------------

Run by ``make signoff`` on the final databases, all with exit 0:

* ``make handoff``: every view of both levels written and all 20 read back.
* ``make checks``: tile utilization 57.4%, channels 10.37 um, nothing in the keep-out below M8, SLVT tile 10.0%,
  top 11.7%, design 10.3% (of 199,207 cells), flops behind clock gates tile 98.1%, top 92.0%, design 96.3%;
  flat timing passes in all six sessions, worst hold 5.6 ps at FF (func and shift), across the tile boundary
  5.9 ps at FF, ``in_valid`` at the inputs 10.1 ps at FF.
* ``make sims``: scan shift through the tile's 8 chains (508 shifts) and the top's 68 chains (2,552 shifts), the
  four-state reset simulations, the lane and capture checks pass, and their bad inputs fail as they must.
* ``make power`` (mW at TT): workload 143.192, idle 12.717 (8.9%, limit 15%), one polarization off 85.676 (59.8%,
  limit 60%).

Not run or not checked
----------------------

* ``make signoff`` ran in two invocations in one clone: the tile's flow at 0b2c7f8, then ``make signoff`` at
  d1c1f1b, which failed at the top's ECO, then again at 0ad3412, which rebuilt the ECO and what follows. The
  clone moved to aaddd43 (pending rows only) before the top's signoff run. Each step's inputs were those of the
  commit named, and no commit between them changes a file that an earlier step built from, but no single
  uninterrupted ``make signoff`` from a clean checkout of aaddd43 has been run.
* ``make checks-bad``, ``make power-breakdown``, ``make hold-classes`` and ``make cell-table`` were not run on
  rebuild-8; the power document's breakdown tables stay rebuild-7's.
* The reference rows outside the six checks above were not renewed; ``timed_endpoints`` stays rebuild-6's 34,260.
