tile-route-2: chains reordered after the tree, and the outline for 58% routed
==============================================================================

rebuild-3 signed the tile off but left two costs behind. Its 1,317 hold buffers were mostly on scan
inputs, because the chains were stitched by location before the tree existed and consecutive flops sat
on branches of different arrival. And the core had been sized at 58% of the synthesized cells, so the
routed tile sat at 62.7%.

What changed
------------

* ``flow/common/scan_reorder.tcl`` runs after the tree at both levels. Each chain keeps its flops, its
  first and its last, and the others are ordered by clock gate, then by leaf net, each group in the order
  it had along the chain.
* The tile floorplan sizes its core for 1.069 times the floorplan's cells (rebuild-3 routed 2,807 um2 from
  2,578 um2, less the 52 um2 of hold buffers that the reorder saved in tile-cts-2). The die went from
  54.864 by 86.400 um to 56.592 by 89.640 um.

tile-cts-2 was the tree stage alone on rebuild-3's placed tile (4 threads). tile-route-2 is ``make
tile-handoff`` on 4b898d4 at 6 threads, followed by the signoff command on the tile.

.. code-block:: none

   scan reorder: 8 chains, leaf changes along the chains 1153 before, 333 after
   [INFO RSZ-0046] Found 325 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 507 hold buffers.

Hold buffers by class (``make hold-classes``)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Database
     - scan-in
     - functional
     - both
     - port
     - all
   * - rebuild-3, tree stage
     - 728
     - 141
     - 41
     - 259
     - 1,169
   * - tile-cts-2, tree stage
     - 53
     - 145
     - 0
     - 259
     - 457
   * - rebuild-3, final
     - 843
     - 141
     - 42
     - 291
     - 1,317
   * - tile-route-2, tree stage
     - 56
     - 133
     - 5
     - 326
     - 520
   * - tile-route-2, final
     - 70
     - 133
     - 5
     - 345
     - 553

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-3
     - tile-route-2
   * - Die (um)
     - 54.864 x 86.400
     - 56.592 x 89.640
   * - Routed utilization (checks-utilization)
     - 62.7%
     - 57.4%
   * - Setup at SS, signoff (ps)
     - +13.9
     - +13.0
   * - Hold, signoff (ps)
     - +4.8
     - -8.5 at SS, one endpoint
   * - Port skew at SS, signoff (ps)
     - 29.4
     - 22.4
   * - Clock slew at TT, signoff (ps)
     - 28.4
     - 35.1
   * - IR drop VDD / VSS
     - 0.30% / 0.33%
     - 0.26% / 0.24%
   * - Power, workload at TT (mW)
     - 8.84
     - 8.82
   * - Detailed route (s)
     - 672 at 14 threads
     - 1,911 at 6 threads

The signoff run failed three checks. Lock failed because the limits had not yet been copied from the
lock (the outline goals were new), and record failed because every area figure moved with the outline.
Slack failed on one endpoint:

.. code-block:: none

   fail hold/func/SS: -0.008507 ns (at least 0), coef_taps[21] to
        slot_feed[0].feed/tap_setting[3].value[5]$_DFF_P_/D; 1 of 4068 endpoints miss

At global route the same path had +11.9 ps at SS and +6.2 ps at FF. The routed input wire is shorter
than the global route's estimate, and the path lost 20 ps at SS. The tile flow had no stage after the
route that could repair it, so an ECO stage now repairs hold on the extracted wires and routes the
changed nets again (tile-eco-1).

tile-eco-1: the first tile ECO
------------------------------

The ECO stage ran on tile-route-2's routed tile (2 threads). Hold repair on the extracted wires found 13
endpoints and inserted 9 buffers. Its first form then routed again only the nets whose pins had changed,
and the router kept 154 spacing markers on M1 and M2 through three iterations, where the new buffers sit
under wires of other nets:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 155.
   Viol/Layer          M1     M2     M4
   Metal Spacing       28    126      0
   [INFO DRT-0199]   Number of violations = 154.

It was stopped. The stage now routes the whole tile again from the global route (f40042d onwards), which
rebuild-4 ran to 0 markers in 915 s and signed off.

The routed tile of tile-route-2 is in ``nsq_tile_route2_routed.png``.
