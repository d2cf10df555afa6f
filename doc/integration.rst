=============================
Wharfe-NSQ integration notes
=============================

``nsq_top`` is a hard block of 466.56 by 233.28 um in ASAP7 that holds eight copies of the engine tile
``nsq_tile`` and 12 two-port SRAMs. It takes the modulator's 512-bit beat stream on its west edge, returns
256-bit beats of DAC codes on its east edge, and is set up through a 32-bit register port on its north edge.
Behaviour at the ports and the register map are in *Wharfe-NSQ ports and registers*, and the design itself
in *Wharfe-NSQ specification*.

The figures below are from run rebuild-9, the build of release 1.0.1 (both levels from their RTL in one
uninterrupted ``make signoff`` from a clean checkout of b05e287), unless another run is named. Its layout equals
that of rebuild-8 (release 1.0), and the tile views of rebuild-3 that are quoted are named as such. Figures that
rest on the typical-only SRAM view are marked as estimates. Both levels are signed off (``SIGNOFF PASS`` in
rebuild-9's signoff and release runs).

Outline and pins
================

The origin is the south-west corner. Signal pins are 24 nm wide, on M4 on the west and east edges and on M5
on the north edge, spread in bit order. The south edge has no pins. Positions are pin centres, read from the
final database of rebuild-7 (``build/top/6_final.odb``; the pin section of rebuild-8's final DEF is the same
file text), and come from ``flow/top/floorplan.tcl``, which
places them by interface.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Pins
     - Side
     - Layer
     - Order and position (um)
   * - ``in_data[511:0]``, ``in_valid``
     - west
     - M4
     - ``in_data[0]`` at y = 42.9 up to ``in_data[511]`` at y = 190.4, with ``in_valid`` at y = 116.7
       between bits 255 and 256. The span faces the input SRAM columns.
   * - ``out_data[255:0]``, ``out_valid``
     - east
     - M4
     - ``out_data[0]`` at y = 81.8 up to ``out_data[255]`` at y = 229.3, with ``out_valid`` at y = 155.5
       between bits 127 and 128, all above the keep-out
   * - ``clk_core``, ``rst_core_n``
     - north
     - M5
     - side by side at x = 220.9 and 220.8, above the middle of the tile columns
   * - ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - north
     - M5
     - in that order from x = 352.6 to 462.0, over the register file: ``cfg_addr`` 358.3 to 368.4,
       ``cfg_wdata`` 369.9 to 414.5, ``cfg_ack`` 415.9, ``cfg_rdata`` 417.4 to 462.0
   * - ``scan_in[3:0]``, ``scan_en``, ``scan_out[3:0]``
     - north
     - M5
     - the top's own chains over the west region: ``scan_in`` 8.0 to 26.0, ``scan_en`` 32.0, ``scan_out``
       38.0 to 56.0
   * - ``scan_in``, ``scan_out`` bits 4+8t to 11+8t
     - north
     - M5
     - over tile t's column, in the western half for the north tiles 0 to 3 (from x = 93.2 for tile 0) and
       in the eastern half for the south tiles 4 to 7 (up to x = 346.6 for tile 7)
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - 43 straps each, 1.6 um wide, over the full height, on a 10.8 um pitch (``VDD`` from x = 8.48,
       ``VSS`` from x = 6.48)

Signal routing of the block uses M1 to M7. M8 and M9 carry its supply mesh over the whole outline, so the
chip should not route signals over the block.

PLL keep-out
============

The south-east corner from x = 349.92 to 466.56 and from y = 0 to 77.76 (a quarter of the width by a third
of the height; the obstructions of rebuild-8's final database) is kept for the DAC sampling-clock PLL. The block has a hard placement blockage and an
obstruction on each of M1 to M7 over the whole corner, and its standard-cell rows stop 2 um short of it.
Only the block's M8 and M9 supply straps cross the corner.

``make checks-targets`` found no cell, wire, via or fill below M8 in the keep-out of rebuild-9. The output
SRAMs, the collect and output stages and the DAC pins sit directly above it.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Clock
     - Function mode
     - Shift mode
     - Notes
   * - ``clk_core``
     - 888.8 ps (1.125 GHz)
     - 10 ns (100 MHz)
     - datapath, SRAMs, tiles and the core side of the register crossing
   * - ``clk_cfg``
     - 5 ns (200 MHz), asynchronous to ``clk_core``
     - 10 ns
     - register port and register file. ``clk_cfg`` may have any period longer than four ``clk_core``
       periods. The minimum length of ``rst_core_n`` and the STATUS figures in ``clk_core`` cycles hold at
       the rated 5 ns.

Both clocks are defined at the block's pins with 27 ps of setup and 8 ps of hold uncertainty, which the
chip's jitter must fit inside. Each clock has its own tree inside the block, so the chip delivers an ideal
edge at the pin and sees the block's insertion delay in its timing views.

.. list-table:: Insertion delay, pin to register (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measure
     - SS
     - TT
     - FF
   * - ``clk_core``, mean arrival at the top's registers (signoff, extracted)
     - 688.3
     - 516.3
     - 419.5
   * - ``clk_cfg``, mean arrival at the top's registers (signoff, extracted)
     - 189.9
     - 140.6
     - 113.2
   * - ``clk_core`` at the tiles' clock pins (tree stage report, estimated wires)
     - 334.4 to 392.7
     -
     - 177.9 to 204.8
   * - Tile, clock-tree arcs of ``nsq_tile_*.lib`` (min rise to max fall)
     - 267.8 to 360.2
     - 200.6 to 257.4
     - 162.2 to 205.1
   * - Tile, mean arrival at its registers (signoff, extracted)
     - 322.7
     - 237.9
     - 190.4

The tree stage's report is ``build/top/reports/clock_cts.rpt``, and the tile views are
``build/tile/nsq_tile_slow.lib``, ``_typical.lib`` and ``_fast.lib``. At the tree stage the top's registers
spread from 640.1 to 835.3 ps at SS (estimated wires), and in signoff the port registers sit within 29.3 ps of
the mean at SS (limit 44.4 ps). The top's figures are from rebuild-8 (its tree stage equals rebuild-7's), the
tile's from rebuild-4, whose tile rebuild-8 rebuilt unchanged.

Both resets are asynchronous and active low, and each is released inside the block through its own
synchronizer, so the chip needs no synchronous release. The constraints bound each reset pin to its
synchronizer to one ``clk_core`` period and do not check removal.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Notes
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - Clears the datapath, sequencer, LFSRs, overrun and output port, not the registers. Counting the
       first ``clk_core`` edge after the rise as edge 1, ``in_valid`` is ignored up to edge 9, may be
       taken at edge 10 and is accepted from edge 11.
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - Restores and commits the default settings. The core keeps running with its set.

The lengths count edges, so each clock must run while its reset is low, and ``clk_cfg`` must also run
during a core reset for STATUS to show the reset. ``clk_cfg`` may stop between accesses. ``clk_core`` must
run while a commit is pending and while ``rst_cfg_n`` is low. No reset order is required: either reset can be
applied alone, and both can be applied together or overlapping in either order. After power-up and after
shift mode, apply both resets before traffic and register accesses start. The testbench and the four-state
reset simulations apply them at exactly these lengths. The derivation is in *Wharfe-NSQ specification*,
section Resets.

Port budgets
============

The block is constrained by ``constraints/nsq_top_func.sdc`` and ``constraints/nsq_top_shift.sdc``. Every
budget counts from the mean arrival of the port's clock at the block's registers, not from the pin. The
minimum delays are 0 ps throughout. Each input is driven by a ``BUFx2_ASAP7_75t_L`` and each output
loaded with 5 fF. The hand-off SDC of each mode and corner (``build/handoff/nsq_top/nsq_top_MODE_CORNER.sdc``)
names the register whose clock pin sits nearest that mean at its corner, so it reads without the signoff
installation's helper, and the chip can take its budgets as they stand.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Ports
     - Clock
     - Function mode (ps)
     - Shift mode (ps)
   * - ``in_valid``, ``in_data``
     - ``clk_core``
     - input delay 445
     - input delay 445
   * - ``out_valid``, ``out_data``
     - ``clk_core``
     - output delay 315
     - output delay 315
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack`` and ``cfg_rdata``
     - ``clk_cfg``
     - input and output delay 2,500
     - input and output delay 2,500
   * - ``scan_in``, ``scan_out`` except bit 3
     - ``clk_core``
     - 296
     - 3,333
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``clk_cfg``
     - 1,666
     - 3,333
   * - ``rst_core_n``, ``rst_cfg_n``
     - none
     - 888.8 to the synchronizers
     - 888.8 to the synchronizers

The Liberty views give the same boundary from the pins. Their setup and hold arcs are referred to the edge
at the clock pin and already hold the insertion delay, so the chip is timed with them directly, and the
budgets above are what the block was closed against. As an example, the tile's SS view of rebuild-3 has
setup arcs of -188 to -149 ps and hold arcs of 186 to 230 ps on its ``feed_data`` pins. The tile's input
budget of 455 ps from its mean arrival of 322.7 ps puts the latest data 778 ps after the edge at the pin,
which is 233 ps inside the 1,011 ps that the tightest setup arc allows with 27 ps of uncertainty. The
clock-to-output arcs of ``code_data`` (420 to 468 ps at SS into the smallest load) hold the tile's insertion
delay in the same way. A chip that times the block with the budgets instead must add the mean arrival
above to every budget.

Power grid
==========

The block has one supply pair, ``VDD`` and ``VSS``, on the M9 straps listed under Outline and pins, which
stand for the bumps. The chip connects to the straps from above, along their length. Inside, the grid runs
(``flow/top/pdn.tcl``):

* M1 and M2 rails on the rows, M5 straps (5.4 um pitch) and M6 straps over the top's own rows,
* M7 straps (5.4 um pitch) over everything but the keep-out, joined to each tile's M6 supply pins,
* M5 straps across each SRAM, joined to its M4 supply bars,
* the M8 and M9 mesh (1.6 um straps, 10.8 um pitch) over the whole die.

The target of 3% static drop per rail is split between the levels: 2.0% for the top's grid from the M9
pins down, and 1.0% for the tile's grid from its M6 pins (``signoff/nsq_top.limits.toml``,
``signoff/nsq_tile.limits.toml``). The sign-off analysis feeds each net over the level's own pins on their
highest layer, so the drop of the chip's grid and package up to the M9 straps is outside this budget and must
be budgeted by the chip.

.. list-table:: Static IR drop (rebuild-9)
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
   * - ``nsq_top``
     - 2.0%
     - 0.82%
     - 0.76%
   * - ``nsq_tile``
     - 1.0%
     - 0.25%
     - 0.22%

The top's analysis takes 3 mW for each SRAM. The block draws 167.6 mW at TT in signoff's power run of the
workload on rebuild-9, with the tiles by their Liberty views and the SRAMs by their typical-only view, so the
figure is an estimate. The power figures of the three testbench runs are in *Wharfe-NSQ power ratios*.

Scan
====

The design is full scan with ``SDFH`` flops, which have a ``QN`` output only, so every chain inverts at each
flop and a chain of odd length returns its input inverted. Chains never mix clocks, and the reset
synchronizer flops are left out.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Chains
     - Clock
     - Flops each
     - Pins
   * - Top chains 0 to 2
     - ``clk_core``
     - 2,291, 2,291, 2,290
     - ``scan_in[c]``, ``scan_out[c]``
   * - Top chain 3
     - ``clk_cfg``
     - 182
     - ``scan_in[3]``, ``scan_out[3]``
   * - Chain c of tile t (64 chains)
     - ``clk_core``
     - 250 to 252
     - ``scan_in[4+8t+c]``, ``scan_out[4+8t+c]``

The longest chain sets the load time: 2,291 shifts, 22.9 us at the 100 MHz shift rate.

* Shift: ``scan_en`` is held at 1, and both clocks run at 10 ns. ``scan_en`` is also the test enable of every
  clock gate, so every gated flop shifts. Function in shift mode is not specified. The hand-off shift SDC holds
  the enable at the scan flops' and tiles' pins and at 0 on the clock gates' test enables, because OpenSTA
  passes no rising edge through an ``ICG`` cell whose test enable is held at 1 (*Wharfe-NSQ hand-off views*,
  section Notes on each view).
* Function: ``scan_en`` must be 0. The function-mode constraints hold it at 0, so no path with it at 1 is
  timed at 1.125 GHz.
* Capture: with ``scan_en`` at 0, a capture pulse is a functional edge. ``scan_en`` is a constant in the
  constraints of both modes, so its own transitions are not timed, and a capture at the functional rate
  right after a shift is not covered. The chip must let ``scan_en`` settle before the capture edge.

``make sims-scan`` shifted a sequence through every chain of rebuild-9's final netlists (tile 508 shifts,
top 2,552 shifts) and passed. The bench and its rules are in *Scan and reset simulations*.

