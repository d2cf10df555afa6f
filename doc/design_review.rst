========================
Wharfe-NSQ design review
========================

The plan was reviewed before any design work by reviewers who had no part in it and who worked
from the requirements and the plan alone. Each finding below came with a failing case, and the
specification carries every fix. Cases R2-1 to R2-4 were found later, after the first round, and
changed the reset, reload, output and overrun rules. They are held to the same standard. Case
R3-1 came from the four-state reset simulation of the netlists, and its fix changed the commit
crossing, so the change was reviewed in the same way. That review gave R3-2 and R3-3. Two power
changes to the clocking were reviewed the same way: the zero load of the feed's capture lanes (no
fault found) and a root gate per polarization in the tile, which gave R4-1. The root gates came back in
the form that R4-1 asks for, and that form was reviewed again from the requirements and the changed plan,
one reviewer on resets and mode changes and one on ordinary operation, clocking and budgets. That round
gave R5-1 to R5-7. Every one was a fault of the plan's text, and the RTL already behaved as the fixed text
says. The top's gates per polarization, select copies, collect reload flag and new register gates were reviewed in
the same way, which gave R6-1 to R6-4. A side-by-side run of main's RTL against release 1.0.1's at the ports
(``tb/mutants/sbs_tb.sv``, seeds 1 to 4, 200,000 cycles each, 1,478 commits of random sets with rail enables
changing in mid-traffic, 23 core and 32 cfg resets) showed no difference, so these too are faults of the text.

