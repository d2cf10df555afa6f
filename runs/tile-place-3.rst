tile-place-3: the tile at order 6
=================================

``NSQ_ORDER`` was set to 6 (RTL of 68fd76c), and ``make tile-place`` ran again on the unchanged flow (fe3f465).
The outline grows with the cell area as the floorplan script derives it, and setup at SS misses by 1.9 ps on the
same kind of path as at order 4, well inside the 44 ps allowed before the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Order 4 (tile-place-2)
     - Order 6
   * - Synthesized cells
     - 14,452
     - 19,082
   * - Placed cells, taps and end caps aside
     - 14,627
     - 19,712
   * - Taps and end caps
     - 681
     - 938
   * - Scan flops, ICGs
     - 1,526, 36
     - 1,974, 40
   * - SLVT cells
     - 1,976 (13.5%)
     - 1,976 (10.0%)
   * - Die (um)
     - 47.520 x 75.600
     - 54.432 x 86.400
   * - Cell area at floorplan, after placement (um2)
     - 1,937, 1,990
     - 2,562, 2,668 (60%)
   * - Pins on the south edge
     - 183
     - 199
   * - WNS, TNS at SS (ps)
     - +1.7, 0
     - -1.9, -3.8
   * - Engine loop slack (ps)
     - +105.6
     - +77.8
   * - Inputs to registers, registers to outputs (ps)
     - +157.1, +321.5
     - +145.4, +311.6
   * - Hold at FF (ps)
     - +12.0
     - +11.8

Two endpoints fail, both bits 14 and 15 of ``partial_out`` in the last history tap (history[6]) of slot A, rail 3:

::

    slot_feed[0].feed/first_stage[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)                     64.6
    slot_feed[0].feed/_2309_/Y (AND3x1_ASAP7_75t_L)                                      99.4
    slot_feed[0].feed/_2310_/Y (AND3x1_ASAP7_75t_L)                                     133.3
    slot_feed[0].feed/_2311_/Y (INVx1_ASAP7_75t_L)                   fanout 7           186.2
    slot_feed[0].rail_engine[3].engine/history[6].stage/_282_/Y (INVx1_ASAP7_75t_L)     235.3
    slot_feed[0].rail_engine[3].engine/history[6].stage/place1845/Y (BUFx2_ASAP7_75t_L) 282.3
    ... 16 more cells ...
    slot_feed[0].rail_engine[3].engine/history[6].stage/partial_out[14]$_DFF_P_/D       835.7
    slack                                                                               -1.9

At order 6 the mask of the last tap is the OR of five ``first_stage`` bits, one AND3 deeper than at order 4, and
the mask and its distribution take 218 ps before the tap's own logic starts. Repair could not recover it because
the mask net is shared by the taps of four engines.

Proposed RTL change (for the RTL author), as in tile-place-2 but now needed: register each tap's ``mask`` in
``nsq_tile_feed``, formed a cycle earlier from ``first`` and ``first_stage``, with one register per tap and rail.
The tap's logic then starts about 150 ps earlier. No flow change is proposed for this path.

The early check passes on the placed database (SIGNOFF PARTIAL, 10,074 timed endpoints). The run took 180 s on a
lightly loaded machine: floorplan 15 s, grid 12 s, global placement 107 s, repair 45 s.

``nsq_top`` at order 6 with the tile as a black box has 27,452 standard cells.

Not checked: as in tile-place-2, no clock tree, routing, extraction or shift-mode timing yet.
