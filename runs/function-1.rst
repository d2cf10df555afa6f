function-1: bench and mutants on the RTL
========================================

``signoff run signoff/nsq_top.toml --only lock,design,bench,mutants`` ran first on the RTL of 8d23acc at order 4.
The ten bench runs passed (``bench_rail_gsps`` 15.0) and the mutants passed their bars, but left ten survivors::

    note: survivor 19 (all): rtl/nsq_tile_feed.sv:237: ... reset_next inverted in 'reset_next || tap_load_next[tap]'
    note: survivor 23 (all): rtl/nsq_engine_loop.sv:59: ... high_multiple[9] stuck at 0 in 'low_row[14:0] & high_row[14:0]'

Two were visible at the ports with the right stimulus, so the bench got directed tests:

* A history tap loaded one cycle early (survivor 19) changes the last code of the block before only when the tap
  changes at a round whose group A starts 64 cycles after the previous one. The cadence case now commits every set
  in turn and swings the taps between -100 and +100 at rounds 3 and 5 (edce17a). Cadence fails at output beat 122
  with the mutant in, for every tap 1 to 5 of every tile and slot.
* A dropped carry term of the first-tap adder (survivor 23) shows only when the previous error is 9 to 11, which
  needs a sample saturated well past the clip. The core-reset cases now use C_1 = -100 and dither 40 (49597bd), and
  reset_core fails at output beat 7 with the mutant in.

The other eight change nothing at the ports: clock-gate enables stuck on whose extra loads nothing reads, a test
enable stuck high while ``scan_en`` is 0, first-word and valid flags whose missed reset is rewritten before use,
and a sequencer bit that is always 0. Each mutated copy ran beside the original for 1.2 million cycles of random
legal and illegal traffic, commits and resets with no difference at the ports. That is simulation, not proof:
the checker's own equivalence step did not finish on a design of this size.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Mutants caught (bar 85%)
     - Control mutants caught (bar 70%)
     - Wall time
   * - first run, order 4
     - 8d23acc
     - pass, 10 survivors
     - pass
     - 15 min (machine loaded)
   * - clean-clone CI run, order 6
     - d7c38b8
     - 86.7%
     - 80.0%
     - 282 s in a 12.5 min CI run

Not run: coverage, gate-level simulation.
