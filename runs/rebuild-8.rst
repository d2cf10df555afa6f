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
