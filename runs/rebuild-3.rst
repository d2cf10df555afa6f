rebuild-3: make signoff in a clean clone of 2739010, both levels to GDS and a whole signoff run of each
=======================================================================================================

``make signoff NUM_CORES=14 TOP_THREADS=14 TOP_CPUS=0-13 SIGNOFF_JOBS=12 CHECKS_THREADS=4 SIMS_THREADS=4`` ran in
a clean clone of 2739010 from 16:58 to 20:01, on a new machine with an empty build folder. It is the first
make signoff that took both levels to GDS and ran the signoff command, the own checks, the simulations and the
power runs on them. The tile signed off. The top gave ``SIGNOFF OPEN``: 25 checks passed, and slack, clocks,
electrical and record are open. The target ended with ``make signoff: failed: checks power``, since the own
checks and the power ratios failed; the top's signoff step itself exits 0 on ``SIGNOFF OPEN``.

Tile
----

The tile took 22 minutes to GDS and views, and repeated rebuild-1 and rebuild-2 exactly:
``SIGNOFF PASS nsq_tile: 26 passed``, setup +13.9 ps, hold +4.8 ps, 8.84 mW, 18,517 cells in signoff's count.

.. image:: nsq_tile_rebuild3_routed.png
   :width: 40%

Top flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Flow setup, hold (ps)
     - Notes
   * - placement (global, repair)
     - 162, 371
     - -
     - -
   * - tree
     - 562
     - +1.6, +2.4
     - 72 active-set registers drawn beside ``u_regs/active_gate``, 4,934 hold buffers, no clone of the
       active-set gate (the group gate was cloned, whose enable is a register)
   * - global route
     - 1,767
     - -5.4, -2.6
     - 0 overflow; 454 slew buffers, 71 hold buffers, 43 delay cells shrunk
   * - detailed route
     - 4,085 (14 threads)
     - -
     - 17,093 markers after the first iteration, 2,561 after the second, 0 at the end
   * - ECO on the extracted routed top
     - 40
     - -6.4, -1.9 before; +15.1, -0.3 after
     - 39 cells to SLVT, 6 to LVT; 7,913 of 39,687 cells SLVT
   * - fill, final, GDS
     - 308, 20
     - -
     - -

The worst setup path at global route was a tile's ``code_valid`` into ``u_collect`` (-5.4 ps), and the worst hold
path a tile's ``code_slot`` into ``u_collect`` receive_lanes (-2.6 ps at FF). After the ECO the flow's extraction
left one hold miss that no threshold swap can mend, because its one gate is already LVT::

    389.7  u_out_stage/g_rotate[3].g_lane[2].lane[7]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
    437.5  u_out_stage/out_data[219]$_SDFF_PP1_/D, through u_out_stage/_4484_ (NAND2x1_ASAP7_75t_L)
    443.8  capture clock, a port register moved 35 to 60 ps late by the tree stage
     -0.3  slack (VIOLATED)

The routed top, drawn from its GDS (routing metals M2 to M7):

.. image:: nsq_top_rebuild3_routed.png
   :width: 100%

Top sign-off
------------

``signoff run signoff/nsq_top.toml -j 12`` took 32 minutes: ``SIGNOFF OPEN nsq_top (not signed off): 25 passed;
open: slack, clocks, electrical, record``.

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-3 (7d0ccc0)
     - rebuild-3 (2739010)
   * - slack
     - setup -26.7 ps, hold -8.2 ps
     - setup +15.1 ps; hold -0.34 ps at FF on the one path above, in both modes
   * - clocks
     - port skew 62.5 ps against 44.4 ps; clock slew 38.0 ps
     - port skew 42.9 ps (passes); clock slew 108.8 ps at TT against 60 ps on 44 of 7,068 pins
   * - electrical
     - slew over 320 ps on 130 pins at SS
     - slew over 320 ps on 204 pins at SS and 73 at TT and FF
   * - record
     - no row for the top
     - no row for the top
   * - IR drop, power, DRC
     - 0.77%, -, 0
     - 0.82% VDD and 0.69% VSS, 186.3 mW at TT (151.2 mW of it the SRAM views), 0
   * - bench, coverage, mutants
     - pass
     - pass: 98.9% lines, 97.8% branches; 26 of 30 and 16 of 20 mutants

The 73 slew misses found at every corner are the scan enable pins of the 72 active-set registers (up to
1,111 ps at FF). The tree stage drew those registers beside their gate after the scan chains had been stitched and
the scan enable buffered, so each kept its far chain neighbour and its far enable buffer, and the flow holds
``scan_en`` at 0, so no repair after the tree sees that net. The other 131 misses at SS are long routed nets in
``u_feed``, ``u_collect`` and ``u_out_stage`` (up to 445 ps), as on top-route-3, which the flow's global-route
estimate keeps under 320 ps.

The clock slew misses lie on five nets, read from signoff's TT parasitics: two leaf nets of the
``u_feed/coef_middle_clk`` gate (26 pins, up to 87.8 ps), a leaf of input lane 0's gate (13 pins, 82.1 ps), a
repair buffer on the clock net of four ``coef_middle_rail_en`` registers (93.6 ps), and ``u_in_stage/wait_count[1]``,
which the tree builder hung on a net of its third level (108.8 ps).

SRAM inputs meet hold at FF with +4.2 ps at the least (``u_input_bank[0]`` wdata_in[0]); the read path has
+510.9 ps at SS on the typical-only view, an estimate.

Own checks, simulations and power
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - fail: tile 62.7% against 58% (63.3% with taps)
   * - channels, keep-out
     - pass: 10.37 um between tiles; nothing below M8 in the keep-out
   * - SLVT share
     - pass: tile 9.5%, top 19.9%, design 11.5%
   * - flops behind clock gates
     - pass: tile 98.1%, top 90.1% (6,368 of 7,068), design 95.7%
   * - flat timing
     - fail on hold at port paths only: func -24.5 ps at SS (scan_in[1] into ``u_feed``), -18.9 ps at FF and
       -18.1 ps at TT (in_valid into ``u_sequencer`` mark_b); shift -0.7, -9.7 and -7.0 ps (in_valid into
       mark_b). Setup passes in every session, and both checks across the tile boundary pass (hold +12.0 ps at
       FF at the least).
   * - scan shift
     - pass: tile 8 chains (508 shifts), top 68 chains (2,547 shifts)
   * - four-state reset
     - pass on the RTL, on the RTL top with the final tile and on the final top with the final tile, both reset orders
   * - power ratios
     - fail: idle 8.6%, one polarization off 60.7% against 60% (cells at TT: 146.9 mW full, 12.6 mW idle,
       89.1 mW one polarization, of which clock 40.4, 9.7 and 28.3 mW)

Not done: no ECO stage mends the last hold path or the slew misses, and no second pass ran from the tree on in
this session.
