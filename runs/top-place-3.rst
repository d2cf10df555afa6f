top-place-3: placed top on the tile flow's views
================================================

``make top-place`` from a clean build folder (flow of f965520, RTL and tile flow of a9bba39) now runs on the
tile flow's own views (``make tile-views``: LEF and one timing view a corner from the placed tile, clock-tree
arcs dropped) and on a netlist that synthesis writes without the tiles' generate parameters, so no file of the
run is patched by hand. The tile is still unrouted and without its clock tree, so the figures remain estimates,
as are those on the typical-only SRAM view.

The tile came out at 54.864 by 86.400 um, which moved the outline to 416.88 by 208.44 um (the width again sets
it: 415.27 um needed). Scan, ties and repair behaved as in top-place-2, and no slew, capacitance or fanout miss is
left after repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2 (estimated views)
     - top-place-3 (tile flow's views)
   * - Die (um)
     - 414.72 x 207.36
     - 416.88 x 208.44
   * - WNS / TNS at SS (ps)
     - +96.2 / 0
     - +101.8 / 0
   * - Hold WNS at FF (ps)
     - -14.1
     - -14.2
   * - Worst drop, VDD / VSS (mV)
     - 12.2 / 11.1
     - 11.0 / 11.8
   * - Top cell area (um2)
     - 4,896
     - 4,879
   * - Electrical misses
     - 1 (0.17 ps)
     - 0

The worst path of each stage moved by less than 40 ps (in_valid to the sequencer +138.8, in_valid to the input
register gates +172.6, capture to rotation +397.2, far tiles +470.2, tile codes to the collection +222.1, east
pins +251.4 ps). The worst setup path is still the sequencer's group mark to the read address (+101.8 ps), and
hold still misses only on SRAM inputs. The proposed fixes of top-place-2 stand.

Wall times at 8 threads: synthesis 15 s, floorplan 10 s, power grid 78 s, global placement 186 s, repair 175 s,
path report 22 s, drop 174 s. The floorplan check passes (70 of 70), its broken copy fails as planted (6 of 6
faults named), and the early sign-off check gives SIGNOFF PARTIAL with lock, placement, exceptions, constrained
and sdc passed.
