tile-signoff-1: whole signoff run of the tile
=============================================

``signoff run signoff/nsq_tile.toml -j 8 --record`` ran on tile-route-1 (layout of 4003360, RTL of 2d917a8) in
about 9 minutes and ended ``SIGNOFF PASS nsq_tile: 26 passed``. The checks that do not apply to the tile (frozen,
macros, antenna, rebuilt, levels, goals, faults) are N/A, and ``record`` wrote ``runs/signoff.csv``.

A first whole run on the same layout, with the RTL of 3c8a83a, failed only ``gatesim``:

    fail synth/test=workload: fails from seed1, seed3: %Error: nsq_collect.sv:113: Assertion failed in
    nsq_tb.dut.u_collect: tiles out of lockstep: valid 00011100 slot 01110100

The assertion fired on the first edge from a random start, before the reset had acted. A random-start run of the
RTL bench in Verilator showed the tile feed's assertion doing the same. The assertions are now armed only after
a reset of at least 16 edges has been seen (2d917a8). Only assertions read the count, so the synthesized logic is
unchanged, and ``equiv`` and ``rtl`` pass against the same layout.

.. list-table::
   :header-rows: 1

   * - Figure (signoff, extracted)
     - Value
     - Limit
   * - Setup slack, worst mode and corner
     - +11.3 ps
     - 0
   * - Hold slack, worst mode and corner
     - +3.5 ps
     - 0
   * - Port register skew, func SS
     - 23.3 ps
     - 44.4 ps
   * - Clock pin slew at TT
     - 52.6 ps
     - 60 ps
   * - Static IR drop, VDD and VSS
     - 0.24% and 0.25%
     - 1.0%
   * - Power, workload at TT
     - 8.98 mW
     - -
   * - Coverage of the tile's RTL, lines and branches
     - 98.5%, 97.4%
     - 90%
   * - Mutants, all and control
     - 26 of 30, 15 of 20
     - 26, 14
   * - DRC markers, router markers, LVS
     - 0, 0, clean
     - 0

Hold is the thinnest margin. The flat timing of the whole design reads hold inside a tile a few ps worse than
the tile alone, so it is checked again there.
