======================================
Layout target checks and flat timing
======================================

Some targets of the specification are not measured by ``signoff``: the tile utilization, the
channels between tiles, the PLL keep-out, the SLVT share and the share of flops behind clock
gates. We hold them with ``scripts/check_targets.py``, which reads the layout databases in
OpenROAD's Python. Timing across the hierarchy is checked flat in OpenSTA by
``scripts/flat_timing.tcl``, because ``signoff`` times the top against the tile's Liberty view
and so leaves out every path inside the tile.

Every check prints its figure and fails on a miss. A check that cannot read its input, finds
no tile or times no path fails as well.

Target checks
=============

The checks read the final databases (``build/tile/6_final.odb``, ``build/top/6_final.odb``)
once the flows have written them, and the placed ones (``5_placed.odb``, ``5_place.odb``) until
then. ``CHECKS_TILE_DB`` and ``CHECKS_TOP_DB`` name other databases. The first line of every
check names the database that it read.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Make target
     - Reads
     - Limit
     - What is measured
   * - ``checks-utilization``
     - tile
     - 58 +- 1%
     - Cell area over core area. Every standard cell with a function counts: logic, flops,
       clock gates, tree and repair buffers and tie cells. Taps, end caps, fillers and decaps
       are physical only and are left out. The figure with taps is printed beside it.
   * - ``checks-channels``
     - top
     - 12 um
     - The gap between neighbouring tiles in each of the two rows. Cells that the top places
       in a channel are counted and printed, not judged.
   * - ``checks-keepout``
     - top
     - none
     - The south-east corner, a quarter of the die width by a third of its height. Any placed
       instance that overlaps it, and any wire, via or fill shape on a layer below M8 there,
       reported by kind (signal, clock and supply wires, vias, fill). A via counts when its
       lower layer is below M8, so a V7 between M7 and M8 is a miss.
   * - ``checks-slvt``
     - both
     - 35%
     - SLVT cells (``*_ASAP7_75t_SL``) among the standard cells with a function, for the tile,
       for the top's own cells, and for the design as the top plus eight tiles.
   * - ``checks-gating``
     - both
     - 90%
     - Each flop's clock pin is traced back through buffers and inverters. It is gated when
       the trace ends at an ICG cell, and not gated at a port or any other driver, which is
       then named. In the design figure a tile flop on the tile's clock port counts as gated
       when the top reaches that tile's ``clk_core`` through a gate.

``make checks-targets`` runs all five. The gating check also lists the ungated flops by unit,
which is where a miss is found.

Flat timing
===========

