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
