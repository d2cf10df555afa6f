rebuild-2: make signoff in a clean clone, restarted twice at the top, lost in detailed route
==========================================================================================

``make signoff NUM_CORES=14 TOP_THREADS=14 TOP_CPUS=0-13 SIGNOFF_JOBS=12`` ran in a clean clone of 106d9e6. The
top was stopped twice by hand when a fix for what the run had shown was committed, and make carried on from the
stage whose script had changed. The run was lost in the top's detailed route when its machine was replaced, with
its databases and logs, so the figures below are those written down while it ran, and no layout picture of it
exists. Its tile was the same as rebuild-1's (``nsq_tile_rebuild1_routed.png``).

.. list-table::
   :header-rows: 1

   * - Part
     - Commit in the clone
     - Started at
     - Ended
   * - 1
     - 106d9e6
     - synthesis
     - stopped by hand at the top's grid, after the tile's signoff run
   * - 2
     - e7c1219
     - top tree stage
     - stopped by hand 15 minutes into detailed route, after global route's hold miss
   * - 3
     - 5cd5f79
     - top global route
     - lost in detailed route, after its first iteration

Tile
----

The tile repeated rebuild-1 exactly at the same thread count: ``SIGNOFF PASS nsq_tile: 26 passed``, setup
+13.9 ps, hold +4.8 ps, port skew 29.4 ps, clock slew 28.4 ps at TT, IR drop 0.33%, 8.84 mW, 63.3% utilization
in signoff's count and no DRC marker.

Top
---

The tree stage of e7c1219 draws the registers of a gate whose enable comes from an input port to that gate, so
that the tree builder no longer clones the active-set gate. After the stage's repair the flow read setup
+12.7 ps and hold +4.3 ps (rebuild-1: -102.5 and -105.3 ps).

Global route of e7c1219 repaired hold first and setup after it, and the setup repair's reroute then left hold
at FF -22.1 ps, from ``u_out_stage`` rotate_force to an ``out_data`` register whose capture clock arrives 134 ps
after the launch. Global route of 5cd5f79 repairs hold again on the parasitics of that reroute. It took 1,425 s
with 58 hold buffers and 186 delay cells shrunk, and the flow read:

.. list-table::
   :header-rows: 1

   * - Flow figure after global route
     - e7c1219
     - 5cd5f79
   * - Setup (ps)
     - -
     - -0.1, in_valid to the gate enable of input lane 1
   * - Hold (ps)
     - -22.1 at FF
     - +1.2, ``u_collect`` middle_lane to ``u_feed`` coef_dither
   * - Overflow
     - 0
     - 0

Detailed route started on 14 threads and ended its first iteration after about 23 minutes with 18,061 markers
(top-route-3: 15,521). The run was lost about 25 minutes later.

Not done: the top's routed database, signoff run, own checks, simulations and power. The clean rebuild of
2739010 (rebuild-3) followed.
