tile-roots: a clock root per polarization in the tile, with release 1.0.1's top
===============================================================================

The tile of dccac1a built in its own clone to its final database and views (``make tile-final tile-views
NUM_CORES=8``), then ``make power`` and ``make power-breakdown`` with that tile's netlist and SPEF in the
eight copies and rebuild-9's top (``POWER_TOP_NETLIST`` and ``POWER_TOP_SPEF`` on rebuild-9's
``build/top/6_final.v`` and ``.spef``). No top flow was run.

Cause and change
----------------

Rebuild-9's breakdown put 59.8% on one_pol against the specification's 60%, with two tile rows running
as at full load while Y is off: the tree between the root gate and the slot and rail gates (1.613 mW)
and the shared tree below the gates (3.967 mW), most of it the root-clocked valid flags and tap masks.
dccac1a adds an X and a Y root on ``clk_core``. The lane and engine gates of a rail, its valid flags
and its engines' tap masks move under their polarization's root. Every enable flop stays on the
ungated clock and loads ``reset_next`` (design review case R4-1), and a word in the last reset cycle
opens neither a lane nor a root.

Layout
------

The flow's final report::

   worst slack max 10.7
   tns max 0.0
   worst slack min 4.6
   Design area 2787 um^2 58% utilization.

Global route ends with 0 overflow, and the route and ECO DRC reports are empty. ``signoff run
--only slack,clocks,electrical`` on the final tile passes all three (setup +10.73 ps at SS,
``amplitude[22]`` to slot A YQ's dither register; hold +4.59 ps at FF, a code stage to
``code_data[3]``; port skew 29.0 ps at SS against 44.4 ps over 358 port registers).

.. list-table:: Tile, rebuild-9 and tile-roots
   :header-rows: 1

   * - Figure
     - rebuild-9
     - tile-roots
   * - Setup WNS at SS, flow / signoff (ps)
     - +7.6 / +7.57
     - +10.7 / +10.73
   * - Hold WNS, flow / signoff (ps)
     - +4.4 / +6.01
     - +4.6 / +4.59
   * - Port skew at SS, port registers (ps)
     - 22.4, 355
     - 29.0, 358
   * - Synthesized cells
     - 19,151
     - 19,152
   * - Final standard cells
     - 20,303
     - 20,363
   * - Flops, behind gates
     - 2,014, 1,976
     - 2,016, 1,976 (98.0%)
   * - Clock gates
     - 40
     - 42
   * - Design area, utilization
     - 2,782 um2, 58%
     - 2,787 um2, 58% (57.5% by ``checks-utilization``)
   * - SLVT cells
     - 2,021 (10.0%)
     - 2,020 (9.9%)

Power
-----

``ratios.txt`` of the run::

   run           clock      seq     comb  leakage    cells     SRAM   ratio
   workload     40.600   40.007   62.759    0.406  143.358   64.863  100.0%
   idle          9.548    1.439    1.534    0.581   12.519    1.547    8.7%
   one_pol      26.980   21.623   34.704    0.489   83.311   65.054   58.1%

Against rebuild-9 (143.192, 12.717 and 85.676 mW) full load rises by 0.12%, idle falls by 1.6% and
one_pol by 2.8% (2.37 mW). In the one_pol breakdown the tiles' tree between gates falls from 1.613 to
1.083 mW (Y 0.000), the shared tree below the gates from 3.967 to 3.057 mW, the Y gated registers
from 0.604 to 0.024 mW and the Y logic from 0.589 to 0.255 mW. The specification's 60% holds with 1.9
points to spare, but the next release's 57.0% is missed by 1.1 points (1.60 mW at this full load).

Not run or not checked
----------------------

* No top flow, flat timing across the hierarchy or top signoff with this tile. The top's hold repair and
  tree balance are those of rebuild-9's tile, so the power figures rest on a top built against another
  tile.
* The tile's signoff ran only design, bench, coverage, mutants, slack, clocks and electrical. Equivalence,
  gate-level simulation, DRC, LVS, IR drop and the scan and four-state netlist simulations were not run
  on this layout.

The routed tile's metals, drawn from its GDS afterwards (``make tile-gds tile-routed-picture`` in the same clone):

.. image:: nsq_tile_roots_routed.png
   :width: 40%
