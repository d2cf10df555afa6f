top-cts-10 to top-cts-12: smaller delay buffers, no dummy loads, and clock slew off the SRAM branch
=====================================================================================================

Release 1.0.1 (rebuild-9) spends 5.3 mW of the top's standard-cell power in the tree above the gates and to the
ungated registers, the same in every power run, and its one-polarization ratio is 59.8%. These runs take that
tree apart on release 1.0.1's placed top (``5_place.odb`` copied from rebuild-9's build, the tile's views of
the same build), tree stage and global route, 4 threads on 4 cores.

Delay buffers and dummy loads
-----------------------------

The tree builder balanced the top's gates against the tiles' view insertion delay with 243 delay buffers, all
BUFx12, and it takes their cell from the root buffer (``-root_buf``), which also heads every gate's own tree.
The tree builder alone, run on the placement with each setting, read the top's registers on placement
parasitics as follows:

.. list-table::
   :header-rows: 1

   * - Root and delay buffer
     - Dummy loads
     - Delay buffers
     - Registers at SS (ps)
     - Tile clock pins at SS (ps)
     - Clock power at SS, report_power's default activity (mW)
   * - BUFx12 (rebuild-9)
     - 436
     - 247
     - 671.0 to 813.0, mean 731.9
     - 334.5 to 393.0
     - 12.9
   * - BUFx12
     - none
     - 241
     - 671.0 to 807.0, mean 729.3
     - 328.7 to 369.8
     - 11.5
   * - BUFx8
     - none
     - 241
     - 656.4 to 822.7, mean 740.6
     - 328.2 to 388.3
     - 9.0
   * - BUFx4
     - none
     - 232
     - 676.6 to 927.0, mean 770.5
     - 339.6 to 394.1
     - 6.7

A fifth of the delay buffers branch, to up to eight loads, and as BUFx4 those stages came out slow, for example
on the path to ``u_feed/g_rotate[2].g_lane[0]``:

.. code-block:: none

     6   17.8   64.2   45.7 1434.8 ^ delaybuf_201_clk_core/Y (BUFx4_ASAP7_75t_L)
     5   13.4   50.8   54.8 1489.6 ^ delaybuf_198_clk_core/Y (BUFx4_ASAP7_75t_L)

That lane's registers sat at 927 ps, 150 ps past the mean. The flow now builds with a BUFx8 root and delay
buffer and with ``-dont_use_dummy_load``. Swapping 163 of the BUFx12 delay buffers for BUFx4 after the tree was
built was read too: at one load a BUFx4 stage takes 24.1 ps at SS against 21.4 ps, and the register mean moved
52 ps later. The delay was not moved into a shared trunk, because the tree builder puts the top's clock gates into the
same tree as the tiles (its macro tree), so the delay can only be shared once the tiles are taken off that tree
and hung early, which changes the clock plan.

Clock slew
----------

signoff's clock-slew check reads register clock pins, and rebuild-9 passed it at 46.1 ps. We read the slew at
every pin of the clock nets of rebuild-9's final database with its SPEF, one corner a session:

