==========================
Scan and reset simulations
==========================

Scan shift
==========

The tile has 8 chains and the top 68. Chains 0 to 3 are the top's own, stitched by clock (chain 3
is on ``clk_cfg``), and chain 4+8t+c is chain c of tile t. The stitch scripts connect each flop's
``SI`` to the ``QN`` of the flop before it, and an SDFH flop has ``QN`` only, so every flop inverts.
A chain of length L therefore returns its input after L shifts, inverted when L is odd.

The bench (``tb/scan/scan_tb.sv``) holds ``scan_en`` high with the resets inactive and every
functional input at 0, and clocks ``clk_core`` and ``clk_cfg`` together at the 100 MHz shift rate.
It drives a different pseudo-random sequence into each chain for L_max + 256 shifts, where L_max is
the longest chain. Because ``scan_en`` is the test enable of every clock gate, gated flops shift too.

* Chain lengths are read from the stitch reports of the flows (``scan chain N: ... flops``), and
  ``scripts/scan_chains.py`` checks that they add up to the SDFH flops of each netlist, so no scan
  flop is left off a chain.
* After shift j, ``scan_out[c]`` must equal bit j-L of chain c's sequence, inverted for odd L, for
  256 consecutive shifts. One wrong bit fails the chain. A broken, shortened, lengthened or swapped
  chain shows another sequence or a constant, so it fails with near certainty.
* Verilator builds the bench with cell models that Yosys writes from the kit's Liberty
  (``read_liberty`` without ``-lib``). Yosys drops the ICG cells, so ``tb/cells/asap7_icg.sv`` models
  them. The SRAM model is ``rtl/fakeregfile_128x64.sv``.
* The top runs on its netlist with the tile's netlist as ``nsq_tile``.

The bad inputs are two copies of the tile's netlist made by ``scripts/scan_break.py``. In one, the
``SI`` pin of the middle scan flop is tied low, and exactly one chain must fail. In the other,
``scan_in[0]`` and ``scan_in[1]`` are exchanged, and chains 0 and 1 must fail.

Four-state reset
================

The bench (``tb/reset/reset_tb.sv``) starts ``nsq_top`` in Icarus with every register, memory word
and input unknown. After 1 ns the inputs become known and idle, and each reset is held low across
exactly its minimum number of rising edges, as given in *Wharfe-NSQ ports and registers*. It runs
twice, once with both resets asserted together (the cfg reset ends last) and once with the core
reset asserted five ``clk_cfg`` cycles later (the core reset ends last).

Once both resets have ended, the bench reads ID and STATUS, writes COEF_1 and COMMIT and polls STATUS
until commit done. At the same time it sends 124 beats on five cycles in six with random samples,
which gives 17 to 24 output beats.

.. list-table:: Output rules
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Must be known
   * - ``out_valid``
     - At every ``clk_core`` edge from the end of the core reset
   * - ``out_data``
     - At every ``clk_core`` edge from the end of the core reset. It holds code 8 until the first
       output beat and then the last beat, so it has no unknown interval.
   * - ``cfg_ack``
     - At every ``clk_cfg`` edge from the end of the cfg reset
   * - ``cfg_rdata``
     - While ``cfg_ack`` is high
   * - ``scan_out``
     - Not required in function mode, because it shows the last flop of each chain, which need not
       have a reset. Its unknown bits are reported only.

Outputs are sampled on the falling edge of their clock. A run also fails when an access gets no
handshake within 16 ``clk_cfg`` cycles, when commit done is not seen, or when fewer than 10 output
beats appear. The pass line is ``RESET PASS``.

The simulation is built three ways: all RTL, the RTL top with the tile's netlist as every
``nsq_tile``, and both netlists. The netlist builds use the same cell models as the scan shift.

The bad input is a copy of ``rtl/nsq_regs.sv`` in which ``scripts/reset_drop.py`` removes the reset
assignment of ``cfg_ack``. That run must fail with unknown ``cfg_ack``.

Input lanes
===========

The input register loads zero into the lanes of a rail that a beat does not use and then holds them
(*Wharfe-NSQ specification*, sections Settings and Power management). Nothing of this shows at the
ports, so ``tb/nsq_lane_checks.sv`` is bound into ``nsq_in_stage`` and watches the lanes from the
first core reset on. A beat uses the rails of the active set, beat 0 those of the pending set and
beat 56R-1 both. After a beat that leaves a rail unused, the rail's 128 lane bits must be zero, and
until a beat uses the rail again they must neither change nor see an edge of their gated clock.
``tb/lane_checks.sh`` builds the testbench with the checker in Verilator and runs one_pol, which
clears the Y rails after a commit in mid-traffic and at beat 0 after a core reset, and swap, which
turns off two rails at a time. The checker is left out of the bench's file list in
``designs/nsq_top.json``, because signoff's design check rejects a bench that reaches inside the
design. Its mutants check simulates a flattened netlist without these names, so the checker cannot
catch mutants there either. The bad inputs are copies of the input stage with the zero load
removed, with the clear flag stuck at 0 and with that flag inverted. Each of them fails both runs
while the scoreboard passes.

Feed capture lanes
==================

The feed captures every bank word in one 16-bit lane per bank and rail (``g_capture[bank].g_lane[rail]``
of ``nsq_feed``, 32 lanes on their own gated clocks). A rail that neither group reads must have these
lanes loaded with zero once and then held (*Wharfe-NSQ specification*, section Settings). This does
not show at the ports either, so ``tb/nsq_capture_checks.sv`` is bound into ``nsq_feed`` and works
from the feed's own inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Seen at the feed
   * - Group A starts in cycle t
     - ``group_load`` high in cycle t-1, together with the read plan of word 0 (``plan_valid``,
       ``plan_group`` low, ``plan_step`` 0)
   * - Group B starts in cycle t
     - The read plan of word 0 with ``plan_group`` high in cycle t-1
   * - Set of a start in cycle t
     - ``group_rail_en`` in cycle t, for both groups

Group B takes its set from ``group_rail_en`` too, because group B of round R starts after group A of
round R has loaded S_R there and before group A of round R+1 replaces it. A rail is in use in a cycle
when the set of the latest A start or of the latest B start enables it. From the first core reset on,
the checker requires the following of every lane of a rail.

* If the rail is out of use in cycle t and was in use in cycle t-1, or t is the first cycle after a
  core reset, the lane takes exactly one edge at the end of cycle t+1 and holds zero after it.
* While the rail stays out of use after that, the lane holds zero and takes no edge. The edge that
  ends cycle t counts as out of use as well.
