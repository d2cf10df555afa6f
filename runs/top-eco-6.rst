top-eco-6: threshold swaps on the routed top without a new route
===================================================================

The ECO stage of 5f9325a ran on the routed database of top-route-3 and its extraction (the stage's input files,
linked into a scratch folder), 4 threads. It swaps cells between their LVT and SLVT twins, which share footprint,
pins and wires, so the router does not run and the SPEF of the routed database stays valid. The router ECOs of
top-eco-1 to top-eco-5 took over 30 minutes for each iteration over the whole die and none ended clean.

Hold misses under 5 ps get their SLVT data-path cells swapped to LVT where setup through the cell keeps 15 ps;
setup misses under 15 ps then get LVT data-path cells swapped to SLVT where hold keeps 5 ps. Two rounds ran, the
second found nothing more to swap. The stage took 50 s and 1.6 GB.

.. list-table::
   :header-rows: 1

   * - Flow timing on the routed top
     - Before
     - After
   * - Setup WNS, TNS at SS (ps)
     - -13.1, -15.8
     - -6.7, -6.7
   * - Hold WNS, TNS at FF (ps)
     - -8.2, -43.0
     - -8.2, -28.9
   * - Cells swapped
     - -
     - 26 HB4xp67 SLVT to LVT (hold), 22 BUFx2 input buffers LVT to SLVT (setup)
   * - SLVT cells of the top
     - -
     - 5,863 of 37,358 (15.7%)

The setup swaps took the input lane paths from -13.1 to -6.7 ps; the four HB4 delay cells on the worst of them are
SLVT already. The remaining hold misses are scan paths straight from one register's QN to the next one's SI
between two coefficient gates, where there is no cell to swap::

    403.9  403.9   clock network delay (propagated)
     42.1  446.0 v u_feed/coef_dither[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      5.9  451.9 v u_feed/coef_taps[70]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    469.4  469.4   clock network delay (propagated)
     -8.2   slack (VIOLATED)

Those need delay cells before routing, so global route now repairs hold to 15 ps and shrinks input-path delay
cells back to a 20 ps setup margin (flow/top/top.mk). This run wrote no GDS and had no signoff run; it decided the
ECO stage of the flow.