.. list-table::
   :header-rows: 1

   * - Pins over 60 ps
     - SS
     - TT
     - FF
   * - Every clock net pin (12,274)
     - 120
     - 56
     - 55
   * - West SRAM gates, 16 ``ICGx4`` on ``clock_branch_sram_west``
     - 146.3 to 182.0
     - 123.9 to 165.6
     - 116.4 to 163.1
   * - ``u_tile[6]/clk_core``
     - 145.7
     - 137.4
     - 135.1
   * - ``clkbuf_0_clk_core/A`` (the clock port's net)
     - 124.9
     - 103.0
     - 93.8
   * - Leaf buffer inputs on the level-3 nets (``clknet_3_*``)
     - up to 157.0
     - up to 148.6
     - up to 144.9

The west branch buffer, a BUFx8 at the centre of the two bank columns, drove 16 gates over 107 um. Each bank
row now gets a BUFx4 beside its gates, and the branch drives the rows. ``u_tile[6]``'s leaf sat 103 um from the
tile's pin: a tile pin further than ``TOP_TILE_REACH_UM`` from its leaf gets a copy of the leaf, three quarters
of the way to the pin. Each clock port gets a BUFx12 beside its pin. A clock net whose slowest load reads over
``TOP_CLOCK_SPLIT_SLEW_PS`` at SS is split onto a copy of its driver at the far loads.

Runs
----

* top-cts-10 (f6a544e): the buffers above, the SRAM rows, tile copies halfway at a reach of 20 um, and the
  nets between the ``in_data`` pins and their lane masks held during hold repair, so that the hold delay lands
  between the mask's AND and the lane register.
* top-cts-11 (ed0e1e7): as top-cts-10 without holding those nets, and the tile copy three quarters of the way.
* top-cts-12 (7d717bb): as top-cts-11 with the tile reach at 60 um and the clock net split at 45 ps. Its tree
  stage ran in a scratch build folder from a copy of the same sources (2 threads), and its database was copied
  into the build folder for global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-9
     - top-cts-10
     - top-cts-11
     - top-cts-12
   * - Setup / hold after the tree's repair (ps)
     - +0.5 / +4.5
     - +6.7 / +0.6
     - -3.4 / +4.8
     - +1.2 / +5.0
   * - Port window after the tree, worst at SS / FF (ps, 791 registers)
     - -31.6 / -16.6
     - -36.0 (5 over 35) / -19.1
     - -26.2 / -11.9
     - -34.1 / -15.6
   * - West SRAM macro pins ahead of their registers at FF (ps)
     - 47.2 to 58.2
     - 58.7 to 60.9
     - 58.8 to 61.0
     - 66.1 to 68.3
   * - Clock pins over 60 ps at TT, placement parasitics after the tree
     - 38
     - 24
     - 25
     - 8
   * - Setup / hold after global route (ps)
     - +8.4 / +14.4
     - -4.3 / -12.2
     - +14.8 / +14.0
     - +12.9 / +11.7
   * - Hold buffers at global route, RSZ-0032 / hold cells in the database
     - 1,269 / 4,204
     - 3 / not counted
     - 1,212 / 3,519
     - 1,484 / 3,555
   * - Power at the tree stage, workload / idle / one_pol (mW)
     - 142.361 / 12.601 / 85.117
     - 137.474 / 11.235 / 81.594
     - 137.495 / 11.257 / 81.764
     - 137.526 / 11.299 / 81.786
   * - One-polarization ratio
     - 59.8%
     - 59.4%
     - 59.5%
     - 59.5%

RSZ-0032 counts fewer cells than hold repair adds: after rebuild-9's tree it read 458, and the database held
2,093 cells named ``hold*``, none of which the placed top had. The hold cells are counted by that name here.

The power figures are ``make power`` on the tree stage's netlist and estimated SPEF (``scripts/placed_views.tcl``)
with rebuild-9's final tile, against the same estimate of rebuild-9's own tree. In top-cts-11 the tree above the
gates reads 3.175 mW against 4.006 mW and the tree to the ungated registers 0.811 mW against 1.292 mW, in every
run. The tree below the gates reads 6.871 mW at full load against 10.318 mW and 3.732 mW against 5.683 mW with
polarization Y off, so most of the saving falls where the ratio gains least. The flow's changes take the ratio
from 59.8% to 59.5%, and the larger savings with polarization Y off need RTL changes.

After top-cts-12's tree, 8 clock pins read over 60 ps at TT on placement parasitics, against 38 after rebuild-9's
tree. The split moved the long wire of ``clknet_3_5_0_clk_core_regs`` up to its parent:

.. code-block:: none

   clock slew: clknet_3_5_0_clk_core_regs at 89.0 ps, 4 of 9 loads move to a copy of clkbuf_3_5_0_clk_core_regs
   clock slew: 13 clock nets over 45 ps at SS split

.. list-table::
   :header-rows: 1

   * - Pin over 60 ps at TT after top-cts-12's tree
     - Slew (ps)
   * - ``clock_split_7_buffer/A``, ``clock_split_6_buffer/A`` on ``clknet_2_2_0_clk_core_regs``
     - 79.4, 67.1
   * - ``clkbuf_0_clk_core/A``, behind the clock port's new buffer (113.4 ps after rebuild-9's tree)
     - 66.2
   * - ``u_regs/shadow_dither[6]`` to ``[9]``, register clock pins (59.5 ps after rebuild-9's tree, 46.1 ps in its
       signoff)
     - 63.8 to 64.2
   * - ``clock_split_8_buffer/A`` on ``clknet_3_3_0_clk_core_regs``
     - 63.5