* Edges in a cycle of core reset are not judged, because every gate is forced on then.

The checker also tests its own reading of the ports. It fails when an A start falls on another phase
than 0 or a B start on another phase than 1, counted from the first cycle after the core reset, when
``group_load`` and the plan of word 0 of group A disagree, and when the ``plan_lanes`` of a read differ
from the set of its group's start. A run that never saw a core reset or a zero load fails too.
Its last lines count the zero loads and the cycles out of use of every rail.

``tb/capture_checks.sh`` takes the feed file to check, so a feed from another tree can be checked
against this bench. It runs one_pol and swap, the workload run (its extremes part turns rails off),
reset_both (random sets before a reset of both domains) and reset_core (14 core resets in
mid-traffic). The bad inputs are copies of the feed with the gate enable of the zero load removed and
with the zero select removed, so that the lane loads the bank word. The second copy is seen only
after a core reset in mid-traffic, because a rail leaves use at a group B start, and group B then
reads a word that the input stage already wrote with zero in that rail. It therefore runs one_pol
alone. Until ``rtl/nsq_feed.sv`` has the zero load, ``sims-capture`` fails and ``sims-capture-bad``
stops at its first copy, which finds nothing to remove.

.. list-table:: Capture checks, feed of commit 326d348 and the feed before it
   :header-rows: 1
   :widths: 34 14 14 14 14 14

   * - Feed
     - one_pol
     - swap
     - workload
     - reset_both
     - reset_core
   * - Before 326d348, no zero load
     - fail
     - fail
     - fail
     - fail
     - fail
   * - 326d348
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 326d348 without the zero load's enable
     - fail
     - fail
     -
     -
     -
   * - 326d348 without the zero select
     - fail
     - pass
     -
     -
     -

Every failure of the feed before 326d348 and of the copy without the enable is the zero load after
the first core reset::

   capture lanes: bank 0 rail 0 took 0 edges instead of its zero load, cycle 1

The copy without the zero select fails in one_pol after its second core reset::

   capture lanes: bank 0 rail 0 holds ff06 out of use, cycle 1

With 326d348 the one_pol run checks two zero loads after a core reset on every rail and one after
leaving use on rails 2 and 3, which stay out of use for 797 cycles. The swap run takes every rail out
of use once. We also tried two copies outside make. One loads zero only after a core reset and fails
one_pol, swap and workload where a rail leaves use. One loads zero in every cycle out of use and fails
all three on the edge at the end of cycle 2.

Polarization return after a core reset
======================================

A root gate per polarization in the tile would clock the lane and engine gate enables of Y from the Y root
(*Wharfe-NSQ design review*, case R4-1). With Y off since the last reset, such an enable can stay on after the
next core reset, and the LFSRs of slot B's Y engines then step from S_0 to S_1 before their first sample.
``tb/nsq_pol_return_tb.sv`` plays that sequence at the ports of ``nsq_top``. It is written from the
specification alone, so it runs unchanged on a tile with either root structure.

The run has three parts, on ``clk_core`` at 888.8 ps and ``clk_cfg`` at 5 ns.

* Both resets at power-on, ``rst_cfg_n`` low across 8 ``clk_cfg`` edges and ``rst_core_n`` across 32
  ``clk_core`` edges. The bench then writes the first set of the case ``pol_return`` (RAIL_EN 0x3, dither 24,
  40, 24, 40) through the register port and commits it.
* The first 156 beats of the case with Y off, on five cycles in six. Output beats 0 to 55 (round 0) are checked.
* A core reset in mid-traffic across ``+reset_cycles`` edges, 32 (the minimum) or 64. Junk beats go on during
  the reset and up to edge 9 after the rise, and edge 10 is left idle. RAIL_EN 0xF is written to the shadow
  during the reset and read back. The whole case follows from beat 0, 168 beats and 100 zero beats to flush it,
  so every line of its ``out.hex`` is checked. Once commit done has returned from the reload, the COMMIT is
  written after beat 24, so RAIL_EN 0xF takes effect at round 1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - ``out_valid``
     - At every ``clk_core`` edge from the third edge of the first reset. High after edge e+6 when edge e accepted
       beat b+100 (b from 0), low after every other edge.
   * - ``out_data``
     - Line b of ``out.hex`` with ``out_valid``, otherwise the last value. All code 8 from the third edge of a
       reset until the first output beat.
   * - Round 1 set
     - Captured on the third or fourth core edge after the COMMIT edge. Both must be at or after the edge that
       accepts beat 0 and before the one that accepts beat 55, or the bench fails on its own schedule.
   * - Register port
     - Every access acknowledged within 16 ``clk_cfg`` cycles, the COMMIT of round 1 performed on the first edge
       that samples it, STATUS never showing overrun
   * - Counts
     - 56 output beats checked before the second reset and 168 after it

The first mismatch ends the run with ``BENCH FAIL``, the output beat, the lane and the round and block slot of
the sample. A watchdog fails the run at 20 us. The case is 168 random beats (seed 14) with RAIL_EN 0x3 in round 0
and 0xF from round 1, and the same dither and taps in both sets. The model test ``PolReturnCase``
(``model/test_model.py``) checks that starting slot B's Y engines from S_1 changes every Y block of slot B in
round 1 and no X block. The first beat that changes is output beat 84, the start of slot 8 in round 1. The test
fails when the Y dither of the case is set to 0.

The bad input of ``make sims-pol-return-bad`` is a copy of ``rtl/nsq_tile_feed.sv`` in which the lane enable
flops of slot B's Y rails are clocked from the tile's Y root and load the tile's reset register in place of
``reset_next``, which is the form that R4-1 found. They are on at the last edge of the reset, and with Y off in
round 0 the Y root passes no edge that would clear them. When slot A's first Y word of round 1 opens the Y root,
slot B's Y lane clocks take one extra edge, and the LFSRs of slot B's Y engines leave S_0 before their first
sample. Both runs fail at the first Y sample of slot B in round 1::

   BENCH FAIL output beat 84 of pol_return in part 2 (with input beat 184, edge 713): sample 0 rail YI (round 1, slot 8) code 5, expected 4 (core reset of 32 cycles)

The run with the 64-cycle reset gives the same line at edge 745. On release 1.0.1's RTL, with one root in the
tile, the same copy on the shared root clock failed in the same way. There an Icarus waveform of tile 0 showed
the LFSR of slot B YI step from 0x1AB5 (S_0 of engine 6) to 0x356B at 471.952 ns, while the unchanged RTL held
0x1AB5 until its first sample at 561.722 ns. An enable loaded from the reset register on the core clock gives no
extra edge on either RTL, because it is on only in the cycle after the reset, when the roots are closed.

