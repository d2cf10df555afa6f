rebuild-1: make signoff in a clean clone, stopped at the top's global route
==============================================================================

``make signoff NUM_CORES=14 TOP_THREADS=14 TOP_CPUS=0-13 SIGNOFF_JOBS=12`` ran in a clean clone of 567340c
from 10:16. It is the first run of the whole target to get past the tile; one on 5f9325a was stopped by hand
in the tile when the global-route trial crashed on the same scripts, and one on ea8db39 is tile-signoff-2. The tile went through and signed off; the top stopped at
global route on a script error, so the top's signoff run and the own checks had no database to read.

Tile
----

The tile flow took 23 minutes to GDS on 14 threads (detailed route 919 s) and its signoff run 7 minutes:
``SIGNOFF PASS nsq_tile: 26 passed``. This tile differs from tile-route-1 in the input buffer that scan_en now
gets (see top-cts-2) and in the thread count.

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - tile-signoff-1 (tile-route-1)
     - rebuild-1
   * - Setup, hold (ps)
     - +11.3, +3.5
     - +13.9, +4.8
   * - Port skew, clock slew at TT (ps)
     - 34.4, 52.6
     - 29.4, 28.4
   * - Clock arrival at SS (ps)
     - -
     - 322.7
   * - Utilization (signoff's count)
     - -
     - 63.3%
   * - IR drop, power
     - 0.24%, 8.98 mW
     - 0.33%, 8.84 mW
   * - DRC markers, router markers
     - 0, 0
     - 0, 0

The rebuilt tile, drawn from its GDS (routing metals M2 to M6):

.. image:: nsq_tile_rebuild1_routed.png
   :width: 40%

Top
---

The placed top of this run, drawn from its placement DEF (``flow/top/picture.py``), with the tiles as boxes, the
SRAM banks west and east, and the keep-out hatched:

.. image:: nsq_top_rebuild1_placed.png
   :width: 100%

Synthesis, floorplan, grid and placement ran as before. The tree stage read setup -102.5 ps and hold -105.3 ps
after its repair, where top-route-2's tree stage had -16.2 and +4.4 ps. The setup miss is the enable of a clock
gate that the tree builder cloned, placed far from its enable logic::

    445.0 1238.3 v input external delay
     52.2 1438.3 v rebuffer5382/Y (BUFx16f_ASAP7_75t_L)
     99.1 1537.4 v clone_1_u_regs/active_gate/icg/ENA (ICGx1_ASAP7_75t_L)
    -81.3 1434.9   library setup time
   -102.5   slack (VIOLATED)

Hold repair there stopped with ``RSZ-0064`` after 448 buffers; the register mean was about 53 ps earlier than on
top-route-2, which follows the rebuilt tile's shorter insertion delay. Global route then repaired setup for
25 minutes and hold with 3,422 buffers, and the new step that shrinks input-path delay cells stopped the stage::

    [INFO RSZ-0032] Inserted 3422 hold buffers.
    Error: grt.tcl, 54 invalid command name "NULL"

The procedure looked up instances by name in odb, and some of the names it read back from timing paths were not
found. The timing procedures now keep instances and pins as objects. On the routed database of top-route-3 the
rewritten ECO stage made the same 26 and 22 swaps as top-eco-6, and global route on this run's tree was started
again in a scratch folder (top-grt-4). The top's signoff run, checks, simulations and power of this make signoff
failed for lack of the top's databases, which says nothing of those checks.

Not done: the rest of the rebuild. A rebuild from the tree on takes about 45 minutes to global route and about
two hours of detailed route, which did not fit in the time left.

Global route again (top-grt-4)
------------------------------

Global route of a007830 on rebuild-1's tree, in a scratch folder with rebuild-1's tile views, 8 threads, ran
through in 893 s: 3,403 hold buffers to the 15 ps margin, then 21 input-path delay cells shrunk for 31 endpoints
under the 20 ps setup margin. The flow read setup -27.1 ps (TNS -48.5 ps) and hold +12.2 ps. The worst setup
paths are all from in_valid to clock-gate enables: -27.1 ps on the far clone of the active-set gate, and -4.8 to
-5.9 ps on the four input lane gates. The one slew miss is the test enable of a clone (465 ps), which led to the
nearest-register fix of the tree stage. Detailed route of this database was started on 14 threads as top-route-4.

Detailed route of top-grt-4 (top-route-4), 14 threads, reached 60% of its first iteration with 6,960 markers
after 14 minutes (top-route-3 ended its first iteration at 15,521) and was stopped by hand, unfinished, when the session
ended; it gave no routed database.
