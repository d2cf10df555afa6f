tile-cts-3: the tile's clock tree sized for its slew
=====================================================

``make tile-final tile-views NUM_CORES=4`` ran from synthesis in a clean build of the tile RTL with its
polarization roots (a8181a9) and the new ``flow/tile/cts.tcl``, 64 minutes in all. ``make power`` and
``make power-breakdown`` then ran on its final netlist and SPEF with release 1.0.1's top netlist and SPEF
(``POWER_NAME=tile-cts``).

Cause
-----

In rebuild-9 the tile's tree builder balanced the gated branches against the ungated port registers with 62
delay buffers, every one a BUFx12f, since the builder makes its delay buffers of the root buffer's cell:

.. code-block:: none

   [WARNING CTS-0132] -balance_levels is obsolete.
   [INFO CTS-0050] Root buffer is BUFx12f_ASAP7_75t_L.
   [INFO CTS-0036]  inserted 64 delay buffers

A delay buffer drives one buffer input, and the chains sit ahead of the gates or behind a root gate, so they
switched in every run (0.38 mW of one tile in idle, 0.51 mW at full load). The ungated trunk between
``clk_core`` and the first gates was BUFx12f and BUFx8, with its loads at 12 to 41 ps of slew at SS once sized
down. ``-balance_levels`` had no effect and is dropped.

Trials on the placed tile of this run, in scratch sessions:

* A BUFx4 root buffer gives BUFx4 delay buffers, but the builder then uses it for the upper levels of every tree
  too (92 of 155 tree buffers), and 96 clock-net pins read over 60 ps at TT.
* Without dummy loads (``-dont_use_dummy_load``) the tree stage came to 56.7% utilization. The dummy loads sit
  on gated leaf nets (0.004 mW of a tile in idle) and stay.
* Chains resized to BUFx3, with or without matching each chain's own delay, moved the branches behind the root
  gates up to 23 ps earlier at TT and the port registers about 4 ps later. The tree stage then needed 599 and
  646 hold buffers, against 589 with the tree as it was on this RTL.

Fix
---

After the builder, ``flow/tile/cts.tcl`` now:

* sizes each trunk buffer, top down, to the smallest of BUFx4f, BUFx6f, BUFx8 and BUFx12f that keeps its loads
  under 45 ps of slew at SS (12 of 13 went to BUFx4f or BUFx6f),
* rebuilds every delay chain of BUFx3 with a BUFx6f tail,
* sets each chain's stage count so that its tail arrives where the builder put it, moved by the mean shift of
  the 1,220 registers that no chain feeds. The smaller trunk moved those registers 15 ps earlier at SS, so 5
  chains lost a stage and none gained one (59 delay buffers, from 64).

.. code-block:: none

   reference registers: 1220, mean arrival 340.7 ps, moved -15.0 ps
   delay chain to delaynet_63_clk_core: 15 stages -1, tail at 288.1 ps against 282.9
   delay chain to slot_feed\[1\].feed/settings_gate/delaynet_29_clk_core: 8 stages -1, tail at 247.6 ps against 242.2

Results
-------

rebuild-9 is release 1.0.1's tile, without the polarization roots. Slack is the flow's own, at SS for setup and
FF for hold. The latencies and slews were read in a separate OpenSTA session on each final SPEF, over every
register clock pin and every pin of a clock net.

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-9
     - tile-cts-3
   * - Setup WNS after the tree, global route, final (ps)
     - +1.1, +0.1, +7.6
     - +0.2, +0.3, +9.1
   * - Hold WNS after the tree, global route, final (ps)
     - +6.1, +6.1, +4.4
     - +6.1, +6.0, +6.3
   * - Hold buffers, final
     - 596
     - 512
   * - Delay buffers, tree buffers, dummy loads
     - 62, 161, 149
     - 59, 155, 150
   * - Function cells, utilization (``check_targets.py utilization``)
     - 20,303, 57.4%
     - 20,205, 56.998%
   * - Global route overflow, DRC after the ECO route
     - 0, 0
     - 0, 0
   * - Register latency at TT, all and port registers (ps)
     - 252.7 to 280.9, 262.5 to 280.9
     - 219.4 to 258.2, 239.7 to 258.2
   * - Register latency at FF, all and port registers (ps)
     - 200.6 to 227.1, 210.8 to 227.1
     - 170.8 to 205.4, 185.5 to 205.4
   * - Worst clock-net pin slew at TT (ps)
     - 53.8
     - 60.9
   * - Liberty clock tree path, min and max rise, slow (ps)
     - 276.4, 328.4
     - 246.6, 316.6
   * - Same, typical
     - 205.9, 246.2
     - 180.6, 231.7
   * - Same, fast
     - 166.3, 202.3
     - 143.2, 186.2
   * - ``signoff --only timing``: port skew, clock skew, clock slew
     - 22.4 ps, 32.3 ps, 36.2 ps
     - 35.7 ps, 53.6 ps, 39.3 ps
   * - ``signoff --only timing``: mean clock arrival at SS
     - 329.6 ps
     - 298.6 ps
   * - Tree cells of one tile at TT, default activity (mW)
     - 2.004
     - 1.531