.. list-table:: Polarization return runs
   :header-rows: 1
   :widths: 28 18 18 36

   * - Run
     - ``+reset_cycles=32``
     - ``+reset_cycles=64``
     - Time
   * - Verilator, RTL of release 1.0.1
     - pass
     - pass
     - build 33 s on 2 threads, run 0.05 s
   * - Icarus, RTL of release 1.0.1
     - pass
     - pass
     - build 1 s, run 8.8 and 9.7 s
   * - Verilator and Icarus, bad copy of the feed on the shared root, RTL of release 1.0.1
     - fails at output beat 84
     - fails at output beat 84
     -
   * - Verilator, RTL with the polarization roots (merged main)
     - pass
     - pass
     - run 0.05 s
   * - Verilator, bad copy of the feed on the Y root, RTL with the polarization roots
     - fails at output beat 84
     - fails at output beat 84
     -

The bench is an ``[[extra_bench]]`` of ``signoff/nsq_top.toml`` with the same two runs. Signoff's bench check runs
only the bench of ``designs/nsq_top.json``, and the extra bench counts in its coverage and mutant checks. We ran
``signoff run signoff/nsq_top.toml`` with ``--only design,bench``, ``--only coverage`` and ``--only mutants`` on
the RTL of release 1.0.1. All three pass, and both runs of the extra bench pass in the coverage and mutant
builds. Coverage stays at 98.9% of lines and 97.8% of branches, and the mutant scores stay at 26 of 30 and 16 of
20. The main bench already reaches the same lines, and none of the eight mutants that survive it is caught by
this bench either.

COMMIT at the first edge of a cfg reset
=======================================

A cfg reset clears the request toggle on its first edge and leaves the held set alone, and on its second edge
it sets the toggle to 1 and loads the defaults (*Wharfe-NSQ specification*, section Cfg reset alone). A COMMIT
that waits with ``cfg_req`` high is decoded on the first edge of the reset if commit done reads 1 there. That
decode must not open the held set's gate. If it did, the reset term would load the defaults on the same edge as
the toggle clear, and with the toggle at 1 the clear is a flip, so the core would capture the defaults one
``clk_cfg`` period early and a round boundary in that period would use them.

``tb/nsq_commit_reset_tb.sv`` plays this sequence at the ports of ``nsq_top``, with ``clk_core`` at 888.8 ps and
``clk_cfg`` at 5 ns from 1,371 ps. Edges of ``clk_cfg`` are counted from the COMMIT edge τ.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Register port, resets and input
   * - Before τ
     - Both resets at their minimum lengths. Set P is committed for round 0 (RAIL_EN 0xA). Set S is written to the
       shadow (RAIL_EN 0x5, dither 30, 41, 52 and 63, C_1 = -60, C_2 to C_6 = 32, -12, 6, -3 and 1). Beats from
       0 on five cycles in six.
   * - τ
     - COMMIT of S. It is the second commit since the reset, so the toggle flips from 0 to 1.
   * - Between τ and τ+1
     - ``rst_cfg_n`` falls on the falling edge of ``clk_cfg`` and stays low across 8 rising edges
   * - τ+2 or τ+3
     - A second COMMIT is first sampled (``+second_commit=2`` or ``3``). At τ+2 it waits, because commit done
       reads 0.
   * - τ+3
     - First edge of the reset in the domain. Commit done reads 1, the COMMIT is decoded and ``cfg_ack`` stays
       low.
   * - 6th ``clk_core`` edge after τ+3
     - Beat 55 is accepted, which is the boundary of round 1
   * - n_c+4
     - The waiting COMMIT is served and commits the default shadow
   * - Later
     - The input pauses at beat 60 until commit done reads 1, then runs to beat 267

The bench places τ at the first ``clk_cfg`` edge whose boundary edge is no earlier than the slot of beat 55 in a
plain cadence from beat 0. The input then idles ahead of beat 55 until that edge.

One simulation makes two passes from both resets with the same input beats. The reference pass has no cfg reset.
Its second COMMIT is performed at τ+3, and then the defaults are written and committed while the input pauses at
beat 60. The reference therefore uses P in round 0, S in round 1 and the defaults in round 2, all through normal
commits. The second pass is the sequence above. Its defaults are captured on the third or fourth ``clk_core``
edge after τ+4, after the boundary at beat 55, so it must use the same three sets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Output beats
     - Output beats 0 to 167 (rounds 0 to 2) of the reset pass equal those of the reference pass. In both passes,
       ``out_valid`` is high after edge e+6 when edge e accepted beat b+100 and low otherwise, and ``out_data``
       holds without ``out_valid`` and is all code 8 from the release of the core reset.
   * - Reference rails
     - In the reference pass, a rail that the round's RAIL_EN disables carries code 8 in every lane of the round,
       and an enabled rail does not. This ties rounds 0, 1 and 2 to P, S and the defaults, so equality with the
       reference cannot pass on the wrong set.
   * - Boundary
     - Beat 55 is accepted on the 6th ``clk_core`` edge after τ+3 in both passes
   * - Register port
     - The COMMIT at τ is acknowledged at τ. ``cfg_ack`` is low after τ+1 and τ+2. In the reference pass the second
       COMMIT is performed at τ+3, which shows that commit done reads 1 there. In the reset pass it is served at
       n_c+4 (τ+13, or τ+14 when n_c is one edge late). STATUS never shows overrun.
   * - Counts
     - 168 output beats checked in each pass

If the second COMMIT of the reference pass is not performed at τ+3, the sequence has not been reached and the bench
fails with a ``bench:`` message instead of passing. A watchdog fails the run at 20 us.

The bad input of ``make sims-commit-reset-bad`` is a copy of ``rtl/nsq_regs.sv`` in which the held set's gate
enable loses the ``cfg_reset_n`` term of its COMMIT part. Both runs fail at the first output beat of round 1, where the reference has XQ off::

   BENCH FAIL output beat 56 (round 1) after the cfg reset: sample 0 rail XQ code d, expected 8, as in the reference run (second COMMIT from edge +2)

.. list-table:: Commit reset runs
   :header-rows: 1
   :widths: 34 16 16 34

   * - Run
     - ``+second_commit=2``
     - ``+second_commit=3``
     - Time
   * - Verilator, RTL of 2ae6d50
     - pass
     - pass
     - 33 s for the build on 2 threads and both runs, each run 0.11 to 0.14 s
   * - Verilator, bad copy of the register file
     - fails at output beat 56
     - fails at output beat 56
     - 35 s for the build on 2 threads and both runs