Registers
=========

The register port is a four-phase request and acknowledge on ``clk_cfg``, 8-bit word address, 32-bit data.
The registers (ID, RAIL_EN, DITHER, COMMIT, STATUS, COEF_1 to COEF_6), their reset values, the commit
protocol and the outcome of every access that can meet another are in *Wharfe-NSQ ports and registers*,
section Register port and section Where requests meet.

Hand-off views
==============

``make handoff`` builds the views of each level under ``build/handoff/nsq_tile`` and
``build/handoff/nsq_top``. In rebuild-9's ``make signoff`` it wrote every view of both levels from the final
databases and read all 26 back.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - GDS
     - Final layout of the level
   * - LEF
     - Abstract with pins, obstructions and the supply pins
   * - Liberty SS, TT, FF
     - Timing models of the final layout with its parasitics, each corner written in a session of its own
       from an SDC without a driving cell, so that no arc carries a driver's delay
   * - Netlist
     - Final netlist, and a copy without physical-only cells (taps, fill, decaps) for simulation and
       equivalence
   * - SPEF
     - Extracted parasitics, one file per corner
   * - SDC
     - Constraints of the modes func and shift, one file for each mode and corner, with no file sourced.
       A plain OpenSTA or OpenROAD session on the logic netlist, the SPEF and the Liberty finds no
       unconstrained endpoint and the final database's worst slack

The paths, the commands that build each view and the read-back of each are in *Wharfe-NSQ hand-off
views*.

Known weaknesses and estimates
==============================

* The SRAM (``fakeregfile_128x64``) has a typical view only. Its timing at SS and FF is that view with its
  delays and its setup and hold checks derated by 10%, so every SRAM path and the SRAMs' power are estimates:
  in rebuild-3 the read path had +510.9 ps of setup slack at SS on a typical read of 218 ps, and in rebuild-10
  the SRAM inputs met the derated 55 ps hold at FF with +6.6 ps at the least. A memory view for each corner can move the block's SS and FF timing.
* The ECO judges slew before its new route of the whole top; after that route only threshold swaps, which keep
  every wire, repair what is left. rebuild-10s reads 313.1 ps at the worst at SS (one scan-out net of
  ``u_tile[7]``), 6.9 ps under the 320 ps limit, and 43.0 ps of port skew at SS against 44.4 ps, so the block has
  little margin on either figure.
* Hold across the tile boundary reads a few ps worse flat than through the tile's views (4.3 ps on one path of
  rebuild-6), so the top's hold repair leaves that margin on the tiles' outputs. The chip should time the block with the hand-off Liberty views, which are written from the
  final layout of each level.
