top-cts-1: clock tree of the top on estimated tile views
=========================================================

We built the clock tree on the placed top of top-place-3, whose tile views have no insertion delay, so every
latency below is an estimate. Times are from ``make top-cts`` and ``make top-grt`` at 8 threads, with placement
parasitics (CTS) or global-route parasitics (GRT).

Stock tree
----------

``clock_tree_synthesis`` alone put the 433 clock gates and the 8 tiles on one macro tree and the 586 ungated
flops on a second tree, then delayed the second to meet the gated flops::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 444 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 586 sinks.
    [INFO CTS-0036]  inserted 175 delay buffers

Register latency came out at 535 to 742 ps at SS. Three faults followed from it:

* The SRAM clock pins sat 17 ps after the registers that write them at FF, because each ``ICGx1`` gate drives a
  25 fF macro pin with a 143 ps slew. Hold on the bank inputs stayed short.
* Every gate is clocked about 130 ps ahead of its own registers (gate and subtree), which the in_valid enables
  cannot afford. The input lane gates missed their check by -63 ps and the register file's active set gate by
  -111 ps.
* Hold repair met 2,675 endpoints, nearly all scan inputs between registers of different arrival, and stopped
  at its buffer limit (``RSZ-0060``, 8,496 buffers) at -14.9 ps.

Fixes
-----

* The 24 SRAM gates are sized to ``ICGx4``, taken off clk_core before the tree is built, and hung on a
  buffer of their own per bank group. The tree net for that buffer is chosen by trial until the macro pins are
  clocked 60 ps ahead of the registers on the bank inputs at FF.
* A gate whose enable still misses its check is hung later in the tree in the same way, so that its registers
  move past the register mean by up to 35 ps if they sit on a port path and up to 100 ps otherwise.
* Hold repair may use the HB delay cells, which the platform's ``*xp*`` pattern bars elsewhere.
* After global routing the worst paths ran from the core reset synchronizer through the reset buffer tree to the
  gate enables (-3.2 ps). That flop is now hung 100 ps ahead of the register mean, and ungated registers on port
  paths that lie more than 35 ps from the mean are hung at it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - With branches
   * - SRAM clock advance at FF, west / east banks (ps)
     - -17
     - 63 to 76 / 57 to 58
   * - Same advance at SS (ps)
     - -
     - 121 to 136 / 110 to 111
   * - Register latency at SS (ps)
     - 535 to 742
     - 439 to 658
   * - WNS at SS after repair (ps)
     - -105.7
     - -1.4
   * - Hold WNS at FF after repair (ps)
     - -14.9 (limit reached)
     - +4.0
   * - Hold buffers
     - 8,496
     - 4,049

Hold on the SRAM inputs, -14.2 ps at placement, is now +15.0 ps at FF, and none of the 1,728 macro input pins is
driven by a hold buffer. The remaining setup
miss of -1.4 ps is on the cloned active set gate of the register file, and is left to repair after global
routing. Stage times were 7.3 min for CTS with repair and 11.9 min for global routing with repair, which had no
overflow (11.0% of the M2 to M7 resources used).

Not yet judged: latencies against the routed tile's insertion delay, and the port skew with extracted
parasitics.