The RTL of 2ae6d50 also passed both runs from all zeros, all ones and two random initial states
(``+verilator+rand+reset``).

Tile root gates
===============

Each tile has a shared root and one root per polarization, and the lane and engine gates of a rail
sit under its polarization's root (*Wharfe-NSQ specification*, section Power management). Gate
edges do not show at the ports, so ``tb/nsq_root_checks.sv`` is bound into ``nsq_tile`` and counts
the edges of both polarization roots and of every lane and engine clock. It predicts them from the
feed port alone. The tile's reset register is set in the cycle after ``rst_core_n`` is low, a word
in such a cycle is ignored, and the rails of a word are ``coef_rail_en`` at ``feed_first`` and the
latched set after it (loaded in every reset cycle too). From the first tile reset on, at every
``clk_core`` edge:

* every gate passes the edge if the tile's reset register is set,
* otherwise a lane gate passes it exactly when its rail had a word of its slot one or two cycles
  before, and an engine gate exactly when it had one 2 to N+4 cycles before (N+5 for slot B),
* a polarization root passes it exactly when one of its lane or engine gates should, and never
  while a gate of its rails passes an edge without it,
* in the first cycle after a reset no gate passes an edge,
* the LFSR of an engine holds S_m before the lane edge of its m-th sample after the reset, counted
  from S_0.

A run that saw no reset end, no closed gate, no lower edge or no sample fails.

``tb/root_checks.sh`` builds two benches in Verilator. One is the main testbench with the checker in
all eight tiles, run on workload, idle, one_pol, swap, cadence, reset_core and reset_both. The other,
``tb/nsq_root_tb.sv``, drives one tile (tile 5) for 40,000 cycles. Its blocks follow *Wharfe-NSQ
ports and registers*, section Feed bus, with slot B 33 cycles after slot A and round starts 64 to
304 cycles apart. Each round gets a random rail set, and 20 core resets fall in mid-traffic with
random words in their cycles. Every second reset ends with a word in the tile's last reset cycle. Round 0 after a
reset runs with Y off or on at random and round 1 with every rail on, which is the case of design
review R4-1. The bad inputs are three copies of the tile RTL, each run on the tile bench alone.

.. list-table:: Root-gate checks, RTL of dccac1a
   :header-rows: 1
   :widths: 40 14 46

   * - RTL
     - Result
     - First failure
   * - dccac1a
     - pass
     - none in the tile bench and the seven main-bench runs
   * - Y root enable from the reset register
     - fail
     - ``Y root took 0 edges at edge 2, expected 1, tile in reset``
   * - Lane opened by a word in the last reset cycle
     - fail
     - ``slot A rail 1 lane gate took 1 edges at edge 1537, expected 0, first cycle after a reset``,
       then ``LFSR holds 4d6b before its sample at edge 1570, expected a6b5`` (S_1 for S_0)
   * - Root enables without the engine term
     - fail
     - ``X root took 0 edges at edge 208, expected 1``

On the real RTL the tile bench judged 21 reset ends and 87,691 samples against the seeds, with the
X root closed at 18,277 edges and the Y root at 23,775. The one_pol run of the main bench closes the
Y root at 793 of 1,138 judged edges in each tile.

The change is meant to show at no port. We built the side-by-side bench of Survivors that no port
shows with the RTL of release 1.0.1 (commit 90d8c58), renamed, in place of the mutated copy, and ran
it against dccac1a outside make: seeds 1 and 2 for 300,000 cycles and seeds 3 and 4 for 2,000,000,
with 159 core resets, 171 cfg resets and 8,731 commits in all and no difference at any port.

Polarization gates
==================

The feed, the collect, the output stage and the input stage's write lanes each have one clock gate per
polarization above all their lane gates (*Wharfe-NSQ specification*, section Power management). A lane
gate that opens under a closed polarization gate loses its edge. For a rail out of use that often shows at
no port, because its lanes hold a constant anyway, so ``tb/nsq_gate_checks.sv`` is bound into the four
units like the checkers above. Out of core reset, on every edge, every lane gate enable of a rail must find
the enable of its polarization's gate high. The collect's two select gates count for both rails of their
polarization. A run that never left a core reset fails, and the checker's last lines count the cycles with
each polarization gate closed and the lane gate openings of each polarization.

``tb/gate_checks.sh`` runs one_pol, swap, workload, idle, reset_core and reset_both, and any file given
to it replaces the design's file of the same name. The bad inputs are a feed whose polarization enable
leaves out the zero load of the capture lanes and a collect whose enable leaves out the flagged rails.
Each must fail one_pol with the checker's own message, and both do::

   polarization gates of u_feed: lane gate 24 of rail 0 is open under a closed gate, cycle 2
   polarization gates of u_collect: lane gate 32 of rail 2 is open under a closed gate, cycle 463

The feed's copy misses the zero load after the core reset, the collect's the reload of a flagged Y rail
on the first word of a block. Every run passes on the RTL of e86847a. The cycles with the Y gate closed
show where the gates save power.

.. list-table:: Cycles with the Y gate closed, out of the cycles judged
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Run
     - Cycles
     - ``u_in_stage``
     - ``u_feed``
     - ``u_collect``
     - ``u_out_stage``
   * - one_pol
     - 1,068
     - 629
     - 797
     - 428
     - 893
   * - workload
     - 1,846
     - 2
     - 408
     - 0
     - 710
   * - idle
     - 1,141
     - 1
     - 751
     - 0
     - 875

The input stage and the collect leave the pin-fed valids out of their enables, so their gates stay open
while a rail is in use, idle or not. The collect's X gate is never closed in these runs.

Running them
============

