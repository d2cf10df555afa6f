rebuild-6: the top with near taps for its port branches and a slew margin at global route
=======================================================================================

The top from its RTL in a clean clone at 63978f1, with rebuild-5's tile build copied in (the tile's files have not
changed since rebuild-4, whose tile signed off). This is the first layout with the feed's zero load of the capture
lanes of an unread rail (326d348). ``make top-route`` on 13 threads, then ``make top-gds`` on 11.

Two fixes went in before the global-route stage, each committed first and copied into the clone with the same
content (the clone was then moved to the commit):

* 7faaf2a. The slew-driver step tightened the design's slew limit for its report and then set it back to 320 ps,
  which also put the tiles' input pins under 320 ps where their own view allows more. A probe on rebuild-5's
  global-routed top saw 136 misses after the step instead of 3. Macro pins now keep their own limits.
* 36f8468. The first tree stage (log kept as ``cts_first.log``) hung ``u_feed/g_coef[6].port_gate`` on one of the
  two taps within 40 um, both near the root, which put its registers 472 ps ahead of the mean. Taps beyond the
  reach are now tried when no near tap comes within 20 ps. The tree stage ran again from the placed top.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate)
     - rebuild-5
     - rebuild-6
   * - Input lane gates
     - hung for +5 ps at SS and FF; lanes 1 and 2 on taps 128 and 125 um away
     - hung at the mean, every lane on ``clknet_leaf_10_clk_core`` 2 to 5 um away (0.0 to +8.4 ps at SS)
   * - Port registers outside the flow's 35 ps window after the tree
     - 5 at SS (worst -38.8 ps), none at FF
     - none (worst -25.1 ps at SS, -14.3 ps at FF)
   * - Setup / hold after the tree's repair (ps)
     - +7.2 / +5.0
     - +0.4 / +5.0
   * - Hold buffers after the tree (scan-in, functional, both, port; ``scripts/hold_classes.py``)
     - 1,150
     - 96, 216, 31, 530 (873)
   * - Global route: overflow, setup, hold (ps)
     - 0, +1.7, +13.8
     - 0, +2.7, +13.4
   * - Hold buffers after global route
     - 273, 591, 94, 951 (1,909)
     - 282, 324, 85, 660 (1,351)
   * - Slew drivers at global route
     - 32 of 33 sized (5% margin)
     - 113 of 113 sized (20% margin), no net split
   * - Detailed route
     - 0 markers
     - 0 markers, 3,266 s on 13 threads
