top-route-3: detailed route, GDS and the first whole signoff run of the top
===========================================================================

Detailed route started from the global-route database of top-route-2 (RTL of 2d917a8, 066cf30 for the flow),
with the route and final scripts of 7d0ccc0 and 8 threads on 8 cores. The signoff configuration was that of
fdb45ac without its ``[[allow]]`` entries. The final stage then ran straight on the routed database, with no
ECO, so that the first whole signoff run of the top shows its real misses. The ECO runs on the same database,
none of them finished, are listed at the end.

The routed top, drawn from its GDS (``make top-routed-picture``): the eight routed tiles in two rows, the spine
between them, the input banks on the west and the output banks on the east, and the empty keep-out in the
south-east corner:

.. image:: nsq_top_routed.png
   :width: 100%

Detailed route
--------------

The router took 2 hours 6 minutes (7,566 s wall, 19.5 GB peak) and ended with 0 markers and 0 antenna
violations. Markers after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Markers
     - 15,521
     - 2,188
     - 1,605
     - 81
     - 5
     - 5
     - 0

The markers of the first iterations lay in the dense cell areas (the collection logic west of the output banks,
the feed logic east of the input banks, and the input strip), mostly M2 end-of-line and spacing, with no sign of a
blocked pin or macro edge. Wire length is 599,150 um with 421,320 vias: M2 143,644, M3 153,354, M4 170,541, M5
42,864, M6 86,933 and M7 1,814 um.

Timing in the flow
------------------

The final stage extracts the routed top and times it on the tile's views: setup -13.1 ps (TNS -15.8 ps) at SS
and hold -8.2 ps (TNS -43.0 ps) at FF. The worst setup path is the input lane path of top-route-2, now 6 ps
better::

    445.0 1207.1 v input external delay
     78.6 1291.6 v hold10803/Y (HB4xp67_ASAP7_75t_SL)
     86.2 1377.8 v hold9609/Y (HB4xp67_ASAP7_75t_SL)
     82.5 1460.4 v hold5784/Y (HB4xp67_ASAP7_75t_SL)
     36.0 1496.4 v input4427/Y (BUFx2_ASAP7_75t_L)
     67.0 1563.4 v hold5785/Y (HB4xp67_ASAP7_75t_SL)
    -13.1   slack (VIOLATED)

The hold misses are scan shift paths between u_feed's coefficient registers, which routing lengthened.
Filler cells (1,328,679, LVT and SLVT) fill every row; utilization of the core is 47% with the macros.

Whole signoff run
-----------------

``signoff run signoff/nsq_top.toml -D top=build/top3 -j 6`` (46 minutes): **SIGNOFF FAIL**, 25 checks passed,
failed structure, slack, clocks, electrical and record; antenna, frozen, rebuilt and faults not applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs, routing, grid, macros, placement
     - pass; 0 DRC markers outside the platform's stock list, 0 router violations
   * - ir
     - pass, 0.77% (5.4 mV) against the top's 2.0%
   * - power
     - pass, 187.0 mW on the workload at TT, 152.4 mW of it in the SRAMs
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings, size, design, levels, goals
     - pass; coverage 98.9% lines and 97.8% branches; mutants 86.7% and 80.0%
   * - structure
     - fail: cfg_rdata[15], [23] and [31] constant, six cfg_wdata bits unread, all unused bits of the register
       map; now listed under ``[[allow]]`` and passing (``--only structure`` on the same database)
   * - slack
     - fail: setup -26.7 ps at SS (18 input lane endpoints), hold -8.2 ps at FF (12 scan shift endpoints) and
       -0.5 ps at SS (2 SRAM read data endpoints)
   * - clocks
     - fail: port skew 62.5 ps at SS against 44.4 ps, 2 of 791 port registers; clock slew 38.0 ps
   * - electrical
     - fail: slew over 320 ps on 130 pins at SS: three cloned clock gates' test enables (680 ps) on the scan
       enable's tree, which the flow held at 0 and never repaired, and long routed nets in u_feed (up to 451 ps)
   * - record
     - error: runs/signoff.csv has no row for the top

