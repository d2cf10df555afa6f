Runs
====

One row per run that decided something, failed ones included. Times are at the slow corner (SS, 0.63 V, 100 C)
unless stated. WNS, TNS and hold are in ps, area in um2. A dash means the stage was not reached or the figure was
not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - tile-synth-1
     - tile
     - 0c91761
     - synthesis, orders 3 to 6
     - -
     - -
     - -
     - -
     - -
     - 1,825
     - tile-synth-1.rst
   * - tile-place-1
     - tile
     - a8ab94d
     - detailed placement
     - +1.7
     - 0
     - +12.0
     - -
     - -
     - 1,962
     - tile-place-1.rst
   * - tile-place-2
     - tile
     - 0c91761
     - detailed placement
     - +1.7
     - 0
     - +12.0
     - -
     - -
     - 1,990
     - tile-place-2.rst
   * - tile-place-3
     - tile
     - fe3f465
     - detailed placement, order 6
     - -1.9
     - -3.8
     - +11.8
     - -
     - -
     - 2,668
     - tile-place-3.rst
   * - tile-place-4
     - tile
     - e31b88a
     - detailed placement, order 6
     - +39.8
     - 0
     - +11.7
     - -
     - -
     - 2,644
     - tile-place-4.rst
   * - top-place-1
     - top
     - dd0605b
     - detailed placement, order 4, estimated tile views
     - +76.0
     - 0
     - -14.6
     - -
     - -
     - 4,630
     - top-place-1.rst
   * - top-place-2
     - top
     - f965520
     - detailed placement, order 6, estimated tile views
     - +96.2
     - 0
     - -14.1
     - -
     - -
     - 4,896
     - top-place-2.rst
   * - top-place-3
     - top
     - f965520
     - detailed placement, order 6, tile flow's views before its clock tree
     - +101.8
     - 0
     - -14.2
     - -
     - -
     - 4,879
     - top-place-3.rst
   * - function-1
     - top
     - 8d23acc
     - bench and mutants on the RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - function-1.rst
   * - function-2
     - top
     - d7c38b8
     - bench and mutants in .ci/run
     - -
     - -
     - -
     - -
     - -
     - -
     - function-1.rst
   * - tile-cts-1
     - tile
     - e234eab
     - clock tree and global route
     - 0.0
     - 0
     - +6.0
     - 0
     - -
     - 2,851
     - tile-cts-1.rst
   * - tile-route-1
     - tile
     - 4003360
     - routed, filled, GDS and views
     - +17.8
     - 0
     - +3.5
     - 0
     - 0
     - 2,883
     - tile-route-1.rst
   * - tile-signoff-1
     - tile
     - 2d917a8
     - whole signoff run, SIGNOFF PASS
     - +11.3
     - 0
     - +3.5
     - 0
     - 0
     - 2,855
     - tile-signoff-1.rst
   * - top-cts-1
     - top
     - 1486072
     - clock tree and global route on the placed tile's views
     - -3.2
     - -6.5
     - -0.3
     - 0
     - -
     - 47,215 (with SRAMs)
     - top-cts-1.rst
   * - top-grt-1
     - top
     - 71b9862
     - global route on a 25 um spine with M4 and M6 opened, stopped
     - -180.3
     - -14,974
     - -12.6
     - 0
     - -
     - 47,397 (with SRAMs)
     - top-grt-1.rst
   * - tile-signoff-0
     - tile
     - 3c8a83a
     - whole signoff run, failed gatesim (assertions from a random start)
     - +11.3
     - 0
     - +3.5
     - 0
     - 0
     - 2,855
     - tile-signoff-1.rst
   * - top-route-1
     - top
     - 2d917a8
     - global route, stopped (did not converge)
     - -18.7 (tree stage)
     - -51.1
     - +2.9
     - not converged
     - -
     - 47,248 (with SRAMs)
     - top-route-1.rst
   * - top-route-2
     - top
     - 066cf30
     - global route; detailed route unfinished
     - -19.1
     - -56.9
     - +0.6
     - 0
     - -
     - 47,355 (with SRAMs)
     - top-route-2.rst
   * - top-route-3
     - top
     - 7d0ccc0
     - detailed route, GDS and two whole signoff runs (SIGNOFF FAIL, then SIGNOFF OPEN on slack, clocks, electrical, record)
     - -26.7 (signoff), -13.1 (flow)
     - -125.2 (signoff)
     - -8.2
     - 0
     - 0
     - 47,355 (with SRAMs)
     - top-route-3.rst
   * - top-eco-1
     - top
     - 3182736
     - ECO, stopped in detailed route (664,715 markers at 30% of the first iteration)
     - -
     - -
     - -
     - -
     - -
     - -
     - top-route-3.rst
   * - top-eco-2
     - top
     - 3182736 and the extraction stage of fdb45ac
     - ECO, stopped by hand in detailed route
     - -
     - -
     - -
     - -
     - -
     - -
     - top-route-3.rst
   * - top-eco-3
     - top
     - fdb45ac
     - ECO, failed in detailed route (DRT-1231, 1,626 markers)
     - -
     - -
     - -
     - -
     - -
     - -
     - top-route-3.rst
   * - top-eco-4
     - top
     - 6928ab3, TOP_ECO_NEIGHBOUR_UM=2
     - ECO, stopped by hand before detailed route
     - -
     - -
     - -
     - -
     - -
     - -
     - top-route-3.rst
   * - top-eco-5
     - top
     - 6928ab3
     - ECO, stopped by hand in detailed route (8,855 markers after the first iteration)
     - -
     - -
     - -
     - -
     - -
     - -
     - top-route-3.rst
   * - top-grt-2
     - top
     - 7b00079 with scan_en free in the global-route repair (not kept)
     - global route, trial of the scan enable's slew repair
     - -42.0
     - -645.9
     - +1.3
     - 0
     - -
     - 47,355 (with SRAMs)
     - top-route-3.rst
   * - top-eco-6
     - top
     - 5f9325a
     - threshold-swap ECO on the routed database of top-route-3 (flow timing)
     - -6.7
     - -6.7
     - -8.2
     - -
     - -
     - -
     - top-eco-6.rst
   * - top-cts-2
     - top
     - 5f9325a with clock buffers downsized (not kept)
     - clock tree on the placement of top-route-2
     - -34.6
     - -440.5
     - -67.4
     - -
     - -
     - -
     - top-cts-2.rst
   * - top-grt-3
     - top
     - 5f9325a, then ea8db39 for global route
     - clock tree, then global route with a 40% slew margin; crashed in legalization
     - -11.0 (tree)
     - -14.7 (tree)
     - -27.5 (tree)
     - -
     - -
     - -
     - top-cts-2.rst
   * - tile-signoff-2
     - tile
     - ea8db39
     - make signoff in a clean clone, stopped after the tile's signoff run (SIGNOFF FAIL, 25 passed)
     - -
     - -
     - -
     - -
     - -
     - -
     - top-cts-2.rst
   * - rebuild-1 (tile)
     - tile
     - 567340c
     - make signoff in a clean clone: GDS and views, SIGNOFF PASS (26 passed)
     - +13.9
     - 0
     - +4.8
     - -
     - 0
     - 2,806
     - rebuild-1.rst
   * - rebuild-1 (top)
     - top
     - 567340c
     - make signoff: clock tree, then stopped at global route on a script error
     - -102.5 (tree)
     - -
     - -105.3 (tree)
     - -
     - -
     - -
     - rebuild-1.rst
   * - top-grt-4
     - top
     - a007830 on the tree of rebuild-1
     - global route, 8 threads, 893 s
     - -27.1
     - -48.5
     - +12.2
     - 0
     - -
     - 47,513 (with SRAMs)
     - rebuild-1.rst
   * - top-route-4
     - top
     - a007830 on top-grt-4
     - detailed route, 14 threads, stopped by hand unfinished at the end of the session (6,960 markers at 60% of the first iteration)
     - -
     - -
     - -
     - -
     - -
     - -
     - rebuild-1.rst
   * - rebuild-2 (tile)
     - tile
     - 106d9e6
     - make signoff in a clean clone: GDS and views, SIGNOFF PASS (26 passed), the same figures as rebuild-1
     - +13.9
     - 0
     - +4.8
     - -
     - 0
     - -
     - rebuild-2.rst
   * - rebuild-2 (top)
     - top
     - 106d9e6, then e7c1219 from the tree stage and 5cd5f79 from global route
     - make signoff: global route, then lost in detailed route when the machine was replaced (18,061 markers after the first iteration)
     - -0.1 (flow, global route)
     - -
     - +1.2 (flow, global route)
     - 0
     - -
     - -
     - rebuild-2.rst
   * - rebuild-3 (tile)
     - tile
     - 2739010
     - make signoff in a clean clone: GDS and views, SIGNOFF PASS (26 passed), the same figures as rebuild-1
     - +13.9
     - 0
     - +4.8
     - 0
     - 0
     - 2,806
     - rebuild-3.rst
   * - rebuild-3 (top)
     - top
     - 2739010
     - make signoff in a clean clone: GDS and a whole signoff run, SIGNOFF OPEN (25 passed; slack, clocks, electrical and record open); own checks and power fail
     - +15.1
     - 0
     - -0.3
     - 0
     - 0
     - 47,666 (with SRAMs)
     - rebuild-3.rst
   * - top-grt-5
     - top
     - 2739010 with the port-gate draw after global placement (kept)
     - placement to global route, 8 threads, on rebuild-3's synthesized top and tile views
     - -7.1
     - -11.4
     - +0.8
     - 0
     - -
     - 47,631 (with SRAMs)
     - top-grt-5.rst
   * - top-cts-3
     - top
     - 2739010 with tree-stage trials (not kept)
     - tree stage: clustering size and diameter, a split of slow clock nets, leaf buffers moved to their sinks
     - -
     - -
     - -
     - -
     - -
     - -
     - top-grt-5.rst
   * - power-breakdown-1
     - both
     - 2739010
     - rebuild-3's power runs broken down by unit, tree level and polarization
     - -
     - -
     - -
     - -
     - -
     - -
     - power-breakdown-1.rst
   * - tile-cts-2
     - tile
     - 5f1a291
     - tree stage with the chains reordered, on rebuild-3's placed tile, 4 threads
     - +3.6
     - 0
     - +6.0
     - -
     - -
     - 2,771
     - tile-route-2.rst
   * - tile-route-2
     - tile
     - 4b898d4
     - make tile-handoff and signoff, 6 threads: 57.4% routed, SIGNOFF FAIL on one hold endpoint (and lock, record)
     - +13.0
     - 0
     - -8.5
     - 0
     - 0
     - 2,753
     - tile-route-2.rst
   * - tile-eco-1
     - tile
     - f40042d's ECO on tile-route-2
     - ECO with an incremental route of the changed nets, 2 threads: stopped at 154 router markers after three iterations
     - -
     - -
     - -
     - -
     - 154
     - -
     - tile-route-2.rst
   * - top-cts-4
     - top
     - the tree stage of f9bcce1 on top-grt-5's placement
     - tree stage, stopped at the scan reorder because its script file was edited while it ran
     - -
     - -
     - -
     - -
     - -
     - -
     - top-cts-5.rst
   * - top-cts-5
     - top
     - 7fbe93b's tree stage on top-grt-5's placement
     - tree stage: leaves moved, far registers on a copy of their driver, chains reordered
     - -13.6
     - -
     - +5.0
     - -
     - -
     - 47,086 (with SRAMs)
     - top-cts-5.rst
   * - top-grt-6
     - top
     - 7fbe93b
     - floorplan to global route on tile-route-2's views, 8 threads
     - -17.1
     - -37.6
     - -2.1
     - 0
     - -
     - 49,990 (with SRAMs)
     - top-grt-6.rst
   * - top-eco-7
     - top
     - 635f8d7, 3555aa6
     - routed ECO on rebuild-3's routed top, 4 threads: router down to 3 markers, then a crash in its write-back
     - -
     - -
     - -
     - -
     - 3
     - -
     - top-eco-7.rst
   * - power-breakdown-2
     - both
     - 129a9e1's script on rebuild-4 (b78e817)
     - power by unit, tree level and polarization on rebuild-4's final netlists and traces
     - -
     - -
     - -
     - -
     - -
     - -
     - power-breakdown-2.rst
   * - top-cts-13
     - top
     - 7ffb7b7 (RTL of e86847a)
     - tree stage, 4 threads, rebuild-9's tile views: polarization gates and selects, power 57.6% with one polarization off
     - +1.3
     - 0
     - +4.7
     - -
     - -
     - -
     - top-cts-13.rst
   * - rebuild-9 (top)
     - top
     - b05e287
     - release 1.0.1: one uninterrupted make signoff from a clean checkout, both levels from their RTL, layout equal to rebuild-8's (netlists and DEF byte for byte); hand-off SDC a mode and corner, 26 read-backs pass; SIGNOFF PASS in make signoff and in its release run; every own check, simulation and power ratio passes
     - +19.8
     - 0
     - +6.1
     - 0
     - 0
     - 5,649.5 (top cell area, signoff)
     - rebuild-9.rst
   * - rebuild-9 (tile)
     - tile
     - b05e287
     - the tile from its RTL in rebuild-9's clone, equal to rebuild-8's; SIGNOFF PASS, 28 passed (lock included), in make signoff and in its release run
     - +7.6
     - 0
     - +6.0
     - 0
     - 0
     - 2,753
     - rebuild-9.rst
   * - handoff-1
     - both
     - ae59d74, 9baa21a
     - make handoff on copies of rebuild-9's final files: 26 read-backs pass; the writer lost the cloned clock gates' wires and named other clk_core reference registers than signoff (func setup 136.50 and 195.40 ps against 137.39 and 194.52 at TT and FF); with the names escaped while the SPEF is read, every register and figure equals signoff's
     - +19.8
     - -
     - +6.1
     - -
     - -
     - -
     - handoff-1.rst
   * - ci-7
     - both
     - 73273e8, 993f858
     - CI on main's RTL: the top's mutants 24 of 30 against 26 stopped it; with the miss in signoff/pending CI passed in 1,411 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-7.rst
   * - r9cts
     - top
     - ae59d74
     - rebuild-9's top at its tree stage, netlist and placement SPEF written from 6_cts.odb, with rebuild-9's final tile: power 142.361, 12.601 and 85.117 mW (59.8%), the baseline of every tree-stage estimate
     - -
     - -
     - -
     - -
     - -
     - -
     - int-1.rst
   * - int-1
     - both
     - 73273e8 with 91d08ed's tile tree
     - every change toward release 1.1: tile to final, top through global route; power at the tree stage 133.724, 7.558 and 73.451 mW (54.9%); one port register 97 ps from the mean at SS
     - +3.2
     - 0
     - +12.9
     - 0
     - -
     - 49,692 (design area at global route)
     - int-1.rst
   * - int-2
     - tile
     - 8da1c77 (core sized for 1.061 times the scan netlist)
     - tile to final and views on 3 threads: die 56.160 by 89.100 um, 57.8% routed (checks utilization passes), empty route and ECO DRC reports
     - +11.2
     - 0
     - +5.2
     - 0
     - 0
     - 2,765 (design area, flow)
     - int-1.rst
   * - int-3
     - top (int-2's tile copied in)
     - a8cf55a
     - the top from its RTL through make signoff (both levels' runs, own checks, hand-off): power 134.086, 7.578 and 73.662 mW (54.9%); SIGNOFF FAIL at the top on drc and lvs (the tile's via cells merged with the top's of the same names), clock slew (65.6 ps at TT on 16 pins) and record, mutants open; tile SIGNOFF PASS once its rows were renewed
     - +22.2
     - 0
     - +2.0
     - 0
     - 4 (M6.AUX.3)
     - 5,332.2 (cell area, signoff)
     - int-3.rst
   * - top-cts-14
     - top
     - a6acde7
     - int-3's placed top through the tree stage and global route with the slow-net step that moves a far driver to its loads: eight drivers moved, register clock pins over 50 ps at SS on placement parasitics 92 to 34, port window clean; global route +15.4 and +13.7 ps, 13 hold buffers
     - +15.4
     - 0
     - +13.7
     - 0
     - -
     - -
     - int-3.rst
   * - rebuild-10
     - tile and top
     - a876b97
     - one make signoff from a clean checkout with the register-file mend and the SRAM check derate: tile SIGNOFF PASS (28); top SIGNOFF FAIL on port skew (49.7 ps at SS), one slew pin (0.326 ns), mutants (tool) and pending and record rows; drc and lvs pass; power 134.099, 7.592 and 73.589 mW (54.9%)
     - +18.1
     - 0
     - +4.3
     - 0
     - 0
     - 5,323.3 (cell area, signoff)
     - rebuild-10.rst
   * - rebuild-10s
     - top
     - 494992b
     - swap stage on rebuild-10's ECO database (5 clock buffers and 1 slew driver to SLVT), final stage, GDS, full signoff --record, plain and --release: SIGNOFF OPEN (29 passed, open: mutants), release FAIL on mutants alone; port skew 43.0 ps at SS, slew 313.1 ps; power 134.111, 7.597 and 73.595 mW (54.9%)
     - +18.1
     - 0
     - +4.3
     - 0
     - 0
     - 5,323.3 (cell area, signoff)
     - rebuild-10s.rst
   * - tile-roots
     - tile
     - dccac1a
     - a clock root per polarization in the tile, to the final database and views; make power with rebuild-9's top: one_pol 58.1% (rebuild-9 59.8%), idle 8.7%, full load 143.358 mW
     - +10.7
     - 0
     - +4.6
     - 0
     - 0
     - 2,787 (design area, flow)
     - tile-roots.rst
   * - hand-off probe on rebuild-8
     - both
     - d1b8af4, b05e287
     - the self-contained hand-off SDC and its read-back on rebuild-8's final files: release 1.0's shift SDC leaves 12,458 endpoints untimed and reads hold -4.4 ps; holding scan_en at the scan flops and 0 on the gates' SE leaves none; every read-back 0.00 ps from its reference session
     - +19.8
     - 0
     - +6.1
     - -
     - -
     - -
     - rebuild-9.rst
   * - top-cts-10
     - top
     - f6a544e
     - tree stage and global route on release 1.0.1's placement, 4 threads: BUFx8 root and delay buffers, no dummy loads, SRAM gates by bank row, clock port and far tile buffers, hold delay behind the in_data rail mask (taken out)
     - -4.3
     - -5.7
     - -12.2
     - 0
     - -
     - 49,731 (design area at global route)
     - top-cts-10.rst
   * - top-cts-11
     - top
     - ed0e1e7
     - as top-cts-10 without the rail-mask hold step, tile copies three quarters of the way to the pin; power at the tree stage 59.5% one polarization off
     - +14.8
     - 0
     - +14.0
     - 0
     - -
     - 49,729 (design area at global route)
     - top-cts-10.rst
   * - top-cts-12
     - top
     - 7d717bb
     - as top-cts-11 with slow clock nets split after the tree and the tile reach at 60 um; tree stage in a scratch folder from the same sources
     - +12.9
     - 0
     - +11.7
     - 0
     - -
     - 49,734 (design area at global route)
     - top-cts-10.rst
   * - rebuild-8 (top)
     - top
     - 0ad3412 (d1c1f1b to the route; signoff and release at aaddd43)
     - make signoff in a clean clone, both levels from their RTL, long nets of fixed drivers split at global route; the first ECO stopped on a split buffer's name, the second (0ad3412) routed clean; SIGNOFF PASS, 29 passed, in make signoff and in a release run; every own check, simulation and power ratio passes (59.8% one polarization off, 8.9% idle)
     - +19.8
     - 0
     - +6.1
     - 0
     - 0
     - 5,649.5 (top cell area, signoff)
     - rebuild-8.rst
   * - rebuild-8 (tile)
     - tile
     - 0b2c7f8 (tile files equal at aaddd43)
     - the tile from its RTL in rebuild-8's clone (its netlist equals rebuild-4's); SIGNOFF PASS, 27 passed, in make signoff (twice) and in release runs at d1c1f1b and aaddd43
     - +7.6
     - 0
     - +6.0
     - 0
     - 0
     - 2,753
     - rebuild-8.rst
   * - global-route probe of d1c1f1b
     - top
     - d1c1f1b's global-route stage on rebuild-7's tree database
     - 72 nets of input ports and macro outputs over 100 um split, with the slew step's 8 port splits, placed and routed before setup repair (ahead of it, repair_timing stopped with signal 11 in the router's pin access); 2 threads, 1,000 s; 1,269 hold buffers, no slew, capacitance or fanout violator
     - +8.4
     - 0
     - +14.4
     - 0
     - -
     - 49,966 (design area at global route)
     - rebuild-8.rst
   * - rebuild-7 (top)
     - top
     - cdc5392
     - the top from its RTL in a clean clone on rebuild-6's tile build, to the final top after one ECO round (full reroute); signoff: SIGNOFF FAIL, 26 passed, slack (hold -1.2 ps at FF on 2 in_valid endpoints) and electrical (3 slew pins, worst 366.2 ps) failed, then SIGNOFF OPEN with both as pending rows; every own check passes (gated flops 92.0%, flat timing in all six sessions); power 59.8% one polarization off
     - +16.8
     - 0
     - -1.2
     - 0
     - 0
     - 5,610 (top cell area, signoff)
     - rebuild-7.rst
   * - rebuild-7 (tile signoff)
     - tile
     - cdc5392 (tile files of ab2baf9)
     - rebuild-4's final tile in rebuild-7's clone, signoff run on 2 jobs after the register file change: SIGNOFF PASS, 27 passed
     - +7.6
     - 0
     - +6.0
     - -
     - 0
     - -
     - rebuild-7.rst
   * - ECO probe of 8837923
     - top
     - 8837923's ECO stage on rebuild-7's routed top, again at d920628
     - the SDC read again after the parasitics and input port nets split: setup +3.3 ps before repair (0.0 ps with the SDC read first), delay cells before beat_lanes[3] (-0.4 ps) and beat_lanes[1] (+1.3 ps), 5 nets split, one of them an input port's; in a copy of the clone, stopped 40 minutes into its new route of the top (6 threads), so no figure after the route
     - +3.3 (before)
     - -
     - -10.3 (before)
     - -
     - -
     - -
     - rebuild-7.rst
   * - flat check probes
     - top
     - 4309b4d and 619fcdc on rebuild-6's final top
     - the shift sessions with the clock gates' SE at 0: FF takes the func reference (438.0 ps), in_valid +6.9 ps, only the tile-boundary path at -0.2 ps fails, SS and TT pass; the tiles' early derate at 0.93 takes that path from +3.9 to -1.3 ps in the top's own timing
     - -
     - -
     - -0.2
     - -
     - -
     - -
     - rebuild-7.rst
   * - rebuild-6 (top)
     - top
     - 36f8468 (signoff at ed4636e)
     - the top from its RTL in a clean clone on rebuild-5's tile build, to the final top after one ECO round (full reroute); signoff: 27 passed, levels failed on the tile's copied report; release runs after the tile's run again: SIGNOFF PASS for the tile (27) and the top (29); own checks fail on flat hold at FF and the top's gated flops (89.9%); power 59.8% one polarization off
     - +22.9
     - 0
     - +2.3
     - 0
     - 0
     - 5,627 (top cell area, signoff)
     - rebuild-6.rst
   * - rebuild-6 (top, before its ECO)
     - top
     - 36f8468
     - the routed top without the ECO: signoff's slack and clocks pass, electrical fails on 110 slew pins at SS
     - +6.4
     - 0
     - +0.8
     - 0
     - 0
     - -
     - rebuild-6.rst
   * - rebuild-6 (tile, release run)
     - tile
     - 903f6dd (tile files of ab2baf9)
     - rebuild-4's final tile in rebuild-6's clone, signoff run --release after the feed change: SIGNOFF PASS, 27 passed
     - +7.6
     - 0
     - +6.0
     - -
     - 0
     - -
     - rebuild-6.rst
   * - rebuild-6 tree stage, first try
     - top
     - 7faaf2a
     - tree stage with taps held within 40 um: a coefficient port gate got a root-level tap and its registers sat 472 ps ahead of the mean; stopped, and the far-tap rule (36f8468) followed
     - -
     - -
     - -
     - -
     - -
     - -
     - rebuild-6.rst
   * - slew-step probe
     - top
     - 63978f1 and 7faaf2a on rebuild-5's global-routed top
     - the slew-driver step on placement estimates, 2 threads: the first form left 136 slew misses after it (3 before) by putting the tiles' pins under 320 ps; the second left 0
     - -
     - -
     - -
     - -
     - -
     - -
     - rebuild-6.rst
   * - second ECO round probe
     - top
     - ecf153d on rebuild-5's final top
     - an incremental route of the 39 changed nets, 4 threads: stopped on DRT-1231 at a pin whose net had no wire to free, fell back to a whole new route; the round was taken out (16aebd8)
     - +16.2 (before)
     - -
     - +4.3 (before)
     - -
     - -
     - -
     - rebuild-6.rst
   * - rebuild-5 (top)
     - top
     - b3727e6
     - the make chain's final top after the ECO (full reroute): SIGNOFF OPEN (25 passed; slack -1.4 ps, port skew 44.7 ps, 4 slew pins, record open); power 60.4% one polarization off
     - -1.4
     - -2.7
     - +4.3
     - 0
     - 0
     - 5,689 (top cell area, signoff)
     - rebuild-5.rst
   * - rebuild-5 (top, before its ECO)
     - top
     - b3727e6
     - the top from its RTL in a clean clone on rebuild-4's tile; signoff of the routed top without the ECO: SIGNOFF OPEN (25 passed; slack, clocks, electrical, record open)
     - -15.2
     - -
     - -4.8
     - 0
     - 0
     - 5,685 (top cell area, signoff)
     - rebuild-5.rst
   * - top-eco-8
     - top
     - 3555aa6, then 8e729c0's eco.tcl without its route
     - routed ECO on rebuild-4's routed top, 6 threads: stopped on DRT-1231 in the incremental route; repairs alone took 133 slew misses to 14 before routing
     - -55.7 (before)
     - -
     - -8.7 to +7.3
     - -
     - -
     - -
     - top-eco-8.rst
   * - top-cts-9
     - top
     - 52134e3 on rebuild-4's placement
     - tree stage and global route, 8 threads: input lanes within 35 ps of the mean at SS and FF, fitted wire RC
     - +1.9
     - 0
     - +14.1
     - 0
     - -
     - -
     - top-cts-9.rst
   * - rebuild-4 (tile)
     - tile
     - ab2baf9 (tile files equal at b78e817)
     - make signoff in a clean clone: GDS, ECO, SIGNOFF PASS after the record was renewed
     - +7.6
     - 0
     - +6.0
     - 0
     - 0
     - 2,753
     - rebuild-4.rst
   * - rebuild-4 (top)
     - top
     - b78e817
     - make signoff: GDS, hand-off views, SIGNOFF FAIL (24 passed; slack, clocks, electrical, record open, levels failed on the tile's stale record)
     - -72.9
     - -
     - -8.7
     - 0
     - 0
     - 50,052 (with SRAMs)
     - rebuild-4.rst
   * - tile-cts-3
     - tile
     - 91d08ed
     - final database and views from synthesis, 4 threads: trunk and delay chains resized after the builder; signoff timing passes; utilization 56.998%, under the 57% floor
     - +9.1
     - 0
     - +6.3
     - 0
     - 0
     - 2,764
     - tile-cts-3.rst
