============
Power ratios
============

The power targets compare standard-cell power in two reduced runs with full load. The
specification's limits are idle (``in_valid`` low) at most 15% of full load and one polarization
disabled at most 60%. Both come from the testbench's own activity, on the netlists of the whole
design: the top with its 12 SRAMs and the tile's netlist in each of the eight copies.

Method
======

We run three of the testbench's runs on the netlists and record the design's switching over each
run's steady window:

* ``+test=workload`` gives full load, from the first to the last output beat.
* ``+test=idle`` holds ``in_valid`` low for 600 cycles while ``in_data`` keeps changing. The window
  starts 150 cycles into the pause, after the pipeline has drained.
* ``+test=one_pol`` runs with polarization Y disabled (``RAIL_EN`` 0x3), from the first to the last
  output beat of that stretch.

The bench prints each window as ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``. Both ends are
rising edges of ``clk_core``.

* Icarus (``iverilog -g2012``) runs the RTL first, and its window is passed to the netlist run.
  The netlist run must pass the bench and print the same window, or the make stops. Verilator
  gives other windows for the same runs, because the bench's cfg handshakes land on other edges
  under its scheduling, so both runs use Icarus.
* The cell models are written by Yosys (``read_liberty``) from the kit's TT Liberty. The clock
  gates come from ``tb/power/icg_cells.v``, because their Liberty gives a state table that Yosys
  does not model. The SRAM is ``rtl/fakeregfile_128x64.sv``.
* ``tb/power/nsq_power_tb.sv`` wraps the bench and dumps ``bench.dut`` alone, from the window's
  first edge. The dump is switched off 1 ps after the last edge, and ``scripts/power_window.py``
  cuts the file at that edge, so every edge of the window is counted once and the unknowns that
  ``$dumpoff`` writes are left out.
* OpenSTA reads the libraries of the TT corner (0.7 V, 25 C), the netlists and the functional SDC,
  then the trace with ``read_vcd``. The report stops when any pin lacks activity from the trace,
  because OpenSTA takes an unannotated clock pin as toggling with its clock, so a stopped clock
  would count as running.
* Standard-cell power is the total less the ``Macro`` group (the 12 SRAMs) and the ``Pad`` group.
  The tile is read as its netlist, so its cells are in the clock, sequential and combinational
  groups of the top.
* Clocks are ideal unless the top's SPEF is read, which implies a built clock tree. Without a tree
  the port would drive every clock pin directly, and its slew would inflate the flops' internal
  power.

Windows
=======

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Run
     - From (ns)
     - To (ns)
     - ``clk_core`` cycles
   * - workload
     - 282.194
     - 685.710
     - 454
   * - idle
     - 535.502
     - 935.462
     - 450
   * - one_pol
     - 670.600
     - 982.568
     - 351

The design as built
===================

