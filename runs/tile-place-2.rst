tile-place-2: first placed tile at order 4
==========================================

``make tile-place`` (flow of 0c91761, RTL of 4e5d5e0, order 4) took the synthesized tile through floorplan, power
grid, pins, timing-driven global placement with scan stitching, port buffering, repair and detailed placement, at
8 threads. The tile meets setup at SS before the clock tree, and the early sign-off check passes.

Floorplan
---------

* The core holds 1,936.6 um2 of cells, scan flops included, at 57.6%, with the plan's 52 by 83 aspect. The die is
  47.520 by 75.600 um (core 45.792 by 73.440 um). Placement ended at 1,990 um2 of cells, 59% of the core.
* At order 6 the same rule gives about 2,560 um2 of cells and a die near 54 by 86 um.
* All 183 pins are on the south edge on M5, ordered by rail with the shared controls, taps and clock in the
  middle, on 859 M5 tracks clear of the straps.
* M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um at a 5.4 um pitch. The M6 straps are the supply
  pins. 544 end caps and 137 taps.
* 1,526 flops became SDFH scan flops and form eight chains of 189 to 191 flops, stitched by location.

Timing
------

Figures are at SS with the functional SDC (scan flops in, ICGs, 5% derates, 27 ps setup uncertainty), ideal clocks
and placement parasitics, the clock wires estimated on M5. Hold is at FF with 8 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ps)
     - Levels
   * - All (history tap of slot B, rail 1)
     - +1.7
     - 22
   * - Engine loop, error register to error register (SLVT)
     - +105.6
     - 20
   * - Input ports to registers
     - +157.1
     -
   * - Registers to output ports
     - +321.5
     -
   * - Hold, all (FF)
     - +12.0
     -

TNS is 0. The electrical report is clean.

Worst path
----------

::

    slot_feed[1].feed/first_stage[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)                    79.7
    slot_feed[1].feed/_1632_/Y (AND3x1_ASAP7_75t_L)                                     108.3
    slot_feed[1].feed/_1633_/Y (INVx1_ASAP7_75t_L)                  fanout 6            153.3
    slot_feed[1].rail_engine[1].engine/history[4].stage/_282_/Y (INVx1_ASAP7_75t_L)     204.8
    slot_feed[1].rail_engine[1].engine/history[4].stage/place706/Y (BUFx2_ASAP7_75t_L)  251.3
    ... 16 more cells (OA211, AND2, AO222, XOR2, XNOR2, AO21, OA21, NOR3, OA22) ...
    slot_feed[1].rail_engine[1].engine/history[4].stage/partial_out[14]$_DFF_P_/D       837.2
    slack                                                                               +1.7

The tap's ``mask`` is the OR of ``first_stage`` bits in ``nsq_tile_feed``, formed after the flops and sent to the
taps of all four engines of the slot. The tap then zeroes the error with it, picks a multiple of the coefficient
and adds three 16-bit rows, all in one cycle. The 30 worst endpoints are all such tap sums (history[3] and [4]).

Proposed RTL change (for the RTL author): register ``mask`` in ``nsq_tile_feed``, formed one stage earlier from
``first`` and ``first_stage``, one register per tap and rail so that each drives one tap. That takes the AND3, the
inverter with fanout 6 and the buffer (about 110 ps) out of the path. The path meets now, but the tap registers sit
behind the engine gates and ``first_stage`` behind the root gate only, so the clock tree can take back some of the
1.7 ps.

Run times
---------

At 8 threads on a lightly loaded machine: synthesis 26 s, floorplan 10 s, grid 6 s, pins 0.3 s, global placement
with stitching 51 s, repair and detailed placement 31 s. Floorplan to global placement takes 67 s and to the end of
placement 98 s. With the machine fully loaded, global placement took 126 s. ``signoff run --early`` takes about
30 s on either database. ``make tile-ci`` (synthesis, the flow through global placement and the early check on
its database) took 103 s from a fresh clone: synthesis 17 s, floorplan to global placement 65 s.

Checks
------

``signoff run signoff/nsq_tile.toml --early build/tile/5_placed.odb`` gives SIGNOFF PARTIAL with lock, placement
(taps), exceptions, constrained and sdc passed in both modes. The same holds on ``build/tile/4_global.odb``.

Each of the flow's own checks was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Message
   * - Strict SDC read
     - ``set_false_path -from [get_ports feed_datum*]``
     - ``names objects that are not in the design``
   * - check_setup
     - no output delay on ``code_*``
     - ``check_setup found unclocked or unconstrained timing points``
   * - Supply pins
     - one instance's VDD disconnected
     - ``1 supply pins are not connected``
   * - Grid connectivity
     - a floating M6 strap on VDD
     - ``[ERROR PSM-0069] Check connectivity failed on VDD``
   * - Macros
     - an SRAM left PLACED, not fixed
     - ``1 macro placement faults``

Not checked
-----------

No clock tree, routing, extraction, shift-mode timing in the flow or IR drop yet. The hold figure has ideal clocks.
Global routing overflow and DRC were not measured.
