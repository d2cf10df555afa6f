top-cts-13: polarization gates and per-polarization selects, power at the tree stage
=====================================================================================

``make top-cts`` on the sources of 7ffb7b7 (RTL of e86847a), 4 threads pinned to 4 cores, with release 1.0.1's
tile views (rebuild-9), then the tree-stage netlist and estimated SPEF from ``scripts/placed_views.tcl`` and
``make power power-breakdown`` on them with rebuild-9's final tile netlist and SPEF. The reference is the same
estimate on rebuild-9's own tree-stage top. Figures are TT estimates on placement parasitics.

Tree stage
----------

The first attempt stopped in the late-gate step. The collect's Y polarization gate and 18 collect Y lane gates
below it missed their enable checks, and the step tried to give a lane gate a branch of its own:

.. code-block:: none

   late gates: u_collect/g_polarization[1].polarization_gate/icg needs its registers at +100.0 ps from the mean, gets +0.0 ps at SS and FF
   Error: cts.tcl, 132 u_collect/g_tile[7].g_lane[2].low_gate/icg/CLK is behind a clock gate, and a branch of its own would bypass it

The Y gate drives lane gates of eight tiles and so runs well ahead of its registers, and it cannot move later
because a scan chain's first register (``u_collect/g_tile[7].g_lane[2].middle_lane[3]``) sits below it. Commit
7ffb7b7 leaves a late gate below another gate in place and reports it. Repair then found three setup misses,
led by a clone of the register file's group gate at -31.8 ps, and closed them.

.. code-block:: none

   late gates: u_collect/g_tile[7].g_lane[2].low_gate/icg misses by 33.4 ps behind another gate and stays
   port window ss: 0 of 793 port registers over 35.0 ps from the mean, worst -32.0 ps
   port window ff: 0 of 793 port registers over 35.0 ps from the mean, worst +22.9 ps
   worst slack max 1.3
   worst slack min 4.7

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure (mW at TT, standard cells)
     - rebuild-9 tree stage
     - top-cts-13
   * - Workload
     - 142.361
     - 141.658
   * - Idle (ratio)
     - 12.601 (8.9%)
     - 10.912 (7.7%)
   * - One polarization (ratio)
     - 85.117 (59.8%)
     - 81.546 (57.6%)
   * - Top tree above the gates, every run
     - 4.006
     - 1.760
   * - Top tree between gates and second-level gates (workload, one_pol, idle)
     - -
     - 2.175, 1.067, 0.843
   * - Top gates, first level (workload, one_pol, idle)
     - 1.145, 0.877, 0.203
     - 0.444, 0.433, 0.049
   * - Top other logic (workload, one_pol, idle)
     - 11.505, 7.973, 0.573
     - 11.061, 6.244, 0.589
   * - Top tree below the gates (workload, one_pol, idle)
     - 10.318, 5.683, 0.012
     - 11.032, 5.758, 0.117
   * - Top ungated registers (workload, one_pol, idle)
     - 1.096, 1.025, 0.757
     - 0.905, 0.825, 0.599
   * - Y cells in the one-polarization run, whole design
     - 3.362
     - 1.839
   * - Delay buffers on clk_core
     - 243
     - 182
   * - Setup / hold after the tree's repair (ps)
     - +0.5 / +4.5
     - +1.3 / +4.7
   * - Top flops behind gates
     - 6,520 of 7,084 (final)
     - 6,695 of 7,147 (93.7%)

The one-polarization ratio falls 2.2 points to 57.6%, short of the 57.0% sought. With Y off the feed saves
1.80 mW, the collect 1.06 mW, the top-level tree buffers 0.50 mW, the input stage 0.27 mW and the output stage
0.09 mW, 3.72 mW in all, and the feeds to the tiles, the output banks' wrappers and the tiles give back 0.15 mW. The tree above the gates shrinks most, because it now reaches about ten polarization gates
where it reached the lane gates, but the tree between the polarization gates and the lane gates gives part of it
back. The input stage's and the collect's polarization gates stay open at idle, which costs 0.74 mW of tree
between gates there. At full load the input and output stages rise by 0.32 and 0.25 mW, mostly in their second
select trees and the tree below their gates, and the whole design still falls by 0.70 mW.

Not checked: the two trees come from different runs of the tree builder, so part of the change in the tree rows
may be the builder's own variation. No global route, routing or signoff timing was run, and only TT power.

The placed top of this run (``make top-picture`` in the same clone, with release 1.0.1's tile abstract):

.. image:: nsq_top_cts13_placed.png
   :width: 100%
