top-place-2: placed top at order 6
==================================

``make top-place`` (flow of f965520, RTL of 68fd76c at order 6) placed the top around eight tiles and twelve banks
at 8 threads pinned to one set of cores. The tile views are again our own estimate, written from the tile's
placed database at order 6 with the clock-tree arcs dropped (see top-place-1), so every timing and drop figure
rests on that abstract and on the typical-only SRAM view and is an estimate. Clocks are ideal.

Outline
-------

The tile's floorplan holds its 2,562 um2 of cells at 57.6%, on a die of 54.432 by 86.400 um. Two tile rows with
the 25 um spine and 4 um edges need 205.80 um of height. The west banks (60 um), four tiles with three 10 um
channels (247.7 um) and a 2 um gap before the keep-out need 309.7 um, which is three quarters of the width, so
the width must be 412.97 um. At twice as wide as tall, the width sets the outline: 414.72 by 207.36 um, rounded to
whole row pairs. The macros take 40,994 um2 and the keep-out 7,166 um2 of the 84,657 um2 core, which leaves
36,497 um2 for the top's 4,349 um2 of synthesized cells (11.9%).

* Tiles: north row R0 at y 116.37, south row MX at y 4.86, channels of 10.37 um, spine of 25.11 um.
* Input banks in two columns at x 9.07 (mirrored) and 37.58 with a 20 um channel between their pins, centred on
  the spine. Output banks in two columns of two above the keep-out.
* Keep-out from x 310.61 and below y 69.12: a hard placement blockage, obstructions on M1 to M7, rows ended 2 um
  short. Only the M8 and M9 mesh crosses it.
* Grid: rails, M5 and M6 straps at 5.4 um over the top's rows, M7 (0.544 um) at 5.4 um everywhere outside the
  keep-out, M8 and M9 (1.6 um) at 10.8 um. M6-to-M7 vias join each tile's M6 pins.

Placement
---------

* Scan: 7,053 flops in four chains (three of 2,290 to 2,291 clk_core flops, one of 181 clk_cfg flops), stitched
  after global placement.
* Repair inserted 619 input and 355 output buffers and 364 buffers on 86 nets, including the scan_en tree.
  ``repair_tie_fanout`` gave 786 TIEHI and 54 TIELO loads a tie cell each.
* Routability-driven global placement ended at a weighted congestion of 1.005. One slew miss is left, 0.17 ps on a
  scan input, below the resizer's threshold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - synthesis (Yosys)
     - 18
   * - floorplan
     - 12
   * - power grid
     - 72
   * - global placement and scan stitching
     - 146
   * - repair and detailed placement
     - 142
   * - path report
     - 16
   * - static drop
     - 108

Timing
------

Setup at SS, hold at FF, placement parasitics::

    worst slack max 96.2
    tns max 0.0
    worst slack min -14.1

The worst path of each stage of the data flow (``make top-paths``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
     - Worst path
   * - in_valid to the sequencer
     - +107.7
     - in_valid to ``emit_lanes[0]``
   * - in_valid to the input register gates
     - +144.1
     - in_valid to the rail 2 lane gate's ENA
   * - input registers to the banks
     - +481.0
     - ``write_enable[0]`` to bank 1 ``wen_in``
   * - SRAM read to the capture
     - +579.2
     - bank 6 ``rdata_out[35]``
   * - capture to rotation
     - +415.5
     - capture word to tile 3's rotation lane
   * - rotation to the middle stage
     - +640.4
     -
   * - transport to the near tiles
     - +641.9
     - tile 4
   * - transport to the far tiles
     - +455.3
     - tile 3
   * - coefficients to the tiles
     - +526.4
     - tile 5 ``coef_rail_en``
   * - tile codes to the collection
     - +202.8
     - tile 0 ``code_slot`` to ``base_b[5]``
   * - output registers to the east pins
     - +273.2
     - ``out_data[249]``

The worst setup paths overall are in the sequencer, from the group marks to the read addresses (+96.2 ps, 14
levels). Before the tie split the worst was the rotation select: ``capture_step`` fans out through the bank
computation to 512 mux selects (+74.8 ps, 156 ps on the first flop's output alone).

Hold misses by 14 ps only on SRAM inputs at FF (the view asks 50 ps), as the design review expected. They are
left for the clock tree, which gives the SRAM clock pins their own branch ahead of their registers.

Proposed fixes
--------------

* Rotation: register each tile's bank select one cycle earlier from ``read_step``, so the 8:1 mux sees a flop and
  the add and fan-out leave the path.
* Sequencer: compute the next read address from the registered group marks a cycle ahead, or split the address
  add from the phase decode.
* Far tiles: the port registers of tiles 3 and 7 sit in the west half of the spine and drive about 150 um with
  283 ps of slew. A region for each tile's port stage beside its pins, in the floorplan, would put the long wire
  before the middle stage, where the slack is 640 ps.
* in_valid gating: the enable path keeps 144 ps. With the tree's insertion the input registers move later, so this
  margin is the one to watch after the clock tree.

Static drop
-----------

At TT with default activity (109 mW of top cells), 3 mW for each SRAM and 40 mW assumed for each tile (its own
placement reads 35 mW at 0.2 activity before the clock tree), fed from 16 um bumps at a 50 um pitch, the worst drop
is 12.2 mV on VDD and 11.1 mV on VSS, 1.7% of 0.7 V against the top's 2.0%. The margin is small: if the tile's own
figure comes out much above 40 mW, the M9 pitch should halve.

Checks
------

* ``make top-check``: 70 passed, 0 failed (tile utilization 57.6% read from the tile's floorplan).
* ``make top-check-bad``: the broken copy gives 8 failures, and all six planted faults are named (6 passed,
  0 failed).
* ``signoff run signoff/nsq_top.toml --early build/top/5_place.odb -D tile=...`` on the estimate's views: lock,
  placement, exceptions, constrained and sdc pass, SIGNOFF PARTIAL. The resets are timed by set_max_delay alone,
  as intended.

Not run: clock tree, routing, flat timing with the tile's own views, and sign-off beyond the early check. The
tile instances in the synthesized netlist carry parameters that OpenROAD cannot read, and a corrected copy was
used (see top-place-1).
