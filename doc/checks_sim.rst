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
