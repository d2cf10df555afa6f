top-place-1: first placed top at order 4
========================================

``make top-place`` (flow of dd0605b) took the top through synthesis with the tile as a black box, floorplan,
power grid, timing-driven global placement with the four top chains stitched, port buffering, repair and detailed
placement. The tile views were not the tile flow's yet. We wrote a LEF and SS, TT and FF timing models from the
tile's placed database (``write_abstract_lef``, ``write_timing_model``, one corner a session), before its clock
tree, so every figure here is an estimate that rests on that abstract and on the typical-only SRAM view.

Findings
--------

* A first pass with a hand-made 52 by 83 um abstract placed the die at 401.76 by 200.88 um and met setup by
  +7.7 ps. The tile's real floorplan at order 4 is 47.52 by 75.60 um, which shrank the outline to 378.00 by
  189.00 um with the same script, since the outline is derived from the tile and bank sizes.
* The stitcher first gave chain 0 to the clk_cfg flops, while the SDC timed every scan pin against clk_core. The
  crossing bound then covered ``scan_in[0]`` to a clk_cfg flop and hid the mismatch. The chain clocks are now fixed
  by ``TOP_SCAN_CHAIN_CLOCKS`` (chains 0 to 2 on clk_core, chain 3 on clk_cfg), and the SDC times scan pin 3
  against clk_cfg.
* The timing model of the unrouted tile carried a ``max_clock_tree_path`` of 811 ps from its unbuffered clock
  net, and OpenSTA then read the tile's outputs 667 ps before the clock edge::

      0.0    0.0 ^ u_tile[0]/clk_core (nsq_tile)
    -666.7 -666.7 v u_tile[0]/code_slot (nsq_tile)

  Every path out of a tile was optimistic by that much. We dropped the clock-tree arcs from the estimate's views,
  which treats the tile as balanced to the top's ideal clock, as it must be once both trees are built.
* Synthesis writes the tile instances with the tile's generate variables as parameters (``nsq_tile #(.rail(...),
  .slot(...))``), which OpenROAD's Verilog reader rejects (STA-0171). We removed them from a copy of the netlist
  for these runs. Synthesis now unsets them itself (a9bba39).

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, FF hold, ideal clocks)
     - Hand-made abstract
     - Tile abstract, clock-tree arcs kept
     - Tile abstract, arcs dropped
   * - Die (um)
     - 401.76 x 200.88
     - 378.00 x 189.00
     - 378.00 x 189.00
   * - WNS / TNS (ps)
     - +7.7 / 0
     - +119.1 / 0
     - +76.0 / 0
   * - Hold WNS (ps)
     - -14.3
     - -29.2
     - -14.6
   * - Top cell area (um2)
     - 5,002
     - 4,616
     - 4,630

Not checked: routing, the clock tree, and the tile's own views.