Global route's parasitics come closer to the routed nets. We routed both global-route databases again in a
session of their own and read the same pins at TT:

.. list-table::
   :header-rows: 1

   * - Clock pins at TT, global-route parasitics
     - rebuild-9
     - top-cts-12
   * - Pins over 60 ps
     - 63 of 12,274
     - 18 of 11,842
   * - West SRAM gates (worst)
     - 158.7
     - 29.7 (row buffers' inputs 33.7)
   * - ``u_tile[6]/clk_core``
     - 114.6
     - 29.0
   * - ``clkbuf_0_clk_core/A``
     - 173.3
     - 121.1
   * - Worst level-2 or level-3 net load
     - 123.0 (``clknet_3_5_0_clk_core_regs``)
     - 118.6 (``clknet_2_2_0_clk_core_regs``)
   * - ``u_regs/shadow_dither[9]/CLK``, the worst register clock pin
     - 57.2 (46.1 in signoff)
     - 61.7

Hold delay behind the rail mask
-------------------------------

In top-cts-10 the in_data hold cells moved from ahead of the lane masks (1,020 cells) to between the AND and the
lane register (968), and one_pol fell 0.17 mW more than in top-cts-11. But the AND's other input is the rail
enable from ``u_regs``, which crosses the die, and now carried the delay too. Global route then read:

.. code-block:: none

   Startpoint: u_regs/pending_rail_en[0]$_DFF_P_   Endpoint: u_in_stage/g_input_lane[0].lane[115]$_SDFF_PN0_   -4.3   slack (VIOLATED)
   timing: 181 endpoints under the setup margin; 179 hold delay cells swapped for smaller ones
   Startpoint: in_data[377]   Endpoint: u_in_stage/g_input_lane[3].lane[89]$_SDFF_PN0_   -12.2   slack (VIOLATED)

The step was taken out. It needs the rail enable registered beside the input lanes, which is an RTL change.

Not run or not checked
----------------------

* None of these runs was routed, and signoff did not read them. Clock slew, port skew and hold at signoff come
  from the next whole run. Clock slew was read on placement parasitics after the tree only. On rebuild-9 that
  estimate read some long clock nets up to 2.2 times lower than the final extraction
  (``clkbuf_leaf_62_clk_core_regs/A``, 68 ps against 149 ps at TT) and short leaf nets higher (``shadow_dither[9]``,
  59.5 ps against 46.1 ps), so the counts above do not settle the routed figure.
* top-cts-10's global-route database was overwritten by the next run before its hold cells were counted.
* The power figures rest on placement parasitics for the top and were read at TT only.
* The trunk buffers (levels 0 to 5) stay BUFx12. With the split, the level-2 net ``clknet_2_2_0_clk_core_regs``
  reads 79.4 ps at TT on placement parasitics, and a BUFx4 trunk (``-tree_buf``) moved the tiles' clock pins
  40 ps later in the tree builder alone.

These runs start from copies of rebuild-9's placed top, so their placement is rebuild-9's (its picture is
``nsq_top_rebuild8_routed.png`` for the routed layout that rebuild-9 repeated). No picture of the tree stage was drawn.