The tile's insertion delay in its views moved 12 to 16 ps earlier at the latest register and 23 to 30 ps at the
earliest, and the mean arrival at SS 31 ps earlier. The port registers spread over 18.5 ps at TT, as in
rebuild-9, and 19.9 ps at FF (16.3), but the other registers spread wider, so the port registers sit further
from the mean. Signoff's port skew passes at 35.7 ps, where rebuild-9 read 22.4 ps.

Power
-----

Standard-cell power at TT, release 1.0.1's top with rebuild-9's and with this tile (``ratios.txt``):

.. list-table::
   :header-rows: 1

   * - Run (mW)
     - rebuild-9
     - tile-cts-3
   * - workload
     - 143.192
     - 139.862
   * - idle
     - 12.717 (8.9%)
     - 10.171 (7.3%)
   * - one_pol
     - 85.676 (59.8%)
     - 80.249 (57.4%)

The tile tree rows of ``make power-breakdown``, eight tiles, workload, one_pol and idle in mW:

.. list-table::
   :header-rows: 1

   * - Row
     - rebuild-9
     - tile-cts-3
   * - tree above the gates
     - 2.582, 2.582, 2.582
     - 1.004, 1.004, 1.004
   * - tree to ungated registers
     - 1.654, 1.654, 1.654
     - 0.668, 0.668, 0.668
   * - gates, first level
     - 0.203, 0.147, 0.041
     - 0.257, 0.174, 0.050
   * - tree between gates
     - 1.613, 1.613, 0.001
     - 1.418, 1.015, 0.001
   * - gates, second level
     - 0.380, 0.242, 0.001
     - 0.387, 0.220, 0.001
   * - tree below the gates
     - 17.622, 10.552, 0.028
     - 17.076, 9.250, 0.028
   * - registers, ungated
     - 0.493, 0.492, 0.430
     - 0.532, 0.531, 0.455
   * - hold buffers to logic
     - 0.781, 0.387, 0.004
     - 0.551, 0.267, 0.003

The two rows ahead of the gates, which hold the trunk and most delay chains, fell from 4.236 to 1.672 mW in
every run. The new polarization roots of the RTL account for the first-level gates and part of the one_pol drop
between the gates and below them, so those rows mix both changes. At full load the tiles lost 3.3 mW, so the
one-polarization run stays 0.4 points above 57.0% (0.53 mW short).

Not met or not checked
----------------------

* Utilization is 56.998% (2,735.6 of 4,799.5 um2), so ``check_targets.py utilization`` fails its 57% floor by
  0.1 um2 of cells. The tree and the hold buffers are 20 um2 smaller than in rebuild-9, and the core follows the
  die, which stays.
* One pin reads 60.9 ps at TT: ``clkbuf_3_6_0_engine_clk[3]/A``, in the builder's tree behind an engine gate,
  where a BUFx12f drives eight BUFx12f over 30 um. No cell on that net was resized here. It was read on every
  pin of a clock net. Signoff's own clock slew reads 39.3 ps.
* The one-polarization ratio stays above 57.0%.
* The top was not built against the new views.

The routed tile's metals, drawn from its GDS afterwards (``make tile-gds tile-routed-picture`` in the same clone):

.. image:: nsq_tile_cts3_routed.png
   :width: 40%
