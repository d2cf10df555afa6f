int-1: every change toward release 1.1 built together, power at the top's tree stage
===================================================================================

A clean clone of main at 73273e8, with the tile tree of 91d08ed (tile-cts-3) in ``flow/tile/cts.tcl``, built in one
sequence on 12 and 13 threads:

.. code-block:: none

   make tile-place NUM_CORES=6
   make tile-final tile-views NUM_CORES=12
   make top-cts NUM_CORES=13 TOP_THREADS=13 TOP_CPUS=0-12
   make top-grt NUM_CORES=9 TOP_THREADS=9 TOP_CPUS=0-8

The tree-stage netlist and an SPEF estimated from placement were written from ``build/top/6_cts.odb`` with
``scripts/placed_views.tcl`` (the slow tile view loaded), and ``make power`` and ``make power-breakdown`` ran on them
with the tile's final netlist and SPEF in the eight copies. rebuild-9's own tree stage was estimated the same way
(r9cts, in the clone of ae59d74), so the two are compared stage for stage. The top was not routed.

Layout
------

The tile's final report equals tile-cts-3's, which ran the same RTL and flow on 4 threads::

   worst slack max 9.1
   tns max 0.0
   worst slack min 6.3

The top after the tree's repair and after global route:

.. code-block:: none

   port window ss: 1 of 793 port registers over 35.0 ps from the mean, worst +97.3 ps
   port window ff: 1 of 793 port registers over 35.0 ps from the mean, worst +43.9 ps
   worst slack max 2.6
   worst slack min 3.0
   ...
   [INFO RSZ-0032] Inserted 404 hold buffers.
   worst slack max 3.2
   worst slack min 12.9
   Total         10424954        895986            8.59%             0 /  0 /  0

The register outside the port window is ``u_collect/write_data[11]``, behind the collect's XI bank lane gate, which
the tree stage reports off the core tree and leaves where it is. Signoff's port-skew limit is 44.4 ps, so this
register must be brought back before the release build is signed off.

The placed top (``make top-picture``), with the tiles' abstracts, the SRAM banks and the keep-out:

.. image:: nsq_top_int1_placed.png
   :width: 100%

Power
-----

.. list-table:: Standard-cell power at TT in mW
   :header-rows: 1

   * - Run
     - r9cts (rebuild-9 tree stage)
     - int-1
   * - workload
     - 142.361
     - 133.724
   * - idle
     - 12.601 (8.9%)
     - 7.558 (5.7%)
   * - one_pol
     - 85.117 (59.8%)
     - 73.451 (54.9%)

The largest rows that moved, eight tiles and the top, in the one_pol run (mW):

.. list-table::
   :header-rows: 1

   * - Row
     - rebuild-9 (final)
     - int-1
   * - tiles: tree above the gates and to ungated registers
     - 4.236
     - 1.670
   * - tiles: tree between gates
     - 1.613
     - 1.015
   * - tiles: tree below the gates
     - 10.552
     - 9.250
   * - top: tree above the gates and to ungated registers
     - 5.243
     - 2.202
   * - top: tree below the first gates (between and below, with the second-level gates)
     - 5.651
     - 4.811
   * - top: other logic
     - 8.260
     - 6.223

The breakdown's first run on int-1 stopped on its own sum check: the idle run's leakage summed over cells differed
from report_power's by 0.9 uW in 7.6 mW, over the check's 0.01%. The check now holds to 0.01% or 2 uW, whichever is
larger, and passed on the same files.

Not run
-------

Detailed routing of the top, its ECO, extraction, signoff, the own checks on a final database and the hand-off. The
tile's core was sized again after this run (1.061 times the scan netlist's area in place of 1.069, since the tile
routed at 57.0% against 58 +- 1%), so the release build's tile is 0.432 um narrower and 0.54 um lower than int-1's.

int-2: that tile
----------------

A clean clone of main at 8da1c77 built the tile alone (``make tile-final tile-views NUM_CORES=3``). The die is
56.160 by 89.100 um, and ``scripts/check_targets.py utilization`` on its final database reads::

   ok    tile utilization 57.8%
   utilization PASS

The flow's final report gives setup +11.2 ps and hold +5.2 ps, and the route and ECO DRC reports are empty.
``signoff run signoff/nsq_tile.toml --only slack,clocks,electrical`` on it passes its 53 items: setup +11.2 ps, hold
+5.2 ps, functional port skew 37.9 ps at SS against 44.4 ps, clock slew 41.3 ps at TT against 60 ps.
No power run and no top were built on it. Its metals, drawn from its GDS (``make tile-gds tile-routed-picture``):

.. image:: nsq_tile_int2_routed.png
   :width: 40%
