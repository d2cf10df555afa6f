rebuild-6: the top with near taps for its port branches and a slew margin at global route
=========================================================================================

The top from its RTL in a clean clone at 63978f1, with rebuild-5's tile build copied in (the tile's files have not
changed since rebuild-4, whose tile signed off). This is the first layout with the feed's zero load of the capture
lanes of an unread rail (326d348). ``make top-route`` on 13 threads, then ``make top-gds`` on 11.

Two fixes went in before the global-route stage, each committed first and copied into the clone with the same
content (the clone was then moved to the commit):

* 7faaf2a. The slew-driver step tightened the design's slew limit for its report and then set it back to 320 ps,
  which also put the tiles' input pins under 320 ps where their own view allows more. A probe on rebuild-5's
  global-routed top saw 136 misses after the step instead of 3. Macro pins now keep their own limits, and the
  same probe then left none.
* 36f8468. The first tree stage (log kept as ``cts_first.log``) hung ``u_feed/g_coef[6].port_gate`` on one of the
  two taps within 40 um, both near the root, which put its registers 472 ps ahead of the mean. Taps beyond the
  reach are now tried when no near tap comes within 20 ps. The tree stage ran again from the placed top.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate)
     - rebuild-5
     - rebuild-6
   * - Input lane gates
     - hung for +5 ps at SS and FF; lanes 1 and 2 on taps 128 and 125 um away
     - hung at the mean, every lane on ``clknet_leaf_10_clk_core`` 2 to 5 um away (0.0 to +8.4 ps at SS)
   * - Port registers outside the flow's 35 ps window after the tree
     - 5 at SS (worst -38.8 ps), none at FF
     - none (worst -25.1 ps at SS, -14.3 ps at FF)
   * - Setup / hold after the tree's repair (ps)
     - +7.2 / +5.0
     - +0.4 / +5.0
   * - Hold buffers after the tree (scan-in, functional, both, port; ``scripts/hold_classes.py``)
     - 1,150
     - 96, 216, 31, 530 (873)
   * - Global route: overflow, setup, hold (ps)
     - 0, +1.7, +13.8
     - 0, +2.7, +13.4
   * - Hold buffers after global route
     - 273, 591, 94, 951 (1,909)
     - 282, 324, 85, 660 (1,351)
   * - Slew drivers at global route
     - 32 of 33 sized (5% margin)
     - 113 of 113 sized (20% margin), no net split
   * - Detailed route
     - 0 markers
     - 0 markers, 3,266 s on 13 threads

Signoff before the ECO
----------------------

