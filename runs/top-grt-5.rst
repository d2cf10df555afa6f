top-grt-5: registers drawn to their port gate after global placement; clock slew trials on the tree
===================================================================================================

These runs followed rebuild-3 in scratch folders, on its synthesized top and its final tile views. None was
routed.

Scan enable slew (top-grt-5)
----------------------------

In rebuild-3 the tree stage drew the 72 active-set registers to ``u_regs/active_gate`` after the scan chains
had been stitched and the scan enable buffered at placement. Each register kept its far chain neighbour and its
far enable buffer, and since the flow holds ``scan_en`` at 0, no repair after the tree sees the enable net. The
tree stage's report then read 762 slew misses (SI pins up to 1,349 ps, SE pins up to 1,018 ps), and signoff read
up to 1,111 ps on the SE pins.

The draw now runs after global placement, ahead of scan stitching and of the enable's buffering, so that both see
the registers where they end up. Placement to global route of the working tree of 2739010 with that change, 8
threads, global route 1,266 s with 0 overflow:

.. list-table::
   :header-rows: 1

   * - Flow figure
     - rebuild-3
     - top-grt-5
   * - Slew misses after placement repair
     - 0
     - 1 (SI, 321 ps)
   * - Slew misses after the tree stage
     - 762
     - 4 (three gate enables, one SI)
   * - Tree stage setup, hold (ps)
     - +1.6, +2.4
     - +13.6, +3.7
   * - Hold buffers at the tree stage
     - 4,934
     - 4,957
   * - Slew buffers at global route
     - 454 in 216 nets
     - 70 in 35 nets
   * - Global route setup, hold (ps)
     - -5.4, -2.6
     - -7.1 (in_valid to input lane 2's gate enable), +0.8
   * - Hold buffers at global route
     - 71
     - 2,784
   * - Slew misses after global route
     - 72
     - 6 (enables of four ``u_feed`` coefficient port gates, up to 529 ps)

The placed top of top-grt-5, drawn from its placement DEF (``flow/top/picture.py``), with the tiles as boxes,
the SRAM banks west and east, and the keep-out hatched:

.. image:: nsq_top_grt5_placed.png
   :width: 100%

The scan enable misses are gone at every stage. Global route now repairs more hold (2,784 buffers against 71),
and four coefficient port gates of ``u_feed`` keep enable slews up to 529 ps, which need a look before the next
detailed route.

Clock slew (top-cts-3)
----------------------

Signoff's 44 clock pins over 60 ps at TT in rebuild-3 sit on leaf nets whose buffer stands 50 to 100 um from its
sinks (placement parasitics of rebuild-3's tree stage)::

    clkbuf_4_1__f_u_in_stage/g_input_lane[0].lane_clk: 13 loads at x 1.3..5.2 um, y 59.7..69.4 um; driver at 31.1, 97.2
    clkbuf_3_7_0_u_feed/coef_middle_clk: 14 loads at x 341.0..356.4 um; driver at 296.5, 132.6
    wire5371: 4 loads at x 97.0..133.3 um; driver at 203.6, 133.4
    clkbuf_3_2_0_clk_core_regs: 12 loads at x 28.7..73.4 um; driver at 92.7, 125.8

Legalization moved cells by 19.6 um at the most, so the tree builder put those buffers there. Trials on the tree
stage, none kept (flow slew at SS on placement wires, where the five nets above read 70 to 122 ps):

.. list-table::
   :header-rows: 1

   * - Trial (placement)
     - Clock pins over 50 ps at SS
     - Tree stage setup, hold (ps)
     - Port registers outside the 35 ps window
   * - rebuild-3's tree (rebuild-3)
     - 85
     - +1.6, +2.4
     - 31, up to +42.3 ps
   * - ``-sink_clustering_max_diameter 25`` (rebuild-3)
     - 35 over 70 ps, the same five nets
     - +2.9, +4.1
     - 29, up to +40.0 ps
   * - ``-sink_clustering_size 10`` (rebuild-3)
     - 35 over 70 ps, the same five nets
     - +3.9, -6.4
     - -
   * - a parallel buffer for the farther half of each slow net's sinks (top-grt-5)
     - input lane 0's leaves still at 77 ps; parent nets up to 171 ps
     - stopped
     - -
   * - tree of top-grt-5, unchanged (top-grt-5)
     - 86
     - +13.6, +3.7
     - 30, up to +46.0 ps
   * - each leaf buffer moved to the centre of its sinks (top-grt-5)
     - 17
     - +13.3, +3.2
     - 56, up to +45.9 ps
   * - the same, and a leaf buffer beside each far register on a net of buffers (top-grt-5)
     - 4 (52.6 ps at the most)
     - +3.5, +3.2
     - 90, up to +77.2 ps

The clustering options change nothing on these nets. The parallel buffer left input lane 0's leaves at 77.0 and
76.9 ps, because the leaf buffer was still far from both halves. Moving each leaf buffer to the centre of its
sinks (18 of them) and giving each far register on a net of buffers its own leaf buffer (51 registers) takes the
clock slew in hand, but the port register step of the tree stage then leaves 90 gated port registers up to
77.2 ps from the mean, where signoff's port skew limit is 44.4 ps. Neither step goes into the flow until the
port registers stay inside their window with it.