``make sims`` runs every simulation and bad input below, and writes only under ``build/sims``. The
netlists are the routed ones (``build/tile/6_final.v``, ``build/top/6_final.v``) unless
``SIMS_NETLISTS=placed`` or ``SIMS_TILE_NETLIST`` and ``SIMS_TOP_NETLIST`` say otherwise. The stitch
reports are ``SIMS_TILE_SCAN_REPORT`` and ``SIMS_TOP_SCAN_REPORT``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``sims-scan-tile``, ``sims-scan-top``
     - Scan shift of one level
   * - ``sims-reset-rtl``, ``sims-reset-tile``, ``sims-reset-gates``
     - Four-state reset of the RTL, of the RTL top with the tile's netlist, and of both netlists
   * - ``sims-scan-bad``, ``sims-reset-bad``
     - The bad inputs, which pass only when the simulation fails as stated above
   * - ``sims-capture``, ``sims-capture-bad``
     - Capture lanes of the feed, with ``CAPTURE_FEED`` as the feed file (``rtl/nsq_feed.sv`` by default)
   * - ``sims-pol-return``, ``sims-pol-return-bad``
     - Core reset with Y off and Y back in round 1, with ``POL_RETURN_FEED`` as the tile feed
       (``rtl/nsq_tile_feed.sv`` by default)
   * - ``sims-commit-reset``, ``sims-commit-reset-bad``
     - A COMMIT decoded on the first edge of a cfg reset just before a round boundary, with ``COMMIT_RESET_REGS``
       as the register file (``rtl/nsq_regs.sv`` by default)
   * - ``sims-roots``, ``sims-roots-bad``
     - Root gates of the tile, in the main testbench and in the one-tile bench
   * - ``sims-gates``, ``sims-gates-bad``
     - Nesting of the lane gates below the polarization gates, and its two bad inputs
   * - ``sims-placed-netlists``
     - Writes the netlists of the placed databases into ``build/sims/placed``

Results
=======

These are from the netlists written from the placed databases (``make sims-placed-netlists``,
``make sims SIMS_NETLISTS=placed``), with the stitch reports of the same flow runs. The routed
netlists did not exist yet and were not simulated. Times are wall-clock on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 28 14 14

   * - Run
     - Result
     - Build
     - Run
   * - Scan shift, tile
     - 8 chains of 250 to 252 flops pass
     - 59 s
     - 0.1 s
   * - Scan shift, top
     - 68 chains of 181 to 2,291 flops pass
     - 277 s
     - 0.1 s
   * - Reset, RTL
     - pass, both orders
     - 1 s
     - 4 s each
   * - Reset, RTL top with tile netlists
     - pass, both orders
     - 25 s
     - 37 to 46 s each
   * - Reset, both netlists
     - fail, both orders
     - 24 s
     - 43 to 44 s each
   * - Bad scan netlist, cut
     - fails on chain 3 alone, as required
     - 68 s
     - 0.1 s
   * - Bad scan netlist, swap
     - fails on chains 0 and 1, as required
     - 57 s
     - 0.1 s
   * - Bad RTL, no reset on ``cfg_ack``
     - fails, ``cfg_ack`` unknown at every check
     - 1 s
     - 4 s

We also wrote the tile's netlist from its database after clock tree synthesis and global routing,
which carries the clock buffers and inverters, and ran ``sims-scan-tile`` and ``sims-reset-tile`` on
it. Both passed, so the zero-delay models handle a built clock tree.

All of ``make sims`` took 12 minutes from an empty ``build/sims``, most of it in the Verilator build
of the top.

Commit toggle loop
------------------

The run on both netlists fails on ``cfg_ack``, ``cfg_rdata`` and ``out_data``::

   80000 ps: cfg_rdata unknown while cfg_ack is high
   STATUS 0x0000000X
   100000 ps: cfg_ack unknown
   159000 ps: out_data unknown (256 bits)
   180000 ps: no handshake for the access to 0x03

The cause is the commit crossing in ``nsq_regs``. While the cfg reset is active the request toggle
loads the inverse of the synchronized acknowledge, and while the core reset is active the capture
flag loads the inverse of the synchronized request. With both resets active the four
synchronizer flops and the two registers form a closed loop with no constant in it. Silicon settles
on either value, but from an all-X start a netlist keeps the loop unknown for good. Commit done then
reads X, a COMMIT write gets an unknown ``cfg_ack``, and the unknown capture reaches the active set
and every code.

The RTL passes because the two reset assignments are written as ``if`` branches, and an unknown
condition takes the ``else`` branch in simulation. The netlist has no such branch. To confirm the
cause we forced the capture flag to a known value for the first 30 ns in a scratch run of the same
netlists, and both orders then passed with every ``scan_out`` bit known as well.

The RTL of 3c8a83a puts the constant on the cfg side: the toggle is cleared on the first edge of a cfg
reset and is 1 on every later edge, with the held set changing only together with a flip (design
review cases R3-1 to R3-3).

Results after the fix
---------------------

These runs used the routed tile (tile-route-1) and the top of top-route-2 written from its globally
routed database, since the top's detailed route had not finished. The tile's stitch report was
rebuilt from the chain lengths of the earlier tile run, because its log was overwritten.

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - Run
     - Result
   * - Scan shift, routed tile
     - 8 chains of 250 to 252 flops pass
   * - Scan shift, top of top-route-2 with the routed tile
     - 68 chains pass (2,547 shifts)
   * - Reset, RTL
     - pass, both orders
   * - Reset, RTL top with the routed tile
     - pass, both orders
   * - Reset, synthesized top with the routed tile
     - pass, both orders
   * - Reset, top of top-route-2 with the routed tile
     - pass, both orders

The runs on a routed top are still to be made.

Main testbench and the mutant check
===================================

No other document describes ``tb/nsq_tb.sv``, the self-checking bench of ``nsq_top`` that signoff
runs for the bench, coverage, gatesim and mutant checks, so its directed checks for the mutant
check are given here. The bench compares ``out_valid`` and ``out_data`` with the model's vectors on
every ``clk_core`` edge, valid or not, and the register port on every ``clk_cfg`` edge.

How the mutant check counts
---------------------------

``signoff help function`` draws 30 mutants over all modules and 20 in control logic, each one bit of
one operator, condition, constant or register inverted or stuck, or a lost reset, in a flattened
Yosys netlist of the RTL without its assertions. A mutant is caught when a run of the bench fails
or hangs. Two rules shape what the bench can catch:

* The bench may not reach inside the design: signoff's design check fails a bench file that names
  ``dut.`` or holds a ``bind``, and the mutated netlist has no module hierarchy to bind to. Every
  check that counts is therefore made at the ports of ``nsq_top``. An assertion on a clock-gate
  enable, which the task asked for, cannot be placed in the bench, and none is in ``rtl/``.
* The tile is tested through the top (``designs/nsq_tile.json``), and its bench is the workload
  run alone, so a tile mutant counts only when that run fails.

Directed part of the workload run
---------------------------------

