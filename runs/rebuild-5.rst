rebuild-5: the top again, with its input lanes near the mean and the fitted wire RC
===================================================================================

The top from its RTL in a clean clone, with rebuild-4's tile build copied in, since the tile's files had not
changed (the tile's signoff ran again in the clone and gave ``SIGNOFF PASS``, 27 checks). The clone started
at 52134e3 and was pulled to b3727e6 before the tree stage; the commits between change the top's global-route
and ECO stages only. Then ``make top-gds`` and the signoff command on the top, 13 to 14 threads.

Two things went wrong with the run itself. The pull changed ``flow/top/top.mk`` under the running make, so
its global-route stage lacked the new ``TOP_SLEW_MARGIN_PCT`` and stopped; the script then started the final
steps, and two of them (``make handoff`` and ``make sims``) each rebuilt the top from the tree stage at once,
with two global routes and two detailed routes side by side for 20 minutes. The second was stopped; the
stages are deterministic, but the route took 118 minutes instead of about 63 and its log went to the
hand-off step's log.

The routed top before the ECO was also signed off on its own (``9_eco.odb`` taken as a copy of
``8_route.odb`` in a folder of its own), so that its figures came in while the ECO routed the top again.

Tree stage and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate)
     - rebuild-4
     - rebuild-5
   * - Input lane gates, registers from the flow's mean after the tree
     - +43.4 to +67.4 ps at SS
     - hung for +5 ps at SS and FF
   * - Port registers outside the flow's 35 ps window after the tree
     - 256 at SS
     - 5 at SS (worst -38.8 ps), none at FF
   * - Setup / hold after the tree's repair (ps)
     - -18.7 / +5.0
     - +7.2 / +5.0
   * - Hold buffers after the tree (scan-in, functional, both, port)
     - 100, 1,032, 25, 714 (1,871)
     - 91, 501, 28, 530 (1,150)
   * - Global route: overflow, setup, hold (ps)
     - 0, -43.8, -1.0
     - 0, +1.7, +13.8
   * - Hold buffers after global route
     - not counted
     - 273, 591, 94, 951 (1,909)
   * - Slew drivers sized at global route
     - -
     - 32 of 33, one slew miss left in the estimate
   * - Detailed route
     - 3,808 s, 0 markers
     - 0 markers (time not comparable, see above)

ECO
---

On the extracted routed top the ECO read setup +2.4 ps, hold -4.8 ps on one scan path (into
``u_in_stage/g_input_lane[3].lane[5]`` SI) and 114 slew misses. It added 20 buffers on 29 nets, sized 2 of the
10 drivers that repair_design left (8 stayed over), swapped 8 cells to LVT for hold and 16 to SLVT for setup,
and put two delay cells in front of the two hold endpoints under 5 ps (-4.8 to +6.9 ps and +2.9 to +15.9 ps).
65 nets sat on changed cells, so every signal wire was removed and the top routed again from its global route.
The stage took 5,070 s to its database on 9 cores (the rest served the signoff run before the ECO), and the
router left no marker. On its own extraction after the route the flow read:

.. code-block:: none

   worst slack max 16.2     (setup at SS, ps)
   worst slack min 4.3      (hold at FF, ps)
   eco: 4 slew and 0 capacitance misses after
   u_feed/_08230_/Y    320.00  365.04  -45.04 (VIOLATED)

Signoff before the ECO
----------------------

``SIGNOFF OPEN``, 25 checks passed (DRC, LVS, IR drop, power, grid, bench, gate-level simulation, mutants,
equivalence, crossings, levels and goals among them). Open:

.. code-block:: none

   slack | setup/func/SS: -0.015188 ns, in_data[143] to u_in_stage/g_input_lane[1].lane[39]$_SDFF_PN0_/D;
           15 of 16747 endpoints miss
   slack | hold/func/FF and hold/shift/FF: -0.004786 ns, u_in_stage/g_input_lane[1].lane[119]$_SDFF_PN0_/QN
           to u_in_stage/g_input_lane[3].lane[5]$_SDFF_PN0_/SI; 1 endpoint
   clocks | port_skew/func/SS/clk_core: 0.046503 ns (at most 0.04444), u_in_stage/g_input_lane[2].lane[94]
            at 0.7607, mean 0.7142; 9 of 791 port registers over (TT 46.0 ps, 11; FF 46.4 ps, 14)
   electrical | slew/func/SS: 65 pins over; worst wire1406/A 0.4269 ns (TT 43 pins, FF 87 pins)

Against rebuild-4 the setup miss fell from -72.9 to -15.2 ps (273 to 15 endpoints), the port skew from 73.8 to
46.5 ps (264 to 9 registers) and the slew misses at SS from 133 to 65.

Signoff after the ECO
---------------------

The signoff command on the final top of the make chain (after the ECO), 12 jobs, 2,400 s: ``SIGNOFF OPEN``,
25 checks passed; open are slack, clocks, electrical and record.