The routed top (``8_route.odb`` taken as the final database, without fill) went through ``signoff run --only
slack,clocks,electrical`` in a folder of its own while the ECO ran. Slack and clocks passed: setup +6.4 ps at SS
(``in_valid`` to the enable of input lane 3's gate), hold +0.8 ps at FF, port skew 27.4 ps at SS, 24.3 ps at TT
and 24.5 ps at FF against 44.4 ps, clock slew 42.6 ps at TT. Electrical failed on slew:

.. code-block:: none

   fail slew/func/SS: 110 pins over; worst wire1443/A 0.4116 ns (at most 0.32), wire1436/A 0.4055 ns
   fail slew/func/TT: 103 pins over; worst u_in_stage/_8670_/B 0.3682 ns
   fail slew/func/FF: 123 pins over; worst u_in_stage/_8670_/B 0.3884 ns

At SS, 60 of the pins are in ``u_feed``, 40 are the loads of one 80-pin net in ``u_in_stage`` (a BUFx10 at the
west edge driving the AND gates of the input lanes along 63 um), and 9 are inputs of repair buffers on scan-in
nets whose first buffer stands far from its port (``scan_in[38]`` to ``wire1443``).

ECO
---

On its own extraction the ECO read setup -2.8 ps, hold +0.8 ps and 131 slew pins. repair_design found 14 nets
over and buffered each, the slew-driver step sized one of the two drivers left over
the limit less 5% and split the other net, 8 cells went to LVT for hold and 3 to SLVT for setup, and two delay
cells went before two ``u_collect`` receive lanes under 5 ps of hold. 37 nets sat on changed cells, so the top
was routed again from its global route: 0 markers, 3,851 s on 11 threads. On its extraction after the route:

.. code-block:: none

   worst slack max 13.2     (setup at SS, ps)
   worst slack min 2.3      (hold at FF, ps)
   eco: 0 slew and 0 capacitance misses after

A second ECO round was written (an incremental route of the changed nets among the others, so that a new route
of the whole top could not push other long nets over the limit) and tried on rebuild-5's final top in a probe on
4 threads. Its detailed route stopped on DRT-1231 at the SE pin of ``u_collect/g_tile[5].g_lane[3].receive_lane[2]``,
an untouched flop beside a resized cell, whose net had no wire left to free, and the round fell back to a new
route of every net. Rebuild-6's single round left nothing to repair, so the second round was taken out again.

Signoff after the ECO
---------------------

A first run of the signoff command on the final top, with ``signoff/pending`` still holding rebuild-5's rows,
stopped only on those rows: slack, clocks and electrical passed under them, and signoff asks for a row to go once
nothing fails under it. The rows went (ed4636e), and the whole command ran with ``--record``, 10 jobs, 45 minutes:
``SIGNOFF FAIL``, 27 checks passed, failed ``levels`` alone.

.. code-block:: none

   PASS  slack        setup/func/SS 0.022935 ns, in_valid to u_in_stage/g_input_lane[3].lane_gate/icg/ENA
                      hold/func/FF 0.002347 ns, u_collect/arrive_half[197] to u_collect/g_tile[6].g_lane[1].low_lane[1]
   PASS  clocks       port_skew/func/SS/clk_core 0.026411 ns (at most 0.04444); slew/func/TT 42.634 ps (at most 60)
   PASS  electrical   slew/func/SS 0 pins over; worst wire1428/A 0.3152 ns (at most 0.32)
   PASS  ir           VDD 0.77857 %, VSS 0.69843 % (at most 2)
   FAIL  levels       nsq_tile: build/signoff/nsq_tile/report.json says PASS, but changed since: rtl/nsq_feed.sv
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The tile's report had been copied in with its build from rebuild-5, whose RTL predates the feed change; the
tile's bench runs through the top, so the change touches its inputs.

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - rebuild-5 after its ECO
     - rebuild-6 before its ECO
     - rebuild-6 after its ECO
   * - Setup at SS
     - -1.4 ps, 3 endpoints
     - +6.4 ps
     - +22.9 ps
   * - Hold at FF
     - +4.3 ps
     - +0.8 ps
     - +2.3 ps
   * - Slew pins over 320 ps at SS / TT / FF
     - 4 / 1 / 1
     - 110 / 103 / 123
     - 0 / 0 / 0
   * - Port skew at SS (limit 44.4 ps)
     - 44.7 ps, 3 registers
     - 27.4 ps
     - 26.4 ps (TT 22.9 ps, FF 22.8 ps)
   * - Clock slew at TT (limit 60 ps)
     - 54.2 ps
     - 42.6 ps
     - 42.6 ps

Release runs
------------

The tile's signoff run was then repeated in the same clone, as ``signoff run --release`` (5 jobs): ``SIGNOFF
PASS``, 27 checks passed, in 14 minutes. The top's ``signoff run --release`` (8 jobs, 51 minutes) followed on the
same final top: ``SIGNOFF PASS``, 29 checks passed, ``levels`` on the tile's new report and ``record`` against the
rows just written among them. Both ran at 903f6dd, which differs from 36f8468 in documents and
``signoff/pending`` alone. ``lock`` was not applicable in the clone, which has no lock folder beside it.

.. code-block:: none

   SIGNOFF PASS nsq_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS nsq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The final top after its ECO is ``nsq_top_rebuild6_routed.png`` (``make top-routed-picture`` on its GDS), the
picture at the head of the README.

Own checks, simulations, power and hand-off
-------------------------------------------

``make checks``, ``make sims``, ``make power`` and ``make handoff`` ran on the final top beside the signoff run.

* Utilization (tile 57.4%), channels (10.37 um), keep-out and SLVT (tile 10.0%, top 10.9%, design 10.1%) pass.
  Gated flops fail at the top, 6,368 of 7,084 (89.9%) against 90%: rebuild-4's top had 6,368 of 7,072, and the
  feed's zero load added flops on the ungated clock. The tile (98.1%) and the design (95.6%) pass.
* Flat timing passes at SS and TT in both modes and fails at FF: hold -0.2 ps in the functional mode on
  ``u_tile[2]/code_bus/code_data[17]`` into ``u_collect/g_tile[2].g_lane[0].receive_lane[5]``, a tile-boundary
  path that signoff, through the tile's view, passes; and -6.5 ps in the shift mode on ``in_valid`` into
  ``u_in_stage/beat_valid``. Setup passes in every mode and corner.
* Scan shift (tile 8 chains, 508 shifts; top 68 chains, 2,552 shifts), the four-state reset simulations, the input
  lane and capture lane checks pass, and each of their bad inputs fails as it must.
* ``make power``: workload 143.208 mW, idle 12.731 mW (8.9%), one polarization off 85.624 mW (59.8%), both
  within their limits (rebuild-5: 86.819 mW, 60.4%). ``make power-breakdown`` on the same traces puts the fall
  against rebuild-4's breakdown mostly in ``u_in_stage`` (0.73 mW) and the tiles (0.36 mW); ``u_feed`` fell by
  only 0.12 mW, and its Y logic still draws 0.76 mW with Y off, so the capture lanes' zero load gave far less
  than the 1.15 mW that power-breakdown-2 had estimated (``doc/power.rst``, section The design as built).
* ``make handoff`` wrote every view of both levels from the final top and read all 20 back.

Not run or not checked
----------------------

* The tile was not rebuilt; its database, views and GDS are rebuild-4's, as in rebuild-5.
* The flat timing misses were not repaired: each needs a delay cell, and any cell change makes the ECO route
  the whole top again.