After the workload, the run resets the core and plays the case ``extremes`` (660 beats,
``tests/cases/cases.toml``). Its stimulus alternates full-scale runs of 8 to 48 samples with 4 to
24 moderate samples, so every loop saturates, clips its error and leaves the clip with the clipped
error in its history. Its five sets hold for two rounds each:

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 34 30

   * - Rounds
     - Rails
     - Dither
     - Taps
     - Reaches
   * - 0, 1
     - all
     - 0
     - C_1 = 80
     - error +16 with V' from -9215 to -8704, just below the low clip (quotient -9)
   * - 2, 3
     - all
     - 8, 0, 0, 24
     - every tap 127
     - V' - 1 above 16,384 (quotient 16 to 21) and below -16,384
   * - 4, 5
     - XI, YI
     - 63, 40, 63, 40
     - -128, 127, -128, -100, -128, 127
     - XQ and YQ off
   * - 6, 7
     - YI
     - 40 each
     - 96, -56, 24, -6, 3, -1
     - XI also off, so XQ is off in four group A starts in a row
   * - 8, 9
     - all
     - 20, 63, 1, 5
     - 70, -30, 10, -2, 1, -1
     - every rail back, with dither

Before the first round r of each set the input pauses at beat 56r - 29, the last beat of group A
of round r - 1, until the set is committed, and then runs at five beats in six from a phase-2
edge. Groups A and B of round r then both start 64 cycles after those of round r - 1, so every
tap changes while the last samples of the blocks before are in the engines. The bench checks
these eight spacings and fails on any other (a fault of its own schedule). The model test
``ExtremesCase`` (``model/test_model.py``) checks that the case reaches both clips, quotient 8,
the +16 error below the low clip and both far ends in every rail of both slot halves.

The run prints its figures (rate, power window, ``FIGURE cycles``) from the workload part alone,
before the directed part, so they equal those of rebuild-3 (800 cycles, window 297.304 to
700.818 ns), and the power runs dump only that window.

Survivors of rebuild-3
----------------------

Each survivor is made by hand in a copy of the RTL from its line in ``mutants.csv``, restricted to
the instance it names (``tb/mutants/make_mutants.py``), and ``tb/mutants/run.sh bench NAME TEST...``
runs the bench on the copy. The scores are from ``signoff run --only bench,mutants`` at both
levels with this bench: the tile 29 of 30 and 16 of 20 (rebuild-3: 26 and 15), the top 26 of 30 and
16 of 20 as before.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Mutant
     - Change
     - Now
   * - tile 5
     - test enable inverted at the SE pin of slot B's tap-4 gate, so tap 4 loads on every edge
     - caught: the workload run fails at output beat 87 of extremes, where group B of round 2 starts
       64 cycles after round 1 (cadence and reset_core, which the tile does not run, fail too)
   * - tile 23
     - quotient bit 4 stuck at 0 in the loop's ``above_eight`` (slot B, YI)
     - caught: workload fails at output beat 145 of extremes (every tap 127)
   * - tile 29
     - ``!step[3]`` stuck at 0 in the loop's ``clip_positive`` (slot B, YI)
     - caught: workload fails at output beat 30 of extremes (C_1 = 80)
   * - tile 103
     - slot A's XQ lane gate opens on every word while XQ is off, so its LFSR steps
     - caught: workload fails at output beat 448 of extremes, when XQ returns with dither
   * - tile 8, 101
     - the root gate's enable stuck on
     - survives, see below
   * - tile 92, 107
     - tap 6's gate enable stuck on (slot B) or inverted (slot A)
     - survives, see below
   * - tile 99
     - slot B's valid stages 1 to 8 lose their reset
     - survives, see below
   * - top 8, 22, 27, 29, 95, 102, 104, 109
     - see below
     - survive, see below

Survivors that no port shows
----------------------------