One OpenSTA session per mode and corner reads the Liberty of both Vt flavours and the SRAM at
that corner, the tile netlist and then the top netlist, and links ``nsq_top``. The mode's SDC
(``constraints/nsq_top_func.sdc`` or ``nsq_top_shift.sdc``) follows with clocks propagated, and
then the parasitics: the top SPEF once, and the tile SPEF once for every copy, with
``read_spef -path u_tile[N]``. A net that crosses a tile's edge takes its top part from the
top's file and its tile part from the tile's, and a top file read last leaves the tile part
without parasitics: the first run on the routed top read only the top's file again and found
1,567 drivers partly annotated, every tile's clock root among them, and hold misses of up to
77 ps at the tile boundary that were not there once the order was mended. The files are read
after the SDC, so its ``set_load`` is in place, and only once. A second read of the tile files
with no timing update between gave the tile nets their wire capacitance twice (2.6 fF became
4.9 fF on one net of ``u_tile[2]``, and that tile's worst boundary hold path moved by 44 ps).

Port budgets
------------

The top's port delays count from the clock arrival at one of the top's own registers, the one
nearest the mean arrival of those registers at that corner (``at_mean_arrival`` in the SDC).
The tiles' flops and the SRAMs are not among them. Every session that reads the SDC with the
top's database holds the tiles and SRAMs as macros, and the helper that the SDC sources leaves
macros out of the mean. These sessions are the flow's stages (``flow/common/constraints.tcl``),
``signoff``'s timing, and the hand-off views, since the top's Liberty is written from its final
database by ``write_timing_model`` with the func SDC. So the chip integrator gets budgets that
count from the top's registers, and the flat check times exactly those.

In a flat session, ``at_mean_arrival`` would take the mean over the tiles' 16,112 flops as
well. On rebuild-3 at SS that reference register's early arrival was 608.5 ps, against 655.3 ps
at the top's own, so every input hold path lost 46.8 ps. No view of the top presents that
reference. Each session therefore first opens the top's database in ``openroad`` with the tile's Liberty view at
that corner, reads the SDC there and records the reference register of each clock. The flat
session then reads a copy of the SDC (``MODE-CORNER/nsq_top_MODE.sdc``) in which every
``at_mean_arrival`` is replaced by ``-reference_pin`` on that register, and prints the
register, the mean of the top alone and the flat arrival at the register. The session fails
when a reference register is missing or an ``at_mean_arrival`` is left unreplaced. With ideal
clocks the SDC is read as it is, since no reference pin is set before the tree.

In the shift mode both sessions then set the SE pin of every clock gate to 0. OpenSTA passes no
edge through an ICG whose SE is held at 1, so with the shift SDC alone every gated register was
unclocked: the mean then covered the ungated registers only (422.5 ps at FF on rebuild-6, where
the func mode's reference is at 438.0 ps and the tree is the same), which made ``in_valid`` read
-6.5 ps of hold, and no path to or from a gated register was timed. With SE at 0 the clock
passes with its enable unknown, as the gate passes it with SE at 1. On rebuild-6's files the
shift session at FF then takes the func mode's reference register, reads ``in_valid`` at
+6.9 ps as the func session does, and finds the func session's tile-boundary miss (-0.2 ps) in
the shift mode too (commit 4309b4d). signoff times the gated registers in the shift mode itself.

Each session reports setup and hold WNS and TNS, the 20 worst paths through any tile pin, from
the inputs and to the outputs in each direction, with the worst of each group in its summary,
and fails on any negative slack. The sessions are ``func`` and ``shift`` at SS,
FF and TT. ``make -j2 checks-flat`` runs them all and then fails unless every session passed.
The files come from make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``
     - ``build/top/6_final.v``
   * - ``FLAT_TILE_NETLIST``
     - ``build/tile/6_final.v``
   * - ``FLAT_TOP_SPEF``
     - ``build/top/6_final.spef``
   * - ``FLAT_TILE_SPEF``
     - ``build/tile/6_final.spef``
   * - ``FLAT_CLOCKS``
     - ``propagated`` (``ideal`` before the tree is built)
   * - ``FLAT_TOP_DB``
     - ``build/top/6_final.odb``, for the reference registers
   * - ``FLAT_TILE_LIB_SS``, ``_FF``, ``_TT``
     - ``build/tile/nsq_tile_slow.lib``, ``_fast.lib``, ``_typical.lib``, the same

A ``signoff`` run's files serve as well: ``OUT/layout/final.v`` for each level and
``OUT/parasitics/CORNER.spef``. Reports go to ``build/checks/flat/MODE-CORNER/``.

Before routing, ``make checks-placed-views`` writes netlists and estimated SPEF from the placed
databases into ``build/checks/placed/``, and ``make checks-flat-placed`` times them with ideal
clocks, because neither level has a tree yet.

Bad-input tests
===============

Every check has a test that breaks a copy of its input under ``build/checks/bad/`` and passes
only when the check fails and names each fault.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Make target
     - Broken copy
     - Expected failure
   * - ``checks-utilization-bad``
     - BUFx24 cells added to the tile, 3% of the core
     - tile utilization 61.5%
   * - ``checks-channels-bad``
     - ``u_tile[1]`` moved 5 um east
     - channel 15.37 um
   * - ``checks-keepout-bad``
     - a cell, an M2 signal wire, an M4 clock wire, an M5 VDD stripe, a VDD via from M7 to
       M8 and an M1 fill shape in the keep-out
     - each of the six named
   * - ``checks-slvt-bad``
     - every second LVT cell of the tile and the top swapped to SLVT
     - tile 55.1%, top 50.0%, design 54.3%
   * - ``checks-gating-bad``
     - every sixth tile flop clocked from the tile's clock port
     - tile 81.7%, design 84.0%
   * - ``checks-flat-bad``
     - the tile's ``code_data[0]`` net with a thousand times its capacitance in every
       copy's SPEF
     - func SS setup fails on the path from that port's register in a tile to ``u_collect``

With the reference step, ``checks-flat-bad`` still fails the planted load on rebuild-3's files
(setup across the tile boundary -3920.5 ps from ``u_tile[6]/code_bus/code_data[0]``), so the
test passes.
``make checks-targets-bad`` runs the first five. ``make checks-flat-placed-bad`` runs the last
one on the placed views.

Results on the placed databases
===============================

These figures come from the placed tile of run tile-place-4 and the placed top of run
top-place-3. The timing figures rest on estimated parasitics, ideal clocks and the
typical-only SRAM view, so all of them are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Top
     - Design
     - Result
   * - Utilization
     - 58.5% (59.1% with taps)
     - -
     - -
     - pass
   * - Widest channel
     - -
     - 10.37 um
     - -
     - pass
   * - Keep-out
     - -
     - no cell, wire, via or fill
     - -
     - pass
   * - SLVT share
     - 10.3%
     - 0.0%
     - 8.6%
     - pass
   * - Flops behind gates
     - 98.1%
     - 89.0%
     - 95.3%
     - fail at the top

The top's 775 ungated flops are in ``u_regs`` (272), ``u_collect`` (253), ``u_sequencer``
(140), ``u_feed`` (55), ``u_out_stage`` (44) and ``u_in_stage`` (10), with one reset register.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Setup across the boundary (ps)
     - Hold across the boundary (ps)
   * - func SS
     - +39.8
     - +10.6
     - +212.5
     - +78.2
   * - func TT
     - +206.4
     - 0.0
     - +355.6
     - +53.4
   * - func FF
     - +249.2
     - -14.2
     - +396.0
     - +35.8
   * - shift SS
     - +536.3
     - +38.7
     - +6395.4
     - +103.8
   * - shift TT
     - +626.7
     - +23.3
     - +6461.7
     - +75.8
   * - shift FF
     - +676.8
     - +13.8
     - +6498.4
     - +61.1

The hold miss at FF is on the SRAM write inputs (TNS -4496.6 ps), the same miss that the top
flow reports before the SRAM clock branch is built. Every path across the tile boundary meets
both checks at every corner. At SS the worst setup path across it runs from the top's tile reset
register into a tile's engine enables, and at every functional corner the worst hold path runs
from a tile's code register to ``u_collect``. Hold at TT is exactly 0.0 ps on the SRAM write
address with ideal clocks.

Results on the routed tile
==========================

The detail-routed tile of the tile flow at commit 4003360 (``build/tile/5_3_route.odb``, before
filler and extraction) gives these figures. The top beside it is the top flow's database after
its clock tree (``build/top/6_cts.odb``).

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Top
     - Design
     - Result
   * - Utilization
     - 63.8% (64.4% with taps)
     - -
     - -
     - fail
   * - SLVT share
     - 9.4%
     - 11.7%
     - 9.8%
     - pass
   * - Flops behind gates
     - 98.1%
     - 89.0%
     - 95.3%
     - fail at the top

The tile grows by 5.3 points from placement to routing. The clock tree adds 1.4 points (307
cells) and hold repair 2.9 points (1,785 buffers), while the core stays at 4,476.2 um2. The
core is sized at 58% from the synthesized cells, so it will only meet the target at the final
tile if it is sized for the cells that the tree and repair add.

Results on the routed top
=========================

rebuild-9
---------

The final top of rebuild-9 (release 1.0.1, one uninterrupted ``make signoff`` from a clean checkout of
b05e287), whose layout equals rebuild-8's, with the final tile. ``make checks`` at 4 threads inside its ``make
signoff`` gave rebuild-8's figures in every line: keep-out clean, channels 10.37 um, tile utilization 57.4%,
SLVT tile 10.0%, top 11.7%, design 10.3% (20,479 of 199,207 cells), flops behind gates tile 98.1%, top 92.0%,
design 96.3% (22,328 of 23,196), and flat timing passing in all six sessions with the figures of the table
below (worst hold 5.6 ps at FF, 5.9 ps across the tile boundary, 10.1 ps at the inputs). ``make checks-bad``, run in the same clone beside the final steps
of ``make signoff``, passed: every broken copy failed its check and was named (tile utilization 60.4%, a
channel of 15.37 um, each of the six shapes in the keep-out, SLVT tile 55.0%, top 55.9%, design 55.1%, flops
behind gates tile 81.7%, design 84.9%), and the planted load on ``code_data[0]`` failed func SS setup across
the tile boundary at -2,634.4 ps.

rebuild-8
---------

The final top of rebuild-8 (release 1.0: both levels from their RTL in one clean clone, files of 0ad3412) with
the final tile, ``make checks`` at 4 threads inside its ``make signoff``: keep-out, channels (10.37 um),
utilization (tile 57.4%) and SLVT share (tile 10.0%, top 11.7%, design 10.3%) pass, and so do the flops behind
gates: tile 98.1%, top 6,520 of 7,084 (92.0%), design 96.3%. ``make checks-bad`` was not run on rebuild-8.
Flat timing passes in all six sessions, in ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Hold at the inputs
     - Hold at the outputs
     - Setup, hold across the boundary
   * - func SS
     - +7.6
     - +7.2
     - +30.5
     - +59.9
     - +51.9, +7.2
   * - func FF
     - +195.4
     - +5.6
     - +10.1
     - +31.1
     - +225.8, +5.9
   * - func TT
     - +136.5
     - +8.0
     - +20.8
     - +43.2
     - +162.2, +8.0
   * - shift SS
     - +530.5
     - +7.2
     - +30.5
     - +59.9
     - +6133.9, +7.2
   * - shift FF
     - +671.5
     - +5.6
     - +10.1
     - +31.1
     - +6300.0, +5.9
   * - shift TT
     - +618.6
     - +8.0
     - +20.8
     - +43.2
     - +6236.4, +8.0

Signoff's own hold on the same top is +6.1 ps at FF (``u_collect/write_address[25]`` into an output SRAM), and
the flat check's 5.6 ps at FF is a path inside ``u_tile[6]`` (``slot_feed[0].feed/engine[1].loading[2]`` to
``engine_enable[1]``), against the tile's own +6.0 ps; ``in_valid``, which signoff missed by 1.2 ps in
rebuild-7, reads 10.1 ps.

rebuild-7
---------

The final top of rebuild-7 (the top from cdc5392, on rebuild-4's tile build) with the final tile, ``make
checks`` at 3 threads: keep-out, channels (10.37 um), utilization (tile 57.4%) and SLVT share (tile 10.0%, top
11.0%, design 10.1%) pass, and so do the flops behind gates: tile 98.1%, top 6,520 of 7,084 (92.0%), design
96.3%. ``make checks-bad`` then failed every planted input as it must. Flat timing, in ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Hold at the inputs
     - Hold at the outputs
     - Setup, hold across the boundary
   * - func SS
     - +7.6
     - +7.3
     - +8.5
     - +59.4
     - +37.1, +7.3
   * - func FF
     - +187.3
     - +0.2
     - +0.2
     - +29.9
     - +217.8, +5.8
   * - func TT
     - +133.3
     - +4.1
     - +4.1
     - +41.8
     - +153.1, +8.0
   * - shift SS
     - +532.4
     - +7.3
     - +8.5
     - +59.4
     - +6124.1, +7.3
   * - shift FF
     - +673.4
     - +0.2
     - +0.2
     - +29.9
     - +6297.6, +5.8
   * - shift TT
     - +620.8
     - +4.1
     - +4.1
     - +41.8
     - +6232.0, +8.0

Every session passes. The worst hold is ``in_valid`` into ``u_in_stage/beat_lanes[3]`` at FF, +0.2 ps here and
-1.2 ps in signoff's run on the same top, which is one of signoff's two misses (README, Status). The two differ in
their parasitics and in the reference register, which each takes from its own extraction. The tile boundary,
-0.2 ps at FF in rebuild-6, is at +5.8 ps after hold repair with the tiles' early derate. The shift sessions take
the func mode's reference register, since the clock gates' SE pins are set to 0 there.

rebuild-6
---------

The final top of rebuild-6 (the top from 36f8468, on rebuild-4's tile build) with the final tile, ``make
checks`` at 4 threads: keep-out, channels (10.37 um), utilization (tile 57.4%) and SLVT share (tile 10.0%, top
10.9%, design 10.1%) pass. The top's flops behind gates fail at 6,368 of 7,084 (89.9%); the tile (98.1%) and
the design (95.6%) pass. Flat timing, in ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Hold at the inputs
     - Hold at the outputs
     - Setup, hold across the boundary
   * - func SS
     - +7.6
     - +9.0
     - +12.0
     - +86.7
     - +33.4, +9.1
   * - func FF
     - +192.8
     - -0.2
     - +6.9
     - +41.7
     - +242.3, -0.2
   * - func TT
     - +134.9
     - +5.6
     - +13.8
     - +58.0
     - +179.2, +5.6
   * - shift SS
     - +525.9
     - +11.5
     - +11.5
     - +142.4
     - +6179.0, +149.0
   * - shift FF
     - +675.5
     - -6.5
     - -6.5
     - +73.5
     - +6339.7, +62.4
   * - shift TT
     - +620.0
     - +1.2
     - +1.2
     - +100.0
     - +6279.7, +98.0

Two misses remain, both at FF:

* ``u_tile[2]/code_bus/code_data[17]`` into ``u_collect/g_tile[2].g_lane[0].receive_lane[5]`` in func,
  -0.2 ps. Signoff, which times the tile by its view, passes this path; hold across the tile boundary reads
  a few ps worse flat than through the view at every corner (+9.1 ps at SS, +5.6 ps at TT).
* ``in_valid`` into ``u_in_stage/beat_valid`` in shift, -6.5 ps, the same path that holds +6.9 ps in func at
  FF. The shift reference is the earlier one described below for rebuild-3, since the gated registers drop
  out of the mean with ``scan_en`` at 1, so this miss depends on the reference step as well as on the path.

rebuild-3
---------

The final top of rebuild-3 (``make signoff`` at 2739010: ``build/top/6_final.odb``, ``6_final.v`` and
``6_final.spef`` after the ECO stage) with the final tile of the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Keep-out
     - pass: no cell, and no signal, clock or supply wire, via or fill below M8
   * - Channels
     - pass: 10.37 um between neighbouring tiles
   * - SLVT share
     - pass: tile 9.5%, top 19.9%, design 11.5%
   * - Flops behind gates
     - pass: tile 98.1%, top 90.1%, design 95.7%
   * - Utilization
     - fail: tile 62.7% (63.3% with taps)
   * - Flat timing
     - see the table below

The top's 700 ungated flops are in ``u_collect`` (253), ``u_regs`` (197), ``u_sequencer`` (140),
``u_feed`` (55), ``u_out_stage`` (44) and ``u_in_stage`` (10), with one reset register.

Flat timing on the same files with port budgets from the top's own reference registers, in ps
(``make checks-flat`` with the script of 7c67b1c, two threads; the shift sessions ran with the
next commit, which only labels a miss under 0.05 ps as a failure, so func FF's input line read
``ok`` at -0.0 while its hold WNS failed):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Hold at the inputs
     - Hold at the outputs
     - Setup, hold across the boundary
   * - func SS
     - +14.8
     - +10.7
     - +22.3
     - +73.2
     - +15.1, +12.6
   * - func FF
     - +196.7
     - -0.5
     - -0.0
     - +28.9
     - +248.5, +12.0
   * - func TT
     - +141.5
     - +6.9
     - +8.8
     - +44.7
     - +176.2, +18.7
   * - shift SS
     - +511.3
     - -0.0
     - -0.0
     - +135.3
     - +6185.1, +140.6
   * - shift FF
     - +661.1
     - -10.8
     - -10.8
     - +66.1
     - +6348.1, +51.9
   * - shift TT
     - +605.0
     - -7.3
     - -7.3
     - +92.8
     - +6287.4, +88.4

With the flat mean as reference the same files gave input hold misses of -24.5, -18.9 and
-18.1 ps in func at SS, FF and TT. At FF two endpoints remain:

* ``u_out_stage/out_data[219]``, from ``u_out_stage/g_rotate[3].g_lane[2].lane[7]``, -0.5 ps. It
  is a path inside the top, the same miss that ``signoff`` reads (-0.34 ps). The capture clock
  arrives at 443.8 ps and the launch clock at 389.5 ps, and the data takes 47.8 ps.
* ``in_valid`` to ``u_sequencer/mark_b``, by less than 0.1 ps. The reference register launches at 398.0
  ps, the data takes 65.5 ps through three gates, and ``mark_b`` is clocked at 449.8 ps. A port
  path gets no common-path credit, so the 5% derates on both clock paths stand in full.

In shift the only miss is the same ``in_valid`` path, by under 0.1, 10.8 and 7.3 ps at SS, FF and
TT. Its shift reference is earlier than in func (387.2 ps against 398.0 ps at FF), because with
``scan_en`` at 1 the clock gates pass no rising edge in OpenSTA, so the gated registers drop out
of the mean. ``signoff`` times them and names the same reference register in both modes, so for
shift the reference found here differs from ``signoff``'s. The same holds for the flow's shift
sessions.

On top-route-3
the keep-out check first stopped, since the shapes of routed wire segments carry no layer; it now
takes the layer from the wire's path, and its bad-input test still names all six faults.

Run times
=========

Each layout check takes about 2 s. A flat session took about 50 s at 4 threads on the placed
views, about 180,000 cells, and ``make -j2 checks-flat-placed`` took 2.5 minutes. On the routed
design a session with its reference step took 2 to 3.5 minutes at 2 threads.