.. code-block:: none

   slack | setup/func/SS: -0.001431 ns, in_data[360] to u_in_stage/g_input_lane[1].lane[88]$_SDFF_PN0_/D;
           3 of 16747 endpoints miss, by 0.002749 ns in all; hold passes in both modes at both corners
   electrical | slew/func/SS: 4 pins over; worst u_feed/_08230_/Y 0.365 ns, u_feed/_14840_/Y 0.3307 ns
   electrical | slew/func/TT and FF: 1 pin over; output4861/A 0.323 ns at TT, 0.3207 ns at FF
   clocks | port_skew/func/SS/clk_core: 0.044733 ns (at most 0.04444), u_in_stage/g_input_lane[2].lane[94]
            at 0.759, mean 0.7142; 3 of 791 port registers over (TT 0.045052 ns, 3; FF 0.04505 ns, 5)

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - rebuild-4
     - rebuild-5 before its ECO
     - rebuild-5 after its ECO
   * - Setup at SS
     - -72.9 ps, 273 endpoints
     - -15.2 ps, 15 endpoints
     - -1.4 ps, 3 endpoints
   * - Hold at FF
     - -8.7 ps, 1 endpoint
     - -4.8 ps, 1 endpoint
     - passes
   * - Slew pins over 320 ps at SS / TT / FF
     - 133 / 83 / 86
     - 65 / 43 / 87
     - 4 / 1 / 1
   * - Port skew at SS (limit 44.4 ps)
     - 73.8 ps, 264 registers
     - 46.5 ps, 9 registers
     - 44.7 ps, 3 registers (TT 45.1 ps, FF 45.05 ps)

The routed top before the ECO is ``nsq_top_rebuild5_routed.png`` (``make top-routed-picture`` on its GDS).

Causes of what is left
----------------------

* **Port skew, input lane 2.** The late-gate step hung lane 2's gate on a tap 125 um away
  (``delaynet_103_clk_core``), where the placement estimate put its registers 2.2 ps from the target at SS
  and 3.5 ps at FF. Signoff reads them 46.5 ps after its mean. The step weighs the tap's distance at only
  0.05 ps a micron, so a long tap wire, whose estimate is least sure, wins on a few ps of estimated error.
  The routed length of that wire was not measured. The next change is to keep the tap near the gate and to
  aim the input lanes below the mean rather than 5 ps above it.
* **Setup on the input lanes.** Each input path still carries four HB4 delay cells (``hold9803``,
  ``hold6025``, ``hold6026``, ``hold6027`` on ``in_data[143]``, 285 ps at SS) that hold repair put in at FF.
  ``in_data`` has a hold budget of 0 ps and a setup budget of 445 ps against the mean, so the lanes pay the
  5% derates on two separate branches of the tree at both corners, and a delay cell is about three times
  slower at SS than at FF. A register clocked earlier by x loses x of setup but needs about x less delay at
  FF, which returns about 3x at SS, so the input lanes are better a little before the mean than after it.
* **Slew.** 65 pins at SS before the ECO: the input of repair buffers on long nets (``wire1406/A``, 426.9
  ps), scan inputs in ``u_collect``, loads of a high-fanout net in ``u_in_stage`` at FF, and the feed nets
  whose drivers were sized. In the ECO, 8 of 10 drivers left by repair_design could not be sized to fit,
  since their far loads stay over the limit on the wire's own resistance with the largest drive.

Own checks before the ECO
-------------------------

``make checks`` and ``make sims`` ran in the same folder as the signoff of the top before its ECO.

* Utilization (57.4%), channels, keep-out, SLVT (design 10.6%) and gated flops (design 95.7%) pass.
* Flat timing fails on the same two paths as signoff: setup -17.3 ps at SS on the input lanes and hold -5.9
  ps at FF in the functional mode. TT and the shift mode at SS pass. Every path across the tile boundary
  passes in each mode and corner that ran (hold +7.5 ps at FF, rebuild-4: -0.4 ps).
* Scan shift (tile 8 chains, top on the final netlists), the four-state reset simulations and the input
  lane checks pass, and each of their bad inputs fails as it must.

Not run or not checked
----------------------

* ``make power`` ran on the final top after the ECO (with the RTL of b3727e6, before the feed's zero load):
  workload 143.755 mW, idle 12.947 mW (9.0%), one polarization off 86.819 mW (60.4%, against 60%). No
  breakdown was run on it.
* ``make handoff`` wrote every view of both levels from the final top and read all of them back (40
  read-backs passed).
* ``make checks`` ran again on the final top after the ECO: utilization, channels, keep-out, SLVT and gated
  flops pass; flat timing fails on setup at SS alone (-3.3 ps on the input lane paths), and the functional
  mode at FF and TT and the shift mode at SS, FF and TT pass, with every path across the tile boundary (hold
  +7.4 ps at FF).
* The simulations ran on the top before its ECO, not after it.
* The two processes that built the same stages for 20 minutes were deterministic copies, but their logs
  overwrote each other; the global route's figures above were read from the surviving lines.