For each of these the change reaches no port of ``nsq_top`` under the inputs that the
specification allows. Every run of the bench, the directed part included, passes with each of
them (signoff's own mutant runs), and so does a side-by-side run: ``tb/mutants/run.sh sbs NAME
CYCLES SEED...`` builds ``tb/mutants/sbs_tb.sv``, which drives the RTL and the mutated copy with
the same random legal traffic and compares every port on every edge. That is simulation and
argument, not proof. Signoff's proof step tried the tile's five at the tile's ports with
unconstrained inputs from a start of zeros and found a difference for each within six cycles, so
they are not equivalent at those ports for every input. Its counterexamples were not kept. They
need inputs that the top never gives the tile (*Wharfe-NSQ ports and registers*, section Tile
level); tile 99, for one, shows after a tile reset shorter than nine cycles. For the top's eight
signoff tried no proof (the design is too large).

* Tile 8 and 101, root gate always open. Every other gate of the tile is clocked by the root
  clock or has an enable that is only high when the root enable is (the slot, rail and tap
  enables come from ``feed_valid``, the word, valid and first flags and ``reset_next``), so their
  clocks do not change. The extra edges reach only the registers on the root clock itself:
  phase, valid, rail_valid, first_stage, the half flags and the engines' masks, which hold zero
  whenever the tile is idle and load zero again, and the code count, which the first flag of
  every block resets before any valid sample reaches the code stage. What changes is the
  specified gating (section Power management) and so power, which the mutant check does not
  measure.
* Tile 92 and 107, tap 6's gate. Tap 6 loads the slot's settings register, which changes only on
  the slot's first-word edge (and during a reset). Stuck on, the gate loads the old value on that
  edge and the new one on the next, as the design does. Inverted, it loads on every edge but the
  one after the first word, so the new C_6 arrives one edge late, on the edge where sample 0 of
  the block passes tap 6's stage. That sample's C_6 term is masked (E[i-6] is zero for i < 6),
  and the block before has left the stage. The directed part changes every tap at eight
  64-cycle starts, and cadence at two more, with no difference.
* Tile 99, valid stages without reset. The entry stage is still cleared, and the root gate runs
  through every reset, so zeros fill the nine stages within nine edges. The tile's reset lasts at
  least 32 edges (specification, Minimum reset lengths), and the half flags that read the stages
  are cleared by the reset themselves. A shorter reset would show it, and the specification does
  not allow one.
* Top 8, ``carry_address[5]`` set to 1 on its hold path. The output stage reads carry_address
  only in cycles after one in which ``emit_valid`` loaded it, and the bank address register also
  loads it during a core reset, while the read enables are low: an idle RAM pin, which signoff
  would set aside had its analysis run.
* Top 29 and 104, a stage's gate forced open (tile 7 YQ's receive gate in the collector, tile 1
  XI's rotation lane in the feed). The stage loads on every edge, but the stage after it loads
  only on edges whose enable is the registered enable of the mutated stage, which the mutant
  leaves alone, so it takes the value that the enabled edge loaded, as in the design.
* Top 22, test enable stuck at 1 on tile 3 XQ's high-half gate in the collector. The high half
  loads on every edge, but the odd-slot bank write reads it only on the edge after the enabled
  load, before any extra edge can change it.
* Top 95, tile 7 YI's receive enable stuck at 1. The lane's receive, middle and arrival stages
  then load on every edge, and its low- and high-half registers after every low or high half that
  passes the middle stage. The bank write takes both halves on the same edges as in the design,
  and every half of a disabled rail carries code 8, so the written word is the same.
* Top 27, tile 1 XQ's fresh flag inverted for slot A. With XQ off in every group in flight
  (``collect_rails``), the receive lane loads on words 1 to 13 instead of word 0. It would hold
  code 8 either way: collect_rails holds the rails of the last two starts of each group, so a
  rail leaves it only after every block in flight has it off, and the lane's loads before that
  already came from such blocks, which carry code 8; a core reset loads code 8 as well. The
  directed part has XQ off in four group A starts in a row, and no beat differs. The argument
  does not depend on the lane, so the fresh flags change no port for legal input.
* Top 102, ``next_base_a[2]`` stuck at 0. The register starts at 0 and adds 56 modulo 128, so its
  three low bits are always 0, and the mutant is equivalent.
* Top 109, plan_step loaded on every edge. The feed reads plan_step only in cycles with
  ``plan_valid``, the registered ``plan_now``, so only values loaded with plan_now high are read.

Each of the thirteen ran side by side for two runs of 200,000 core cycles (seeds 1 and 2: 263,048
beats, 723 commits, 10 core resets and 14 cfg resets in all) with no difference at any port. The
same runs find tile 5 and tile 103 within 17,400 and 8,600 cycles, so the comparison does see a
change that reaches the ports.

Survivors of e86847a
--------------------

``signoff run --only coverage,mutants`` on the RTL of e86847a gives 99.0% of lines (810 of 818) and 98.0%
of branches (294 of 300), and catches 26 of 30 mutants over all modules and 18 of 20 in control logic. The
draw moves with the text of every expression, so it differs from rebuild-3's. The survivors are top 8, 22
and 27 as above, top 106 (the same change as top 104 above), and two that the polarization changes
brought.

* Top 9, ``rail_a_previous[3]`` stuck at 0. ``collect_rails`` ORs the rail sets of the last two starts of
  each group, and group B of a round takes the set that group A of the same round started with. After
  group A of round R starts, rail_a_previous holds S_(R-1), which rail_b holds too, and after group B of
  round R starts, rail_b_previous holds it. The register never adds a rail that the others lack, so no
  port can show the mutant.
* Top 101, the fresh term of tile 1 XQ's receive enable stuck at 1. The lane then loads every word of a
  rail out of use, which carries code 8 like the word it would have kept, as for top 95 above.

Both ran side by side (``tb/mutants/run.sh sbs p9`` and ``p101``, 200,000 core cycles for each of seeds 1
and 2: 263,048 beats, 723 commits, 10 core resets and 14 cfg resets) with no difference at any port.

The gate mutants (tile 8 and 101, tile 92 and 107, top 22, 29, 95 and 104) break the gating rule of
the specification's power-management section, which the bench cannot observe at the ports and the
mutant check does not measure. They stay survivors until signoff measures gating or lets a bench
check internal enables.

Survivors of 73273e8
--------------------

``signoff run signoff/nsq_top.toml --only mutants`` on the RTL of 73273e8, which adds the polarization gates,
the per-polarization selects, the reload flag and the start and plan gates, catches 24 of 30 mutants over all
modules against a bar of 26, and 18 of 20 in control logic against a bar of 14. Signoff did not look for
differences that no output uses, because the design is too large. None of the eight survivors changes a port
under the inputs that *Wharfe-NSQ ports and registers* allows, so no bench at the ports can catch them, and the
draw over all modules stays below its bar.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mutant
     - Change
     - Why no port shows it
   * - top 8
     - ``carry_address[5]`` set to 1 on its hold path
     - as top 8 above, only the output banks' read address while their read enable is low
   * - top 9
     - ``rail_a_previous[3]`` stuck at 0
     - as top 9 of e86847a, see below
   * - top 15
     - ``!reset`` stuck at 1 in tile 2's shared root enable
     - needs a word in the tile's last reset cycle, see below
   * - top 22
     - test enable stuck at 1 on tile 3 XQ's high-half gate in the collect
     - as top 22 above
   * - top 24
     - ``!reset`` stuck at 1 in the lane enables of tile 4's slot B
     - needs a word in the tile's last reset cycle
   * - top 28
     - tile 1 XQ's ``fresh_a`` inverted, top 27's change
     - see below
   * - top 103 (control)
     - ``fresh && rail_dirty[rail]`` stuck at 1 in tile 1 XQ's receive enable, top 101's change
     - the lane loads every word of the rail out of use, all of them code 8
   * - top 108 (control)
     - tile 1 XI's rotation lane gate in the feed forced open, top 104's change
     - as top 104 above

Top 15 and 24 differ from the design only when a word is on a tile's feed pins in its last reset cycle (the pin
already high, the reset register still set). The top never sends one. The tile's reset register sits two flops
behind ``core_reset_n`` (``tile_reset_n`` at the top and ``reset`` in the tile), so in the tile's last reset
cycle n, ``core_reset_n`` was low in cycle n-2. The feed clears ``middle_valid`` at the end of that cycle, and at
the end of cycle n-1 ``feed_valid`` either loads it or is cleared itself. ``feed_valid`` is therefore low in
cycle n, whatever the length of the reset. A tile on its own can get such a word (*Wharfe-NSQ ports and
registers*, section Feed bus), and the tile bench of Root gates drives one at the end of every second reset. Its
bad input ``word`` (``make sims-roots-bad``) is top 24's change in every slot, and on 73273e8 it still fails with
the lane edge and the LFSR one step past its seed::

   root gates of tile 5: slot A rail 1 lane gate took 1 edges at edge 1537, expected 0, first cycle after a reset
   root gates of tile 5: slot A rail 1 LFSR holds 4d6b before its sample at edge 1570, expected a6b5