Every figure below comes from rebuild-9 (release 1.0.1: both levels from their RTL in one uninterrupted ``make
signoff`` from a clean checkout of b05e287, whose layout equals rebuild-8's). ``make power`` in that ``make
signoff`` ran on the final netlists of both levels with their SPEF (the tile's SPEF read for each of the eight
copies), and ``make power-breakdown`` afterwards in the same clone, which simulated the three runs again, on the
same files. ``make checks-gating`` and ``make checks-slvt`` ran on the same final databases. Power by run equals
rebuild-8's to the microwatt. Power is in mW at TT (0.7 V, 25 C).

.. list-table:: Power by run, rebuild-9
   :header-rows: 1
   :widths: 16 12 12 14 12 14 12 10

   * - Run
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Standard cells
     - SRAMs (view)
     - Ratio
   * - workload
     - 40.694
     - 39.965
     - 62.536
     - 0.406
     - 143.192
     - 64.863
     - 100.0%
   * - idle
     - 9.769
     - 1.416
     - 1.533
     - 0.579
     - 12.717
     - 1.547
     - 8.9%
   * - one_pol
     - 28.561
     - 22.212
     - 34.907
     - 0.487
     - 85.676
     - 65.054
     - 59.8%

* **Ratios.** Idle is 8.9% of full load against at most 15%. One polarization off is 59.8% against at most 60%,
  so both pass, the second with 0.2 points to spare.
* **Leakage** is given apart and is part of the three groups before it: 0.41 mW at full load, 0.58 mW idle, 0.49
  mW one_pol, standard cells only. Leakage at SS is several times higher; no SS figure was run.
* **SRAMs.** The simulated view (the kit's single typical SRAM model) gives 64.9 mW for the 12 macros at full
  load, 5.4 mW a macro, and is an estimate. The power grid and its IR-drop check take the requirements' 3 mW a
  macro (36 mW for the 12). SRAM power is in neither ratio.
* **Gated flops**. Tile 1,976 of 2,014 flops behind clock gates (98.1%), top 6,520 of 7,084 (92.0%), the design
  (top and eight tiles) 22,328 of 23,196 (96.3%), against at least 90% at each level. The register file's held
  and pending sets, behind gates of their own since rebuild-7, brought the top from 89.9%.
* **SLVT share**. Tile 2,021 of 20,303 cells (10.0%), top 4,311 of 36,783 (11.7%), the design 20,479
  of 199,207 (10.3%).

.. list-table:: Standard-cell power by unit, rebuild-9
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Unit
     - workload
     - one_pol
     - idle
     - one_pol / workload
   * - eight tiles (each about 12.5)
     - 99.688
     - 57.124
     - 5.205
     - 57.3%
   * - ``u_feed``
     - 15.837
     - 10.006
     - 1.417
     - 63.2%
   * - ``u_collect``
     - 10.021
     - 6.374
     - 1.543
     - 63.6%
   * - ``u_in_stage``
     - 8.252
     - 5.172
     - 1.522
     - 62.7%
   * - ``u_out_stage``
     - 4.204
     - 2.520
     - 0.272
     - 59.9%
   * - top level (tree trunk, reset and tile wiring)
     - 3.667
     - 2.967
     - 2.274
     - 80.9%
   * - ``u_sequencer``, ``u_regs``, SRAM wrappers
     - 1.528
     - 1.517
     - 0.485
     - 99.3%

.. list-table:: Standard-cell power by clock-tree level, rebuild-9
   :header-rows: 1
   :widths: 40 14 14 14

   * - Level
     - workload
     - one_pol
     - idle
   * - tiles: tree above the gates and to ungated registers
     - 4.236
     - 4.236
     - 4.236
   * - tiles: tree between the root gate and the slot and rail gates
     - 1.613
     - 1.613
     - 0.001
   * - tiles: gates and tree below them
     - 18.205
     - 10.941
     - 0.070
   * - tiles: registers
     - 26.360
     - 14.656
     - 0.486
   * - tiles: hold buffers
     - 1.247
     - 0.595
     - 0.006
   * - tiles: other logic
     - 48.024
     - 25.082
     - 0.407
   * - top: tree above the gates and to ungated registers
     - 5.243
     - 5.243
     - 5.243
   * - top: gates and tree below them
     - 11.396
     - 6.527
     - 0.219
   * - top: registers
     - 13.604
     - 7.555
     - 0.931
   * - top: hold buffers
     - 1.352
     - 0.969
     - 0.530
   * - top: other logic
     - 11.912
     - 8.260
     - 0.590

Against rebuild-6 (85.624 mW one_pol, 59.8%), the gates of the register file's held and pending sets took
``u_regs`` from 0.337 to 0.100 mW in every run, and the top's registers from 13.764 to 13.600 mW at full load; the
totals moved by 0.1 to 0.2 mW, so the one_pol ratio stays at 59.8%. The tree above the first gates of both levels
(9.5 mW) runs in every run and puts 6.6 points into the one_pol ratio. The tile's tree between its root gate and
its slot and rail gates (1.61 mW) is the largest single cause left; a root gate per polarization in the tile would
stop it for a disabled polarization, which is not in this layout.

rebuild-6 (the top from 36f8468, on the same tile build) gave 143.208 mW at full load, 12.731 mW idle (8.9%) and
85.624 mW one_pol (59.8%). Against rebuild-4 (power-breakdown-2, 87.094 mW one_pol, 60.5%) its one_pol had fallen
by 1.5 mW: 0.73 mW in ``u_in_stage``, 0.36 mW in the tiles and 0.12 mW in ``u_feed``. The feed's capture lanes of
a disabled rail load zero once there, but the feed's Y logic still drew 0.76 mW with Y off, so the zero load gave
far less than the 1.15 mW that power-breakdown-2 estimated for the stale lanes.

Polarization roots in the tile
==============================

With a root gate per polarization in the tile (dccac1a, *Wharfe-NSQ specification*, section Power
management), we built the tile again to its final database (``make tile-final tile-views``) and ran
``make power`` and ``make power-breakdown`` with its netlist and SPEF in the eight copies and release
1.0.1's top (rebuild-9's ``build/top/6_final.v`` and ``.spef``). The tile's ports are unchanged, so the
top's layout still fits it. The run is named tile-roots. The RTL windows are rebuild-9's to the
nanosecond, and all 712,143 pins were annotated from the traces in all three runs.

.. list-table:: Standard-cell power at TT in mW, rebuild-9 and tile-roots
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - Run
     - rebuild-9
     - tile-roots
     - Change
     - Ratio, rebuild-9
     - Ratio, tile-roots
   * - workload
     - 143.192
     - 143.358
     - +0.12%
     - 100.0%
     - 100.0%
   * - idle
     - 12.717
     - 12.519
     - -1.6%
     - 8.9%
     - 8.7%
   * - one_pol
     - 85.676
     - 83.311
     - -2.8%
     - 59.8%
     - 58.1%

The one_pol run loses 2.37 mW. These breakdown rows moved, eight tiles together, one_pol run:

.. list-table:: Breakdown rows of the one_pol run in mW
   :header-rows: 1
   :widths: 52 16 16

   * - Row
     - rebuild-9
     - tile-roots
   * - tiles: tree between gates (shared, X and Y)
     - 1.613
     - 1.083
   * - tiles: tree below the gates, shared
     - 3.967
     - 3.057
   * - tiles: registers, gated, Y
     - 0.604
     - 0.024
   * - tiles: other logic, Y
     - 0.589
     - 0.255
   * - tiles: gates, first level
     - 0.147
     - 0.189
   * - tiles: tree above the gates and to ungated registers
     - 4.236
     - 4.009
   * - one tile (``u_tile[0]``)
     - 7.122
     - 6.823

* The tree between gates is now 0.605 mW shared and 0.477 mW on the X root, and nothing on the Y
  root, which is closed. The Y share of the shared tree below the gates, the rails' valid flags
  and the tap masks, left with it.
* The tree above the gates and to the ungated registers lost 0.23 mW in every run. That comes from
  the new layout's tree, not from the change.
* The first-level gates, where the two new roots sit, rose by 0.04 mW in one_pol and by 0.08 mW at
  full load.
* The specification's limit of 60% holds with 1.9 points to spare. The next release's aim of at
  most 57.0% is not reached: at this full load it needs one_pol at 81.71 mW, 1.60 mW less. The
  largest rows left that run in one_pol as at full load are the tree above the first gates of both
  levels (2.44 mW in the tiles and 3.96 mW at the top), the shared tree below the tile's gates
  (3.06 mW) and the X and shared tree between the tile's gates (1.08 mW).

The figures rest on the top of rebuild-9 with a tile that it was not built against, so the top's
hold repair and its tree balance belong to the old tile. No top flow, flat timing or signoff run
of the top was made with this tile.

Toward release 1.1
==================

Release 1.1 aims at one polarization off at most 57.0% of full load, so that the specification's 60% holds with 3
points to spare, with full-load and idle power at or below release 1.0.1's (143.192 and 12.717 mW). The changes were
estimated one by one before any of them was routed, on the same traces and with the same scripts as above. A tile
change is measured on the tile's final netlist and SPEF with rebuild-9's final top, since the tile's ports do not
change. A top change is measured on the top's tree-stage database (``make top-cts``), written with
``scripts/placed_views.tcl`` as a netlist and an SPEF estimated from placement, so it is compared with rebuild-9's
own tree stage estimated in the same way (r9cts). r9cts reads 0.8 mW under rebuild-9's final figures at full load
and 0.6 mW under them with Y off, and gives the same ratio.

.. list-table:: Standard-cell power at TT in mW, estimates toward release 1.1
   :header-rows: 1
   :widths: 14 40 11 11 11 9

   * - Run
     - Tile and top
     - workload
     - idle
     - one_pol
     - ratio
   * - rebuild-9
     - release 1.0.1, both final
     - 143.192
     - 12.717
     - 85.676
     - 59.8%
   * - r9cts
     - rebuild-9's final tile, rebuild-9's top at its tree stage
     - 142.361
     - 12.601
     - 85.117
     - 59.8%
   * - tile-roots
     - tile with the polarization roots (final), rebuild-9's final top
     - 143.358
     - 12.519
     - 83.311
     - 58.1%
   * - tile-cts-3
     - tile-roots' RTL with the resized tile tree (final), rebuild-9's final top
     - 139.862
     - 10.171
     - 80.249
     - 57.4%
   * - top-cts-12
     - rebuild-9's final tile, rebuild-9's top RTL with the new top tree, tree stage
     - 137.526
     - 11.299
     - 81.786
     - 59.5%
   * - top-cts-13
     - rebuild-9's final tile, the top's per-polarization RTL, tree stage
     - 141.658
     - 10.912
     - 81.546
     - 57.6%
   * - int-1
     - every change of main: tile final (tile-cts-3's), top at its tree stage
     - 133.724
     - 7.558
     - 73.451
     - 54.9%
   * - int-3
     - main's build (a8cf55a): int-2's tile and the top, both final with their extracted SPEF
     - 134.086
     - 7.578
     - 73.662
     - 54.9%

int-1 was built in a clean clone of main at 73273e8 with the tile tree of 91d08ed: the tile to its final database
and views (setup +9.1 ps, hold +6.3 ps in the flow's final reports), then the top through its tree stage against
those views (setup +2.6 ps, hold +3.0 ps after the tree's repair) and through global route (no overflow, setup
+3.2 ps, hold +12.9 ps). Against r9cts, full load falls by 8.6 mW, idle by 5.0 mW and one_pol by 11.7 mW, so the
ratio falls from 59.8% to 54.9%. These are estimates: the top is not routed, its parasitics come from placement,
and the tile's core was sized again afterwards (last item below). The release build must measure them on final
netlists with extracted parasitics.

* **Tile, polarization roots** (tile-roots). The Y root stops the tree between the root and the Y lane and engine
  gates, the rails' valid flags and the tap masks with Y off: one_pol falls by 2.4 mW, full load rises by 0.2 mW.
* **Tile, tree** (tile-cts-3). The tree builder makes every delay buffer of the root buffer's cell, BUFx12f. The
  flow now rebuilds each delay chain of BUFx3 with a BUFx6f tail and sizes the ungated trunk for 45 ps at SS. The
  tiles' tree above the gates and to the ungated registers falls from 4.236 to 1.672 mW in every run.
* **Top, tree** (top-cts-12). Delay buffers of BUFx8 in place of BUFx12 and no dummy loads take 4.8 mW off full
  load and 3.3 mW off one_pol, mostly in every run, so the ratio moves only to 59.5%.
* **Top, RTL** (top-cts-13). The gates per polarization above the lane gates and the select copies stop what a
  disabled polarization still switched: the Y cells of the whole design fall from 3.362 to 1.839 mW with Y off, and
  u_feed loses 1.80 mW, u_collect 1.06 mW, the top level 0.50 mW and u_in_stage 0.27 mW.
* **Tile core.** tile-cts-3's smaller tree left the routed tile at 57.0% against 58 +- 1%, so the core is now
  sized for 1.061 times the scan netlist's cell area (1.069 before), the growth that tile-cts-3 routed. The tile of
  that floorplan (int-2, the same RTL and flow otherwise) is 56.160 by 89.100 um and routes at 57.8% (checks
  utilization passes), with setup +11.2 ps and hold +5.2 ps in the flow's final reports and empty route and ECO
  DRC reports. Signoff's slack, clocks and electrical checks pass on it (port skew 37.9 ps at SS). Its power was not run, and int-1's top was built against the larger tile.

int-3 on final netlists
-----------------------

int-3 (*int-3: main's full build before release 1.1* in ``runs/``) is the first routed build of main: int-2's
final tile and the top from a8cf55a's RTL and flow through its ECO and final stage, with the SPEF of both levels.
``make power`` there gives 134.086 mW at full load, 7.578 mW idle (5.7%) and 73.662 mW with one polarization off
(54.9%), within 0.4 mW of int-1's tree-stage estimate. It is not the release build, which builds the tile in the
same command, and its top failed signoff's clock slew, DRC and LVS (see its record). ``make power-breakdown`` on
the same files, against rebuild-9 (mW, one_pol run unless stated):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Row
     - rebuild-9
     - int-3
     - int-3 ratio
   * - tiles: tree above the gates and to ungated registers (every run)
     - 4.236
     - 1.673
     - 100%
   * - tiles: tree between the gates
     - 1.613
     - 1.000
     - 68.8%
   * - tiles: tree below the gates
     - --
     - 9.187
     - 54.2%
   * - tiles: gated registers
     - --
     - 13.458
     - 52.2%
   * - top: tree above the gates and to ungated registers (every run)
     - 5.243
     - 2.266
     - 100%
   * - top: tree between the gates
     - --
     - 0.743
     - 49.6%
   * - top: tree below the gates
     - --
     - 3.720
     - 53.5%
   * - ``u_feed``, ``u_collect``, ``u_in_stage``, ``u_out_stage`` (one_pol against workload)
     - 63.2%, 63.6%, 62.7%, 59.9%
     - 7.597, 4.932, 4.343, 2.254
     - 53.9%, 55.8%, 58.3%, 55.1%
   * - top level's own logic
     - 80.9%
     - 1.232
     - 88.3%

Rows marked -- were split otherwise in rebuild-9's breakdown (its tree below the tiles' gates included their
gates). The trees above the first gates of both levels fell from 9.48 to 3.94 mW in every run; the tile's tree
between its gates now stops with Y off (68.8% of full load); and each top unit that carries a polarization draws
54 to 58% of its full load with Y off. The top level's own logic (1.232 mW with Y off, 88.3% of its full load) is
the largest unit row that stays near its full-load figure; the breakdown does not split it further.

The tiles' gates and the tree below them drew 60.1% of full load with Y off in rebuild-9, and their registers
55.6%, where half the rails were off. The cause is the part of both that serves no single rail. The tree below the
tile's gates was 6.574 mW for X, 6.514 mW for Y and 4.534 mW shared at full load, and 6.580, 0.004 and 3.967 mW with
Y off, so its shared part alone (the shared root's control flops and the trees of the code, settings and tap
gates) held it at (6.580 + 3.967) / 17.622 = 59.9%. The gated registers had 1.370 mW shared and 0.604 mW of Y
registers still clocked with Y off (the rails' valid flags and the tap masks, on the shared root). The polarization
roots moved the latter under the Y root (0.024 mW in tile-roots) and took the shared tree below the gates to
3.057 mW.

Earlier figures
===============

The first two tables were taken before the routed netlists and their SPEF existed. We used the top
synthesized from the current RTL (``build/power/synth/nsq_top.v``, 27,376 cells, with the same
script and settings as the top flow) and the tile's netlist written from its placed database
(``build/power/placed/nsq_tile.v``, 19,272 cells, before its clock tree). Neither has parasitics,
so no SPEF was read. Every one of the 662,260 pins was annotated from the trace in all three runs.

.. list-table:: Power at TT in mW
   :header-rows: 1
   :widths: 16 12 12 14 12 14 10 10

   * - Run
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Standard cells
     - SRAMs
     - Ratio
   * - workload
     - 5.358
     - 35.702
     - 47.034
     - 0.354
     - 88.097
     - 64.863
     - 100.0%
   * - idle
     - 0.223
     - 1.491
     - 0.439
     - 0.505
     - 2.151
     - 1.547
     - 2.4%
   * - one_pol
     - 3.285
     - 20.027
     - 26.454
     - 0.424
     - 49.760
     - 65.054
     - 56.5%

Leakage is part of the three groups before it and leaves out the SRAMs. Both ratios are within the
specification's limits, and one_pol has 3.5 points of margin. Flop internal power (1.418 mW) is
most of the idle figure.

The same runs with the routed tile (``build/tile/6_final.v`` of tile-route-1, its clock tree in, and
its SPEF read for each of the eight copies) and the same synthesized top gave:

.. list-table:: Power at TT in mW, routed tile
   :header-rows: 1
   :widths: 16 12 12 14 12 14 10 10

   * - Run
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Standard cells
     - SRAMs
     - Ratio
   * - workload
     - 25.852
     - 37.647
     - 56.621
     - 0.388
     - 120.113
     - 64.863
     - 100.0%
   * - idle
     - 4.467
     - 1.491
     - 0.458
     - 0.555
     - 6.414
     - 1.547
     - 5.3%
   * - one_pol
     - 18.167
     - 21.273
     - 31.562
     - 0.464
     - 70.997
     - 65.054
     - 59.1%

The tiles' clock trees add 20 mW at full load, and the part above the slot and rail gates keeps
running with one polarization off, so one_pol rises to 59.1% and keeps only 0.9 points of margin.
The top's own tree and wires are still missing, and they will likely push it over 60%. The tree
above the gates is then the place to save: a gate per rail nearer the root in the tile, or a lower
clock buffer drive.

Final netlists
--------------

``make power`` on the routed top of top-route-3 (``build/top/6_final.v`` and its SPEF, written by the
top's final stage on the routed database without ECO) and the routed tile of tile-route-1 with its
SPEF for each copy. All 731,669 pins were annotated from the trace. The 1,792 drivers that read no
parasitics drive no wire: 1,618 dummy loads of the clock trees, 132 tie cells, 36 buffers whose
outputs nothing reads and 6 unread input ports.

.. list-table:: Power at TT in mW, routed top and tile
   :header-rows: 1
   :widths: 16 12 12 14 12 14 10 10

   * - Run
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Standard cells
     - SRAMs
     - Ratio
   * - workload
     - 41.064
     - 41.024
     - 65.517
     - 0.419
     - 147.603
     - 64.863
     - 100.0%
   * - idle
     - 9.853
     - 1.540
     - 1.495
     - 0.598
     - 12.887
     - 1.547
     - 8.7%
   * - one_pol
     - 29.004
     - 23.131
     - 37.520
     - 0.501
     - 89.653
     - 65.054
     - 60.7%

The top's tree and wires add 15.2 mW of clock power at full load and 10.8 mW with one polarization
off, so one_pol is now 0.7 points over the limit, as the estimate above feared; idle keeps 6.3 points
of margin. The miss stands in ``signoff/pending``.

Estimates
=========

* Every figure rests on zero-delay simulation, so glitches are not counted, and on the TT corner.
* The first two tables of the earlier figures have no wire capacitance, so their switching power is
  low, and no clock tree, whose part above the gates runs in every run. Their top netlist is from
  before scan insertion, so its flops are DFFHQN rather than SDFH.
* SRAM power is left out of the ratios. Its figures come from the kit's single typical SRAM view
  and are estimates.

Bad inputs
==========

``make power-bad`` must fail in two ways, and passes only when both failures are seen:

* ``tests/power_bypass_gates.py`` rewrites the idle trace so that every clock gate output, and every
  buffer or inverter below one, follows ``clk_core``. The idle run then reaches 44.5% of full load
  (39.174 mW, of which 31.259 mW sequential), and the ratio script fails on the idle limit.
* The idle trace is read under the bench's scope instead of the design's. All 662,260 pins are then
  unannotated, and the report stops before it writes any power.

Running it
==========

``make power`` runs on the flows' final files, ``build/top/6_final.v`` and ``.spef`` and
``build/tile/6_final.v`` and ``.spef``. Other files can be given as ``POWER_TOP_NETLIST``,
``POWER_TILE_NETLIST``, ``POWER_TOP_SPEF`` and ``POWER_TILE_SPEF`` (an empty SPEF is not read), with
``POWER_NAME`` naming the folder under ``build/power``. The flows' files are never prerequisites,
so make cannot start the tile or top flows. A checksum stamp stands in for them, and a missing file
stops the run. ``make power-synth`` and ``make power-synth-bad`` give the figures above. They take
the tile's final netlist and SPEF once they exist.

.. list-table:: Times on one thread per job, ``make -j3``
   :header-rows: 1
   :widths: 40 20

   * - Step
     - Time
   * - Top synthesis
     - 15 s
   * - RTL windows, three runs
     - 15 s
   * - Netlist build (Icarus)
     - 20 s
   * - Netlist runs: idle, one_pol, workload
     - 128 s, 273 s, 389 s
   * - Power reports: idle, one_pol, workload
     - 77 s, 107 s, 121 s

The traces take 66 MB (idle), 366 MB (one_pol) and 779 MB (workload) in ``build/power/synth``.
