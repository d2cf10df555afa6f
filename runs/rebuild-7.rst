rebuild-7: the register file's held and pending sets behind gates, and a hold margin for the tiles' outputs
============================================================================================================

The top from its RTL in a clean clone at cdc5392, with rebuild-6's tile build copied in (the tile's files have not
changed since rebuild-4). ``make top-route`` and ``make top-gds`` on 13 threads. Three changes since rebuild-6
answer its two failed own checks:

* f91c8b4. The register file's held set (``clk_cfg``) and pending set (``clk_core``) load through clock gates
  of their own. rebuild-6's gating check had put 6,368 of the top's 7,084 flops behind gates (89.9%), and these
  152 flops load only on a commit and its capture.
* 619fcdc. Hold repair after the tree, at global route and in the ECO takes the tiles' early delays at 0.93
  instead of the SDC's 0.95. On rebuild-6 the flat check read ``u_tile[2]``'s ``code_data[17]`` 4.3 ps earlier
  than the tile's fast view gives it (+3.9 ps in the top, -0.2 ps flat). A probe on rebuild-6's final top with
  signoff's parasitics showed the derate taking that endpoint to -1.3 ps and leaving the rest of the top's hold at
  or above it.
* 4309b4d. The flat check's shift sessions set the clock gates' SE pins to 0, since OpenSTA passes no edge
  through an ICG whose SE is held at 1. On rebuild-6's files the shift session at FF then takes the func mode's
  reference register (438.0 ps, against 422.5 ps over the ungated registers alone), and ``in_valid`` reads
  +6.9 ps of hold instead of -6.5 ps. The shift sessions at SS and TT pass on those files with the change.

The tile's signoff run was repeated in the clone first (2 jobs): ``SIGNOFF PASS``, 27 checks passed.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate)
     - rebuild-6
     - rebuild-7
   * - Port registers outside the flow's 35 ps window after the tree
     - none (worst -25.1 ps at SS, -14.3 ps at FF)
     - none (worst -31.6 ps at SS, -16.6 ps at FF)
   * - Setup / hold after the tree's repair (ps)
     - +0.4 / +5.0
     - +0.5 / +4.5
   * - Hold buffers after the tree (scan-in, functional, both, port; ``scripts/hold_classes.py``)
     - 96, 216, 31, 530 (873)
     - 104, 183, 25, 530 (842)
   * - Global route: overflow, setup, hold (ps)
     - 0, +2.7, +13.4
     - 0, +1.6, +14.5
   * - Hold buffers after global route
     - 282, 324, 85, 660 (1,351)
     - 276, 267, 89, 559 (1,191)
   * - Slew drivers at global route
     - 113 of 113 sized (20% margin), no net split
     - 120 of 120 sized, no net split
   * - Detailed route
     - 0 markers, 3,266 s on 13 threads
     - 0 markers, 3,752 s on 13 threads

ECO
---

On the flow's extraction of the routed top the ECO read setup 0.0 ps, hold -10.3 ps (a scan input in ``u_collect``)
and 37 slew pins. repair_design inserted 11 buffers on 13 nets, the slew-driver step sized 6 drivers and split 4 nets, one cell
went to LVT for hold and four to SLVT for setup, and five delay cells went before scan inputs under 5 ps of
hold. 54 nets sat on changed cells, so the top was routed again from its global route: 0 markers, 3,869 s on 13
threads. On its extraction after the route:

.. code-block:: none

   worst slack max 16.6     (setup at SS, ps)
   worst slack min 6.4      (hold at FF, ps, with the tiles' early derate)
   eco: 3 slew and 0 capacitance misses after

The three slew pins were new. ``output4905/A``, the buffer between ``u_tile[4]``'s ``scan_out[6]`` and the port
``scan_out[42]``, read 200 ps before the new route and 366 ps after it. ``wire1418/A`` and ``wire1419/A``, the first
buffers of ``scan_in[55]`` and ``scan_in[54]``, read 298 and 295 ps before and 352 ps after. The slew-driver step
had no way to repair the last two even had they been over its margin, since it only sizes or splits from a driver
inside the block.

Signoff
-------

``signoff run --record`` on the final top, 8 jobs, beside the own checks, 46 minutes: ``SIGNOFF FAIL``, 26 checks
passed, slack and electrical failed. Lines of its output:

.. code-block:: none

   FAIL  electrical   9 of 13 items passed, 1364 s
           fail slew/func/SS: 3 pins over; worst output4905/A 0.3662 ns (at most 0.32), wire1418/A 0.3524 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 1367 s
           fail hold/func/FF: -0.001181 ns (at least 0), in_valid to u_in_stage/beat_lanes[3]$_SDFF_PN0_/D; 2 of 16694 endpoints miss, by 0.001229 ns in all
   PASS  crossings    6 of 6 items passed, 596 s
   PASS  ir           2 of 2 items passed, 2071 s
   PASS  clocks       16 of 16 items passed, 2400 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL nsq_top (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The passing figures from its report: setup +16.8 ps at SS (``u_regs/core_reset_sync/rst_sync_n`` to the enable
of a ``u_collect`` gate), port skew 31.4 ps at SS, 25.3 ps at TT and 21.1 ps at FF against 44.4 ps, clock slew
45.5 ps at TT, IR drop 0.82% VDD and 0.76% VSS, coverage 98.9% of lines and 97.8% of branches, mutants 26 of 30 and
16 of 20. The crossings check takes the gated held and pending sets as the qualified crossing that its entry
names. The rows that ``--record`` wrote into the clone's ``runs/signoff.csv`` were not taken over, since the run
fails; the committed reference rows stay rebuild-6's.

With the two misses written into ``signoff/pending`` (copied into the clone), a second run on the same top, 7 jobs,
47 minutes, gave:

.. code-block:: none

   SIGNOFF OPEN nsq_top (not signed off): 27 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Its ``record`` check compared the figures with the rows that the first run had just written in the clone.

Signoff's slew figures are the flow's own to 0.1 ps. Its hold miss is not: the ECO had read every hold endpoint
at +6.4 ps or more. A probe on the ECO's database with the flow's extraction read ``beat_lanes[3]`` at +8.5 ps with
the SDC read before the parasitics, as every stage of the flow read it, and at -1.3 ps with the SDC read again
after them. The SDC's port budgets count from the register nearest the mean clock arrival, which ``read_sdc``
picks with the parasitics of that moment, so the ECO's reference register was not signoff's.

The final top after its ECO is ``nsq_top_rebuild7_routed.png`` (``make top-routed-picture`` on its GDS), the
picture at the head of the README.

Own checks, simulations, power and hand-off
-------------------------------------------

``make checks``, ``make checks-bad``, ``make sims``, ``make power``, ``make power-breakdown`` and ``make handoff``
ran on the final top beside the signoff run, all with exit 0.

.. list-table::
   :header-rows: 1

   * - Check
     - rebuild-6
     - rebuild-7
   * - Top flops behind clock gates
     - 6,368 of 7,084 (89.9%), fail
     - 6,520 of 7,084 (92.0%)
   * - Design flops behind clock gates
     - 95.6%
     - 96.3%
   * - Flat hold at FF, func and shift
     - -0.2 ps (tile boundary), -6.5 ps (``in_valid``, shift), fail
     - +0.2 ps in both (``in_valid`` into ``beat_lanes[3]``); tile boundary +5.8 ps
   * - Flat timing, six sessions
     - SS and TT pass, FF fails
     - all pass
   * - Power: workload, idle, one polarization off (mW)
     - 143.208, 12.731 (8.9%), 85.624 (59.8%)
     - 143.041, 12.570 (8.8%), 85.529 (59.8%)
   * - Utilization, channels, keep-out, SLVT
     - pass (57.4%, 10.37 um, none, 10.1%)
     - pass (57.4%, 10.37 um, none, 10.1%)

Scan shift (tile 8 chains, 508 shifts; top 68 chains, 2,552 shifts), the four-state reset simulations, the lane and
capture checks pass, and every bad input of the checks and simulations fails as it must. ``make handoff`` wrote
every view of both levels and read all 20 back. Flat timing at FF now reads the same input path that signoff
misses, at +0.2 ps against signoff's -1.2 ps. The hold buffers on the final top are 276, 267, 89 and 559 by class
(1,191), as after global route, and the ECO's five delay cells.

Probe of the flow's two fixes
-----------------------------

Two flow changes followed (8837923): every stage that has parasitics reads the SDC again after them, and the slew
step splits an input port's net from the port's pin. The ECO stage of that commit was started on rebuild-7's routed
top in a copy of the clone (6 threads) and stopped 40 minutes into its new route, so it gave no figure after the
route. With the SDC read after the parasitics it read setup +3.3 ps instead of 0.0 ps before repair, found
``beat_lanes[3]`` at -0.4 ps and ``beat_lanes[1]`` at +1.3 ps under its 5 ps target and put a delay cell before
each, and split one input port's net among five nets. After the ECO was changed to read the SDC only once, after
the SPEF (d920628), the same probe, stopped at its route, gave the same figures and the same 60 changed nets. It
does not address a net that the new route lengthens after the ECO has judged it, as ``output4905/A``'s was.

The final stage of 8837923 (SDC read after the SPEF) was then run on rebuild-7's ECO database in the same copy. Its
report now agrees with signoff on the same top, where rebuild-7's own final stage did not:

.. code-block:: none

   rebuild-7 final stage:   worst slack max 16.6   worst slack min 6.4    tns min 0.0
   8837923 final stage:     worst slack max 16.8   worst slack min -1.3   tns min -1.5
   signoff:                 setup +16.8 ps         hold -1.2 ps           2 endpoints, -1.23 ps in all

Not run or not checked
----------------------

* The tile was not rebuilt; its database, views and GDS are rebuild-4's, and its signoff run was repeated in the
  clone.
* The two signoff misses were not repaired on rebuild-7: a delay cell and three net splits need the ECO's route of
  the whole top again (about 65 minutes) and a new signoff run, which did not fit in the time left. The probe's ECO
  was not carried to a signoff run.
* The release runs (``signoff run --release``) were not repeated, since the top's run fails.
