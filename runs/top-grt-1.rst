top-grt-1: bus layers alone on the 25 um spine
==============================================

Before the spine was widened, we tried the cheaper fix for the congestion of top-route-1. The placed top of
top-route-1's outline (25 um spine, routed tile's views, synthesis of top-place-3) went through the tree and
global route stages with M4 and M6 derated by 5% instead of 25%, since in the spine they carry bus wires only.

Congestion
----------

Global route without extra iterations gave the initial overflow by layer, first with the platform's 25% on every
layer, then with the bus layers opened:

.. list-table::
   :header-rows: 1

   * - Overflow
     - All layers 25%
     - M4 and M6 5%
   * - M2
     - 2,339
     - 278
   * - M4
     - 2,743
     - 819
   * - M6
     - 977
     - 501
   * - All layers
     - 6,617
     - 1,881

In 20 um bins the worst spots were the spine near x 140 and x 270 (854 and 978) and the channel between the
output banks at x 370 (1,188). With the bus layers opened the spine fell to 84 and 128 and the bank channel to
420. The whole stage then converged after 20 extra iterations with no overflow::

    Total          7603562       1006057           13.23%             0 /  0 /  0

Timing
------

The detours cost setup. Before repair the stage read -610.1 ps, and after repair -180.3 ps with a TNS of
-14,974 ps and -12.6 ps of hold. The worst paths run from the core reset synchronizer to the collection's clock
gate enables and receive registers::

    1    7.1  112.6  325.3 1345.2 v hold11093/Y (HB4xp67_ASAP7_75t_SL)
   27   34.8   77.9   65.6 1481.2 v u_collect/place3230/Y (BUFx5_ASAP7_75t_L)
                            -180.3   slack (VIOLATED)

Hold repair had put an HB4xp67 delay cell of 325 ps into the trunk of the reset buffer tree, which delays every
reset load to mend a few of them. The reset flop's own branch had been hung 107 ps ahead of the register mean
with placement parasitics, but on global-route parasitics its clock arrived 40 ps after that of the collection's
gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Global route stage
   * - WNS / TNS at SS (ps)
     - -40.8 / -192.1
     - -180.3 / -14,974
   * - Hold WNS at FF (ps)
     - -22.9
     - -12.6
   * - Overflow
     - -
     - 0
   * - Design area with macros (um2)
     - 47,166
     - 47,397

We stopped before detailed routing, since setup was far from met. The layer setting stays, and the spine was
widened to 45 um for top-route-2. Hold cells on the reset tree remain a hazard to watch there: the reset net
feeds both setup-critical gate enables and hold-critical register inputs. Stage times were 7.6 min for the tree
and 24.7 min for global route with repair.
