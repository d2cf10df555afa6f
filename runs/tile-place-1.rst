tile-place-1: scan enable left without a buffer tree
====================================================

The first placement of the tile at order 4 (flow as of a8ab94d) met setup at SS with 1.7 ps to spare, but its
electrical report listed 1,561 slew violations, all on scan enable pins:

::

    slot_feed[1].feed/coef_triple_negative[7]$_DFF_P_/SE  320.00 3135.97 -2815.97 (VIOLATED)
    slot_feed[1].feed/coef_triple[7]$_DFF_P_/SE  320.00 3135.95 -2815.95 (VIOLATED)

The functional SDC holds ``scan_en`` at 0. The resizer does not repair a constant net and ``buffer_ports`` skips
an input under case analysis, so the one net that drives all 1,526 SE pins and 36 ICG test enables was left
as a single wire from the pin. Its slew would have failed shift timing and the sign-off slew check.

Freeing ``scan_en`` for the whole repair step first showed 1,562 unconstrained SE endpoints, since the func SDC
gave the port no delay, and with a delay the repair spent itself on enable paths that are held in this mode. The
fix frees the enable for ``repair_design`` alone and holds it again for timing repair and the reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew violations
     - Buffers on scan_en
     - WNS (ps)
   * - tile-place-1
     - 1,561
     - 0
     - +1.7
   * - tile-place-2
     - 0
     - 113
     - +1.7
