rebuild-10: the top with the register-file mend and the SRAM check derate
=========================================================================

A clean clone of main ran one ``make signoff`` on this machine (15 cores, 47 GB):

.. code-block:: none

   make signoff NUM_CORES=13 TOP_THREADS=13 TOP_CPUS=0-12 TILE_SIGNOFF_JOBS=2 SIGNOFF_JOBS=6 CHECKS_THREADS=4 \
     SIMS_THREADS=4 HANDOFF_THREADS=3 HANDOFF_JOBS=4 SIGNOFF_RELEASE=1

The clone started at ffb7cdb and was moved forward while the tile's stages ran: to 2ae6d50 (the mend of the held
set's gate in ``rtl/nsq_regs.sv`` and the ``-cell_check`` derates in both top SDCs) before the top's synthesis, to
9836791 (documents) and to a876b97 (the commit-reset bench, ``make/sims.mk`` and ``signoff/nsq_top.toml``) during
the top's detailed route. None of these commits touches a file that the tile's stages read, and the top was
synthesized from 2ae6d50's RTL, so the layout is a876b97's. The tile took 40 minutes, the top's flow 3 h 2 min
(placement 13 min, tree stage 13, global route 9, detailed route 65, ECO 70, final 7) and the final steps 80 min.

Layout
------

The tree stage split 22 slow clock nets and moved 17 drivers to their loads. Its port window read +36.0 ps at SS on
one of 793 port registers (the flow's window is 35.0 ps) and +20.1 ps at FF. Global route had no overflow (setup
+2.0 ps, hold +13.7 ps), detailed route and the ECO's reroute left 0 markers, and the ECO added 3 delay cells.

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS nsq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nsq_top (not signed off): 23 passed; failed: drc, lvs, electrical, levels, record; open: mutants, clocks
   fail slew/func/SS: 1 pins over; worst wire1282/A 0.326 ns (at most 0.32)
   fail port_skew/func/SS/clk_core: 0.049675 ns (at most 0.04444), u_in_stage/g_input_lane[2].lane[88]$_SDFF_PN0_/CLK at 0.6554, mean 0.6058; 27 of 793 port registers over
   fail port_skew/func/TT/clk_core: 0.044533 ns (at most 0.04444) ... 3 of 793 port registers over
   fail pending/*: nothing fails under the pending row nsq_top:drc: remove the row
   fail pending/*: nothing fails under the pending row nsq_top:lvs: remove the row
   fail nsq_tile: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 105.74, recorded as 159.88 (within 3.2)

The release runs of both levels gave the same verdicts, with mutants and clocks failing instead of open.

* drc and lvs pass on the GDS with the tile's own cells renamed, so their pending rows go.
* Clock slew passes. Port skew misses by 5.2 ps at SS. The late registers are input lane 2's, behind the lane gate
  that the tree stage's window placed 36.0 ps from the mean, and the extracted tree adds about 14 ps more.
* One pin misses the slew limit by 6 ps at SS (``wire1282/A``). The ECO judges slew before its full reroute and
  does not repair after it (listed in the specification's known weaknesses).
* levels: the tile's signoff read ``6_final.gds``, while the top merges ``nsq_tile.gds``. be43a97 points the tile's
  configuration at ``nsq_tile.gds``. ``make tile-signoff`` on this build then gave SIGNOFF PASS (28 passed), and
  ``signoff run signoff/nsq_top.toml --only levels`` in its own folder passed.
* record: the top's power reference row (159.88 mW) came from a run with ``--only power``. ``signoff run --record
  --only bench,power`` on this build gives 159.88 mW again, against the full run's 105.74 mW, so the row can be
  renewed only by a full ``--record`` run, which was not run. It stays listed in ``signoff/pending``.
* mutants: signoff 1.6d still does not try its no-output proof on the top ("the design is too large"), 24 of 30.

Timing and the SRAM checks
--------------------------

Setup is +18.1 ps at SS (``u_in_stage/g_input_lane[2].lane_gate`` enable from ``in_valid``) and hold +4.3 ps at FF
in shift mode (a scan input of ``u_in_stage``). The SRAM checks now carry the SDC's 10%: signoff's effective SDC
holds ``set_timing_derate -cell_check -early 1.1`` and ``-late 1.1`` on ``fakeregfile_128x64``, its FF report
shows ``0.0550 library hold time`` on ``u_input_bank[0]/ram``, and the worst SRAM input meets hold with +6.6 ps
at FF.

Own checks
----------

``make checks`` (flat timing in all six sessions), ``make sims`` (the commit-reset bench passes at
``+second_commit=2`` and ``3`` and its bad input fails at output beat 56), ``make power`` and ``make handoff``
passed. Power on the final netlists and SPEF, in mW at TT:

.. list-table::
   :header-rows: 1

   * - Run
     - Total
     - Ratio
   * - workload
     - 134.099
     - 100.0%
   * - idle
     - 7.592
     - 5.7%
   * - one_pol
     - 73.589
     - 54.9%

Not run on this build: an ECO for the slew pin and the port skew, ``make handoff-bad``, ``make cell-table`` and
``make hold-classes``.

The routed top, drawn from this build's GDS by ``make top-routed-picture``:

.. image:: nsq_top_rebuild10_routed.png