Testbench runs are named by their plusargs (workload, idle, one_pol, swap, cadence, overrun,
regs, reset_core, reset_cfg, reset_both, reset_random). The last column says whether the covering
test or run has been run.

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 24 24 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A core reset in mid-traffic closes the tile's root gate and the slot and rail gates about
       one cycle after it asserts, before it reaches the gated flops. LFSRs, counters, partial
       sums and packers keep old state, and every later beat differs from the model.
     - serious
     - Every gate enable is forced on while its domain is in reset. The tile's reset register
       and root-gate enable flop are on the ungated clock. The minimum core reset length is
       derived from the chain.
     - reset_core (reset while the gates are closed, compared with the model), reset_random,
       gate-level runs from random starts, the four-state reset simulation
     - reset_core passes (bench of 2d917a8). Gate-level runs from three random starts and from all
       ones pass on the tile's synthesized and routed netlists (tile-signoff-1). The four-state
       reset simulation passes on the RTL, on the RTL top with the routed tile, and on the
       synthesized top with the routed tile. On the routed top (top-route-3), signoff's gate-level
       runs from three random starts and from all ones pass on the top's synthesized and final
       netlists, and the four-state reset simulation passes with the routed tile in both orders.
   * - DR-2
     - Rails YI and YQ are off and a commit turning them on lands after beat 56R+10. The input
       stage ungates from that beat, but block 16R+2 mixes frozen and live samples, and the
       output stage applies the new enable to old codes.
     - serious
     - A new set takes effect at a round boundary, stage by stage. The input stage switches at
       beat 56R-1 with both sets' lanes on, the engines latch at their block's first word, and
       the tiles code disabled rails with 8.
     - swap (coefficient and rail enable changes in mid-traffic, beat by beat against the model)
     - swap passes (bench of 2d917a8).
   * - DR-3
     - A commit written during a core reset, or within two core cycles of its end, is never
       seen, or is reloaded without a qualifier and mixes old and new coefficients. An
       event-based commit done never returns.
     - serious
     - The capture flag resets to the inverse of the synchronized toggle, so every core reset
       ends with a reload, and a racing commit is captured again. Commit done is the equality of
       the two toggles.
     - regs (commit during a core reset, access in the first cycle after each reset),
       reset_core, reset_cfg
     - regs, reset_core and reset_cfg pass (bench of 2d917a8, which follows the reset rule of R3-3).
   * - DR-4
     - At SS the shortest engine loop of the plan, 17 levels after the error register, needs
       about 954 ps in LVT against 888.8 ps.
     - serious
     - Levels are budgeted from the Liberty, about 18 SLVT levels. Radix-8 recoding with 3C_1
       formed at settings load, the rounding offset in the partial sum, the block-start clear in
       the clip mux, and SLVT loop cells from synthesis.
     - tile placement timing (loop reported, scan, gates, OCV and uncertainty in), SLVT share
       script
     - tile-signoff-1: worst setup slack +11.3 ps with extracted parasitics, scan, gates, 5% OCV and
       uncertainty, in both modes. SLVT is 9.4% of the tile's cells and 10.4% of the design's
       (checks-slvt).
   * - DR-5
     - The SRAM view asks 50 ps of hold on every input at every corner. A flop beside the bank
       switches in about 31 ps at FF, so about 1,000 inputs fail hold by about 27 ps. The 10%
       derate understates the read at SS.
     - moderate
     - The SRAM clock pins get their own branch, 40 to 80 ps early. The read is budgeted at
       327 ps and marked as an estimate.
     - top placement timing (hold at FF, read path in the setup report)
     - closed. In the whole signoff run of rebuild-3 the SRAM inputs meet hold at FF with
       +4.2 ps at the least (``u_input_bank[0]`` wdata_in[0]), and the read path has +510.9 ps at
       SS on the typical-only view, an estimate.
   * - DR-6
     - Tile flops ahead of the root gate and behind two gate levels differ by about 250 ps of
       insertion delay at SS, so either the gated inputs or the ungated outputs fail hold at FF.
     - moderate
     - Every tile port register sits behind the same gates at one tree depth, and the top tree
       is balanced to that one insertion delay.
     - tile clock check on the port registers, flat timing across the hierarchy at FF
     - tile-signoff-1: the 354 port registers lie within 23.3 ps of their mean at SS (limit 44.4
       ps), and the slow view gives one insertion delay of 348 ps. Flat timing of rebuild-3 at
       FF: every path across the tile boundary meets hold (+12.0 ps at the least) and setup.
   * - DR-7
     - The platform's model of ``fakeregfile_128x64`` is single-port, ORs each write into the
       old word and drives X when idle, so beat 128 would be ORed onto beat 0.
     - moderate
     - ``nsq_sram_2p`` carries the project's own two-port model with the Liberty pin names, plain
       overwrite and held read data, in RTL and netlist simulation.
     - workload (wraps both rings several times), gate-level runs
     - workload passes (bench of 2d917a8), and the tile's gate-level runs pass with the project's
       SRAM model (tile-signoff-1).
   * - DR-8
     - With two transport stages to far tiles and one to near ones, slots 6 and 1 both map to
       bank 1 at word position 0 of round 0, and a commit in that cycle splits a group across
       two sets.
     - minor
     - Every tile has the same stage count on feed, code and coefficient paths, with padding for
       near tiles. Group B's words take one more register, inside the tile.
     - testbench assertions in every run (``feed_first`` in one cycle at all tiles, one access
       per bank port per cycle), ``model/check_banks.py``
     - bank check passes, 0 conflicts, seen to fail on three wrong mappings. The RTL
       assertions held in every bench run of a3f5195.
   * - DR-9
     - At five beats in six a group can start exactly 64 cycles after its previous start, so a
       busy test at 64 flags legal input. Dither summed ahead of a block's first sample would
       use the old amplitude.
     - moderate
     - Overrun is a spacing below 64. Settings travel with the samples, and each stage uses the
       set of the sample it works on.
     - cadence (worst-case start alignment, irregular cadences, both latency bounds), swap
       (commit between two groups), ``model/check_latency.py``
     - cadence and swap pass (bench of a3f5195). The latency check passes at the RTL's depths
       (K_min 94).
   * - DR-10
     - With ``in_valid`` high every cycle after reset, groups overrun and unwritten memory words
       reach ``out_data`` as X.
     - minor
     - After an overrun every lane carries code 8 until a core reset.
     - overrun (code 8 and no X)
     - overrun passes (bench of a3f5195).
   * - DR-11
     - ``in_valid`` arrives with ``in_data`` 445 ps into the cycle, so the 513 input flops cannot
       use an enable decoded a cycle early.
     - minor
     - The input register stage is gated straight from ``in_valid`` with about 300 ps for the
       enable path, and the idle run keeps ``in_data`` changing.
     - top placement timing (func setup of that path), gated-flop count, idle
     - The flop count by checks-gating in rebuild-3 gives 98.1% of the tile's flops, 90.1% of
       the top's and 95.7% of the design's behind gates. idle passes (bench of 2739010).
   * - DR-12
     - At order 6 each tile grows by about 12%, and the tiles then exceed the die height or reach
       the keep-out.
     - minor
     - The outline is derived from the first synthesis at the chosen order (about 430 by
       215 um at order 6).
     - floorplan derivation in the specification, floorplan check
     - The outline is 453.6 by 226.8 um after the spine was widened to 45 um (top-route-1 and top-
       route-2), and the floorplan check passes.
   * - R2-1
     - A cfg reset asserted close to a ``clk_cfg`` edge reaches some synchronous-reset flops of
       the held set before the edge and others after it. A commit of S in flight is then captured
       half cleared, and the core runs a mix of S and the defaults.
     - serious
     - ``nsq_reset_sync`` has two plain flops after its two asynchronous-clear flops, so
       assertion is synchronous. The held set then changes only on a ``clk_cfg`` edge, after the
       capture of S.
     - reset_cfg (cfg reset asserted in each phase of ``clk_cfg`` during traffic with S
       committed, never a mix of S and the defaults), reset_random
     - reset_cfg passes (bench of a3f5195).
   * - R2-2
     - The reload at the end of a core reset samples the held set with no qualifier. A commit
       performed just before the reload ends gives round 0 a mixed set.
     - serious
     - ``in_valid`` is ignored until four cycles after the reload, and a capture through the
       synchronizer in that window replaces round 0's set.
     - reset_core (a commit in each cycle around the end of a core reset, round 0 whole with
       either set)
     - reset_core passes (bench of a3f5195). A COMMIT waits while a core reset is in progress,
       so no capture through the port can land between edges n+4 and n+8, and the run checks
       both outcomes it can reach (the new set in round 0, or from round 1).
   * - R2-3
     - The DAC code of a disabled rail was undefined, both during a round with the rail off
       and after a core reset.
     - moderate
     - The tiles write code 8 into the disabled rail's lanes, so it appears from output beat 56R
       of the round, and ``out_data`` is all code 8 after a core reset.
     - one_pol (code 8 on the disabled lanes, and after a reset with the rail disabled)
     - one_pol passes (bench of a3f5195).
   * - R2-4
     - Input with runs of six valids, spaced so that every group start stays 64 or more cycles
       after the previous one, passes the spacing check. Output beats are then read before they
       are written, and wrong codes leave with no overrun.
     - moderate
     - Six consecutive accepted valids set overrun, and code 8 is sent from the output beat
       paired with the sixth.
     - overrun (that sequence, then code 8 on every lane)
     - overrun passes (bench of a3f5195).
   * - R3-1
     - A four-state simulation of the placed netlists, with both resets at their minimum length,
       leaves ``cfg_ack``, STATUS and ``out_data`` unknown for good. During a cfg reset the request
       toggle took the inverse of the synchronized acknowledge, and during a core reset the
       capture flag took the inverse of the synchronized toggle, a loop of six flops with two
       inversions and no constant.
     - moderate
     - The toggle is cleared on the first edge of a cfg reset and is 1 on every later edge, so the
       crossing has a constant on both sides while both resets are active.
     - the four-state reset simulation on the netlists (``make sims-reset-gates``), reset_cfg,
       reset_both
     - The four-state reset simulation passes on the RTL and on the synthesized top with the routed
       tile (RTL of 2d917a8). reset_cfg and reset_both pass (bench of f345df7).
   * - R3-2
     - Reviewed change of R3-1, first form (toggle held at 0 in a cfg reset and flipped once on the
       first edge after it). Both resets asserted, the cfg reset released first: the toggle flips
       while the core is still in reset, commit done reads 1 for one ``clk_cfg`` edge, and a
       ``COMMIT`` is served there.
     - moderate
     - Nothing flips after the reset. The defaults are committed by the flip to 1 on the second
       edge of the reset.
     - reset_both, regs
     - reset_both and regs pass (bench of f345df7).
   * - R3-3
     - Reviewed change of R3-1, present since the first RTL. With the toggle already at its reset
       value, a cfg reset changes the held set with no toggle flip. If that edge falls inside the
       core's reload window at the end of a core reset, round 0 runs with a mix of the old set and
       the defaults that no later capture corrects before beat 55.
     - serious
     - The held set changes only together with a toggle flip: on the first edge of the reset
       the toggle clears and the held set stays, on later edges the toggle is 1 and the held set
       is the defaults.
     - reset_both, reset_cfg (capture window of the defaults), the four-state reset simulation
     - reset_both and reset_cfg pass (bench of f345df7), and the four-state reset simulation passes.

   * - R4-1
     - Reviewed change, a root gate per polarization in the tile below which the lane and engine
       gate enables are clocked. With a polarization off since the last reset, those enable flops
       take no edge before the next tile reset, so they cannot be on in its first cycle. The plan
       put the roots open in the reset cycles (Power management) and one cycle later (Minimum
       reset lengths). Under either reading an enable stays on after the reset, and slot B's Y
       LFSRs step from S_0 to S_1 on the first edge of the Y root, so every Y block of slot B
       takes the wrong dither.
     - serious
     - The change was withdrawn from the plan and the RTL. To return, every root and lower gate
       enable takes the tile's ``rst_core_n`` pin rather than the tile's reset register, with the
       roots open in exactly the reset cycles and the lower enables one cycle later, and Minimum
       reset lengths is counted again.
     - The root-gate checker (``make sims-roots``), whose one-tile bench runs round 0 after each core
       reset with Y off or on and round 1 with every rail on, and checks every LFSR against S_m
       before each sample, and its bad inputs (``make sims-roots-bad``)
     - The change returned in dccac1a with every enable flop on ``clk_core`` loading the pin, so the
       lower gates open in the reset cycles themselves. sims-roots passes, and sims-roots-bad fails
       on all four copies, the one opened by a word in the last reset cycle with S_1 for S_0.
       Tile-roots (the tile to its final database, with release 1.0.1's top) gives one_pol 58.1%.
       The top-level pol_return bench (``make sims-pol-return``, and an extra bench of signoff's
       coverage and mutant runs) checks slot B's Y codes against the S_0 seeds at reset lengths of
       32 and 64 cycles. It passes on the RTL with the polarization roots and fails at output beat 84
       on a copy whose slot B Y lane enables sit under the Y root and load the reset register.
   * - R5-1
     - Reviewed change, polarization roots. The plan gave one enable rule for every root: a root
       passes an edge exactly when one of its lower gates does. The shared root's lower gates are
       now only the tap gates, so after the last tap edge of a block its own flops (code count and
       halves) take no edge, and word 13 of slot B's block leaves late or not at all when the input
       pauses after a round.
     - serious (as written)
     - The plan states the shared root's own enable: a word at the pins outside reset or the slot's
       busy term, until one edge after the last code half. The RTL has had that busy term since the
       first tile RTL.
     - every run of the testbench (pauses in cadence and idle), sims-roots
     - Plan fixed (a58186c). The bench passes on the RTL with the polarization roots (signoff
       design,bench at both levels, tile-roots).
   * - R5-2
     - The reset synchronizer's first plain flop can resolve late when the pin falls in its setup
       window, so assertion reaches the domain on the third edge, not within two. A STATUS read 26.2
       cycles after a core reset asserts can still show overrun 1, against the interface's 26, and a
       request sampled on the third ``clk_cfg`` edge of a cfg reset can be served.
     - moderate
     - Every reset count takes two or three edges. The register port needs 27 cycles, the deepest
       tile flop 6 + T_r edges, and 32 cycles keep a margin of 5 with room for T_r up to 26. The
       interface gives 27 cycles and the third or fourth ``clk_cfg`` edge. The minimum lengths
       (32 and 8 cycles) stand.
     - the reset arithmetic in the specification, section Minimum reset lengths. No simulation
       models metastability.
     - Plan and interface fixed (a58186c). This was so before the change.
   * - R5-3
     - The plan said that a word in the tile's last reset cycle opens no lane or root, but its rule
       for an enable flop (the pin or the decode) leaves the decode open in that cycle, since the pin
       is already high.
     - minor
     - The plan states that every decode of a word at the pins is masked by the tile's reset
       register, as the RTL does.
     - sims-roots (the one-tile bench puts words into the last reset cycle) and its bad copy
       ``word``, which fails with an LFSR at S_1 where S_0 is due
     - Plan fixed (a58186c). sims-roots passes and sims-roots-bad fails as stated (tile-roots).
   * - R5-4
     - The plan kept one insertion delay at the tile's ports by the staging and code registers
       alone, but the reset register and the ungated enable flops also capture tile inputs
       (``rst_core_n``, ``feed_valid``, ``feed_slot``, ``feed_first``, ``coef_rail_en``), one gate
       stage earlier unless the tree is balanced.
     - minor
     - The plan names them as port registers on the ungated clock, balanced by the tree builder to
       the gated port registers' latency, with signoff's port-skew check on all of them.
     - signoff's clocks check at the tile (port skew over every port register)
     - Plan fixed (a58186c). Tile-roots: port skew 29.0 ps over 358 registers against 44.4 ps.
   * - R5-5
     - The plan said a valid flag changes only at an edge where its rail's lane or engine gate is
       open. That covers a flag's rise. If the root did not pass the edge after its last gate edge,
       slot B's last Y flag would stay set with Y off, and the code stage would show a frozen code in
       place of 8.
     - minor (as written)
     - The plan states that each flag's next value is a term of its rail's engine enable and of its
       root's enable, so the root also passes the edge at which the flag falls, as the RTL does.
     - one_pol, swap and rail_off (code 8 in a disabled rail's lanes, beat by beat), sims-roots
     - Plan fixed (a58186c). The bench passes on the RTL with the polarization roots.
   * - R5-6
     - The plan does not say which copy of the settings the last samples of a block read once the
       next block's first word has loaded the slot's settings register. With one copy, samples 62
       and 63 of every block would take the next set whenever a commit changes it.
     - minor (no fault of the change)
     - None in the RTL. The specification already has every stage use the set of the samples it
       works on (section Settings), and the RTL loads each tap's coefficients as the block's first
       sample reaches that tap's stage.
     - workload (its extremes part changes the set at rounds whose groups start 64 cycles after the
       ones before, every beat against the model), swap
     - workload and swap pass on the RTL with the polarization roots (signoff bench, tile-roots).
   * - R5-7
     - The plan gave the whole of the 1.613 mW tree between the gates and the 3.967 mW shared tree
       below them as the reason for the change, but with Y off only the Y roots' branches stop. The
       shared root, the tap gates and every enable flop keep running.
     - minor
     - The plan quotes the measured saving: with the polarization roots and release 1.0.1's top the
       two rows fall to 1.083 and 3.057 mW, and one_pol from 85.676 to 83.311 mW.
     - make power and make power-breakdown on tile-roots
     - Plan fixed (a58186c). The ratio is 58.1% on tile-roots, against 57.0% aimed for.

   * - R6-1
     - Reviewed change, the collect's reload flag. The plan said a rail's collect lanes load one first word after
       it leaves use and then hold. At full rate with Y turned off at round R, words 5 to 7 of group A of round R
       are written after group B of round R-1's last Y word and before the next first word, so the Y field of 24
       stored words holds round R-1's codes where code 8 is due.
     - serious (as written)
     - The plan states that such words can be stored with the older code and that the output stage never shows
       them, because it loads a rail's output lanes only in rounds that enable the rail and on each round's
       first beat (R6-2).
     - swap (the rail_off case, rails off and on at round boundaries), the side-by-side run above
     - Plan fixed. Both runs show no difference at the ports.
   * - R6-2
     - The plan said the output stage applies no settings, yet gives it a gate per polarization and a rotation
       copy. Under that reading its Y gate opens on every beat and the claimed saving is not there, and under a
       reading with a held Y lane and no load rule ``out_data`` keeps stale Y codes after Y turns off.
     - serious (as written)
     - The plan states the output stage's lane rule as built: the sequencer's emission lanes, from the set of the
       output round, plus every round's first beat and every beat after an overrun.
     - swap, overrun, the side-by-side run above
     - Plan fixed. The rule has been in the RTL since release 1.0.1 (out stage ``carry_lanes``).
   * - R6-3
     - The plan does not name the flop that gives the top's polarization and lane gates their forced-on term in
       reset, and the collect's polarization enable flops have no stated reset value while its lane enables reset
       to 1, so under one reading lane gates are enabled under a closed polarization gate in the first cycle
       after a reset.
     - minor
     - Open: the specification is to name the flop and the reset values as built. ``make sims-gates`` checks in
       six runs, reset_core and reset_both among them, that no lane gate opens under a closed one.
     - sims-gates
     - sims-gates passes on main's RTL.
   * - R6-4
     - The plan does not say on which edge each per-polarization select copy loads. A copy loaded with the lanes
       it steers, rather than one stage earlier, would be one load late whenever its polarization returns.
     - minor
     - Open: the specification is to give each copy's load edge. The output stage's copy loads with its SRAM
       stage's lanes, one stage ahead of the capture lanes it steers. The other copies were judged by runs only.
     - workload, swap and the side-by-side run above (a late copy fails at full load)
     - The bench and the side-by-side run pass on main's RTL.

Checked and held
================

* The input and output bank mappings. The exhaustive check finds no conflict in 544 input and
  480 output access sets, and the proofs are in *Wharfe-NSQ specification*, section
  Corner-turn and reassembly memories.
* The start spacing of at least 64 cycles for legal input, derived in the specification, section
  Block schedule.
* The latency bounds, 24 + n_min <= K <= 128, derived in the specification, section Latency.
  At the RTL's depths K_min is 94, so K = 100 holds with 8 cycles of slack.
* The sustained 15 GS/s per rail. The workload run measures 15.0 GS/s per rail (bench of
  a3f5195).
* Port budgets, pin counts per edge and spine tracks against bus wires (about 66% use on M4 and
  M6) were estimates at the plan. Since then signoff's sdc and clocks checks have judged the port
  budgets at both levels (the top misses its port skew on two registers, top-route-3), the spine
  routed with no overflow and no router marker (top-route-3), the gated-flop share is 89.0% at the
  top and 95.3% for the design (top-route-2), and the power ratios on the routed netlists are
  8.7% idle and 60.7% with one polarization off (top-route-3), over the limit.