A second whole run on the same database, with the configuration of the commit that lists the unused
register-map bits under ``[[allow]]`` and with the misses in ``signoff/pending`` (``-D top=build/top3``, 40
minutes), gave **SIGNOFF OPEN**: 26 checks passed, structure among them, and slack, clocks, electrical and record
open, each on its pending row with the same figures as above.

Signoff reads the input lane setup 13.6 ps worse than the flow. Each picks the reference register of the port
budgets from its own extraction; the difference was not traced further.

Own checks on this top with the routed tile
-------------------------------------------

* ``make sims``: all 68 scan chains shift (2,547 shifts), both reset orders pass the four-state simulation; the
  bad inputs fail as they should.
* ``make checks-flat``: setup passes in both modes, and shift passes hold at every corner. Func fails hold:
  -33.4 ps at SS (``scan_in[1]`` into u_feed; the input lanes from ``in_data`` at -12 ps), -18.1 ps at FF and
  -20.5 ps at TT on the input lanes, and -1.6 ps at SS across the tile boundary (tile code outputs into
  u_collect's receive registers). The port paths are timed against the mean clock arrival of the flat design,
  tile flops included, where signoff takes the top's registers alone. The first run of the check read the top's
  SPEF again after the tiles' and so left 1,567 drivers at the tiles' edges partly annotated; it then showed hold
  misses of 77 ps at the boundary. The script now reads all files again in order, and no driver is partly
  annotated.
* ``make power``: idle 8.7% and one polarization off 60.7% of full-load standard-cell power (limit 60%).
* ``make checks-targets``: keep-out clean on the routed top (no cell, wire, via or fill below M8), channels
  10.37 um, SLVT 15.7% at the top, gated flops 89.0% at the top (miss), tile utilization 63.8% (miss).

ECO runs
--------

Five ECO runs started from this routed database in this pass, and none reached a routed result. The rip-up of
neighbouring cells' nets of top-eco-4 and top-eco-5 made the router's work larger, not smaller, and was taken
out of the ECO stage again.

A trial of the scan enable's slew repair one stage earlier (top-grt-2: the global-route stage of top-route-2 run
again from its tree database, with ``scan_en`` free during ``repair_design``) found 37 slew misses where the stock
stage had found 35, and ended with setup at -42.0 ps (TNS -645.9 ps) against -19.1 ps, again on the input lanes,
with hold at +1.3 ps. The change was not kept, and the ECO repairs that slew instead. A router
iteration over the whole die takes about 30 minutes even for a small ECO. Each is a row of
the table of runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - top-eco-1
     - ECO of 3182736 with the hold-cell swap (3 swaps, 23 hold buffers, 52 nets), extraction in the same
       session
     - stopped: its detailed route met 664,715 markers 30% into the first iteration. The final stage's note
       already said that extraction drops the router's patches, so extraction moved to a stage of its own
       (``flow/top/extract.tcl``)
   * - top-eco-2
     - the same ECO on the extraction stage's SPEF
     - stopped by hand 30% into the first router iteration (709 markers), since it kept no setup margin for
       signoff's 13.6 ps and left the slew misses, which the first whole run had just shown
   * - top-eco-3
     - 15 ps setup margin (23 swaps), slew repair with the scan enable free (9 cells resized), 5 ps hold
       margin (108 hold buffers), 353 nets routed again
     - failed: 2,875 markers after the first router iteration and 1,626 after the second; the third stopped
       on a pin without access point (DRT-1231) on a scan net that the ECO had not touched
   * - top-eco-4
     - the nets of every cell within 2 um of a changed cell routed again too (7,735 cells, 11,036 nets)
     - stopped by hand before routing: a third of the top's nets, too many for the time left
   * - top-eco-5
     - the same within 0.5 um (1,454 cells, 2,963 nets)
     - stopped by hand: 8,855 markers after the first router iteration, three times those of top-eco-3 with
       its narrower rip-up. The markers were not read, and the run would not have ended in time

Next
----

* Find an ECO that routes in few iterations: place the new hold and slew buffers away from the densest rows
  (padding or a density screen), rip up only the nets of a pin without access point, and run signoff again on
  it.
* Delay the two early port registers' clocks (port skew), and find why freeing the scan enable at global route
  cost 23 ps of setup on the input lanes.
* Decide which mean clock arrival the flat check's port budgets take, and repair the flat hold misses at the
  input lanes with it.
