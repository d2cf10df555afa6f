tile-route-1: the tile routed, filled, extracted and written out
================================================================

The tile of tile-place-4 went through ``make tile-final`` and ``make tile-handoff`` at 8 threads (4003360): the
tree and global route of tile-cts-1 with the enable's hold repaired, detailed route on M2 to M6, filler and
decaps, extraction with the kit's rules, the GDS and the views. The run was started twice before. The first
detailed route was stopped when the enable's hold was found (tile-cts-1), and the filler step of the second
stopped on

    [ERROR DPL-0050] No fillers found for SLVTN.

because only LVT fillers were listed and the engine loop's SLVT cells need fillers of their own implant beside
them. Both flavours are now listed. The second build also ran from synthesis once more, since every RTL file was
then a prerequisite of the tile's netlist. The tile now synthesizes from its own modules, and the netlist is
identical.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-place-4 (placed)
     - tile-route-1 (routed, extracted)
   * - Setup WNS at SS (ps)
     - +39.8 (ideal clock)
     - +17.8
   * - TNS at SS (ps)
     - 0
     - 0
   * - Hold WNS at FF (ps)
     - +11.7 (ideal clock)
     - +3.5
   * - Router violations
     - -
     - 0 (after 64 iterations at most)
   * - Cell area (um2)
     - 2,644
     - 2,883
   * - Utilization
     - 59%
     - 64%
   * - Clock insertion at SS, views (ps)
     - -
     - 348 (fast view 222)

These are the flow's own figures, from a session with both corners loaded and the flow's SPEF. The worst setup
path is now the clock-gating check of ``slot_feed[0].feed/settings_gate``, whose enable comes from the
``feed_slot`` port through three gates. The worst hold paths are shift paths between neighbouring chain flops
(+3.5 ps). Detailed route took 31 minutes, the tree and global route about a minute each.

The utilization grew from 59% to 64% with the tree (1.4 points) and about 1,800 hold buffers (2.9 points), so
the routed tile misses the specification's 58% (``signoff/pending``). The views carry the clock-tree arcs; the
top's tree gives the tile pins the insertion back.