Top 9 stays unobservable with the start gates. ``group_rail_en`` loads ``active_rail_en`` one edge after
``rail_a`` does, and the active set cannot switch in between. It switches only when beat 56R-1 or beat 0 is
accepted, and group A decides within four cycles of accepting beat 56R+27. Group B of round R then takes the
set that group A of round R took, so ``rail_a_previous`` always equals ``rail_b`` or ``rail_b_previous``.

Top 28 is top 27's change on the RTL with the reload flag. It differs from the design only while XQ is out of
``receive_rails`` and its flag is set. Tile 1's receive lane then loads words 1 to 13 of slot A, where the
design loads word 0, until the high half of a first word clears the flag. Every one of these words carries code 8
in XQ, and every stage of the lane holds code 8 already in both cases where the flag is set with the rail out of
use:

* After the rail leaves use. It leaves ``collect_rails`` when group B of round R+2 starts, R being its last round
  in use. Group B of round R+1 has the rail off. On slot B its first word follows the last word of round R, and
  round R's group A block ended before that. That word passes every stage of the lane long before group B of
  round R+2 starts, at least 56 beats (67 cycles) later.
* After a core reset. The collect's lane gates are open on every edge of the reset, and the tiles' code ports
  carry code 8 in every lane from the fourth edge of the reset on. The low and high halves take it four edges
  later, so they hold code 8 once ``core_reset_n`` has been low for 8 cycles, and the reset lasts at least 32
  (*Wharfe-NSQ specification*, section Minimum reset lengths).

A shorter core reset leaves a code of the traffic before it in the lane, and then top 28 shows. That is outside
the specification, so no bench may use it, but it shows that the comparison below can see this mutant.

We ran the eight side by side in two forms: the hand-made copies (``tb/mutants/make_mutants.py`` p8, p9, p15,
p22, p24, p28, p103 and p108, with ``tb/mutants/run.sh sbs``) on seeds 1 and 2, and, outside make, signoff's own
mutated netlist (``mutants/mutated.v`` of the run, with ``nsq_top`` renamed and the mutant chosen by
``+signoff_mutant``) on all four rows below. ``SBS_PLUSARGS`` passes the reset options of ``tb/mutants/sbs_tb.sv``
(``+reset_every``, ``+reset_shortest`` and ``+reset_longest``, in cycles).

.. list-table:: Side-by-side runs of the survivors of 73273e8
   :header-rows: 1
   :widths: 34 40 26

   * - Run
     - Traffic
     - Result
   * - Seeds 1 and 2, 200,000 cycles each
     - 263,048 beats, 723 commits, 10 core resets, 14 cfg resets
     - no difference, all eight
   * - Seed 3, 400,000 cycles, ``+reset_every=400``
     - 235,481 beats, 785 commits, 882 core resets of 32 to 60 cycles
     - no difference, all eight
   * - Seed 4, 400,000 cycles, ``+reset_every=400``, resets of 2 to 5 cycles
     - 261,566 beats, 793 commits, 932 core resets
     - top 28 differs from cycle 83,914, the other seven do not

The copy p28 shows no difference on seeds 1 to 3 with legal resets every 400 cycles, and differs on the same
seeds with the short resets. On the netlist the comparison
finds mutants 0 and 1 of the same draw, which the bench catches, at cycles 232 and 2,911, and with no mutant
chosen it finds no difference.

Side-by-side check of the top's survivors
-----------------------------------------

Signoff replaces a mutant that a proof shows to change no output, and sets aside one that changes only an idle
RAM pin or shows only through a clock gate's test pin. On the top it tries neither ("survivors were not tried
for differences that no output uses: the design is too large"), and a signoff bench may not look inside the
design, so no bench can catch a mutant that changes no port. ``signoff/pending`` therefore lists the top's
mutant score as a limit of the tool, and this own check stands in for the missing step. It is a simulation,
not a proof.

``make survivors`` (``tb/mutants/survivors.sh``) builds the hand-made copy of each survivor of the top's draw
on the current RTL (p8, p9, p15, p22, p24 and p28), runs it beside the RTL on the random legal traffic of the
side-by-side bench (200,000 core cycles for each of seeds 1 and 2) and fails unless every run ends ``SBS SAME``.
A copy that does not build, or a run that prints no verdict, fails too. ``make survivors-bad`` runs top 28's copy
under core resets of 2 to 5 cycles, shorter than the specification allows, and must see the check fail; on
a8cf55a it did::

   FAIL  p28 seed 4: DIFF core cycle 83914: valid 1 1 data 9080808070809080808070819080808080808080608080809080...
   survivors: FAIL
   survivors-bad: the side-by-side run fails on top 28 under resets shorter than the specification's

``make survivors`` on a8cf55a's RTL (2 Verilator threads, 7 min 36 s) ended ``SBS SAME`` in all twelve runs, each of
200,000 cycles with 129,772 or 133,276 beats, 356 or 367 commits and 4 to 6 core and 6 to 8 cfg resets, and
printed (in the script's present wording, run again on the same RTL with the same twelve results and the bad
input failing as above)::

   survivors: every run of p8 p9 p15 p22 p24 p28 shows no difference

The runs use only the bench's default reset rate; the longer runs with a core reset every 400 cycles are those
of section Survivors of 73273e8, which were not repeated by this target.

Survivors with the polarization roots
-------------------------------------

``signoff run signoff/nsq_tile.toml --only coverage,mutants`` on the RTL of dccac1a draws its mutants
again, so the numbers differ from rebuild-3's. It scores 29 of 30 and 16 of 20, as rebuild-9 did,
with 98.5% of lines and 97.3% of branches covered (the one branch missed is the assertion arming's
count outside reset, as before).

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Change
     - Same as
   * - tile 12
     - ``|loading`` stuck at 1 in slot A's ``rail_need``, so a polarization root is always open
     - new, of the class of tile 8 and 101
   * - tile 92, 108
     - tap 6's gate enable stuck on (slot B) or inverted (slot A)
     - tile 92 and 107
   * - tile 100
     - slot B's valid stages lose their reset
     - tile 99
   * - tile 102
     - ``|busy`` stuck at 1 in the shared root's enable
     - tile 101

Tile 12 changes no port for the reason given for tile 8: every gate below the root keeps its own
enable, and the flops on the polarization root (valid flags and masks) hold zero whenever the rail
is idle and load zero again. The root-gate checker sees it, since a root edge without a need
is a failure there, so ``make sims-roots-bad`` runs a copy of it (``make_mutants.py t12``, slot A's
YI) on the tile bench, which fails at edge 42 with ``Y root took 1 edges at edge 42, expected 0``.
The checker stays outside signoff's mutant runs for the reason given in Input lanes.
