power-breakdown-1: where the power goes with polarization Y off
=================================================================

In rebuild-3 (2739010) standard-cell power with polarization Y disabled is 89.142 mW against 146.871 mW at full
load, 60.7%, and the specification allows 60%. The run must lose at least 1.02 mW of one_pol power, at unchanged
full load, to pass. We broke the three power runs of rebuild-3 down by unit, by clock-tree level and by polarization
to find what still toggles for Y.

What was run
------------

``make power-breakdown`` (``scripts/power_breakdown.tcl`` at 129a9e1) read the final netlists and SPEF of both
levels and the workload, one_pol and idle traces that ``make power`` of rebuild-3 wrote. The files were copied from
the rebuild-3 build folder into ours and checked against its checksum stamp. The simulations were not run again, so
make was given ``-o`` for the three traces:

.. code-block:: none

   make power-breakdown -o build/power/final/workload.vcd -o build/power/final/one_pol.vcd \
     -o build/power/final/idle.vcd

One OpenSTA process (one thread) read the design once and the three traces in turn, in 385 s. Every one of the
728,631 pins was annotated from each trace, and each table adds up to the figures of ``make power``:

.. code-block:: none

   workload: standard cells   146.871 mW in report_power; tree and gates    40.446 mW, clock group    40.446 mW
   one_pol: standard cells    89.142 mW in report_power; tree and gates    28.323 mW, clock group    28.323 mW
   idle: standard cells    12.613 mW in report_power; tree and gates     9.714 mW, clock group     9.714 mW
   PASS power breakdown: every table adds up to report_power

The classes come from the netlist, not from lists. The clock tree is traced from each clock source through
buffers, inverters and gates (cells whose input is a Liberty clock pin) to the register clock pins. A unit is an
RTL instance that holds registers or an SRAM, and a cell that the flow added (tree buffers, hold buffers, tie
cells) goes to the unit of its loads. A cell inside a generate block over the rails takes that rail, a register
outside one takes the rail of its clock gate, and every other cell takes the rails of its loads. Hold buffers are
the cells named ``hold*`` and are classed by the pins at the end of their chain.

Where the power goes
--------------------

Power in mW at TT, standard cells only, from the levels table of the report:

.. list-table::
   :header-rows: 1

   * - Level
     - workload
     - one_pol
     - idle
     - one_pol / workload
   * - tiles: tree above the gates and to ungated registers
     - 3.992
     - 3.992
     - 3.992
     - 100%
   * - tiles: tree between the root gate and the slot and rail gates
     - 1.401
     - 1.401
     - 0.001
     - 100%
   * - tiles: gates and tree below them
     - 18.168
     - 10.959
     - 0.068
     - 60%
   * - tiles: registers
     - 25.838
     - 14.450
     - 0.485
     - 56%
   * - tiles: hold buffers
     - 2.780
     - 1.435
     - 0.014
     - 52%
   * - tiles: other logic
     - 47.999
     - 25.289
     - 0.407
     - 53%
   * - top: tree above the gates and to ungated registers
     - 5.436
     - 5.436
     - 5.436
     - 100%
   * - top: gates and tree below them
     - 11.448
     - 6.535
     - 0.218
     - 57%
   * - top: registers
     - 14.757
     - 8.469
     - 1.035
     - 57%
   * - top: hold buffers
     - 2.521
     - 1.759
     - 0.636
     - 70%
   * - top: other logic
     - 12.533
     - 9.419
     - 0.322
     - 75%
   * - total
     - 146.875
     - 89.145
     - 12.614
     - 60.7%

By polarization the one_pol run keeps X whole (59.813 mW against 60.158 mW at full load), spends 5.217 mW on cells
that serve Y alone, and runs the shared cells at 90% of their full-load power (24.115 against 26.753 mW). Both the Y
remainder and the shared cells matter: with Y at zero the ratio would be 57.1%. The tree above the first gates of
both levels costs 9.4 mW in every run, which alone puts 6.4 points into the one_pol ratio.

The Y engines and dithers are nearly quiet (0.98 mW for the 32 Y engines, against 30.7 mW at full load). Their slot
and rail gates work, and the leaves below the Y gates draw 0.004 mW. The Y remainder lies elsewhere:

.. code-block:: none

                                                      workload                   one_pol
   row                                                     X        Y   shared        X        Y   shared
   tiles: registers, gated                            11.874   11.933    1.541   11.878    0.683    1.402
   tiles: other logic                                 23.301   23.340    1.358   23.336    0.922    1.031
   tiles: hold buffers to SI pins                      0.437    0.526    0.768    0.319    0.196    0.403
   top: registers, gated                               6.549    6.512    0.479    6.557    0.278    0.479
   top: hold buffers to SI pins                        0.493    0.502    0.154    0.306    0.242    0.076
   top: hold buffers to logic                          0.349    0.274    0.081    0.349    0.200    0.074
   top: other logic                                    4.414    4.250    3.870    4.311    1.843    3.266
   u_feed, other logic                                 2.413    2.116    0.756    2.317    1.103    0.754
   u_in_stage, other logic                             0.894    0.863    0.928    0.904    0.550    0.750
   feed A, other logic                                 0.161    0.281    0.193    0.161    0.250    0.192
   feed A, registers, gated                            0.494    0.497    0.455    0.495    0.159    0.456

Ranking and causes
------------------

Savings are for the one_pol run at unchanged full load unless stated. None of the fixes was made or simulated.

#. **Top lanes of Y are not held still: 1.84 mW.** Logic whose loads are all Y lanes runs at 43% of its full-load
   power while the Y lane registers behind it are at 4%. Most of it is in ``u_feed`` (1.10 mW) and ``u_in_stage``
   (0.55 mW), with 0.19 mW in ``u_collect`` and ``u_out_stage``. The capture lanes of a disabled rail keep
   whatever they last loaded, a different value in each bank, and the rotation mux in front of the rotate lanes
   selects another bank every read, so its Y outputs keep changing although no Y register loads them.
   The write rotation in ``u_in_stage`` does the same with the Y input lanes. Loading one constant into every lane
   of a rail when it is disabled would save most of the 1.84 mW (the select logic is shared and stays).
#. **The tile's tree above its slot and rail gates keeps running: 1.4 mW.** The root gate opens whenever the tile
   is busy, and ``root_clk`` clocks the feed's pipeline control and the engines' tap mask registers of all four
   rails. The Y registers on it (tap masks and the rail-valid stages of rails 2 and 3) draw 0.683 mW, the idle Y
   gates 0.028 mW, and the tree between the root gate and the slot and rail gates 1.401 mW in every busy cycle.
   One root gate per polarization, enabled by busy and that polarization's rail enables, would stop the Y registers
   and gates (0.71 mW) and, if the tree splits by its sinks, about half of the tree between the gates (0.7 mW).
   The half is an estimate from the sink counts, not a measured figure.
#. **Y logic in the tiles: 0.92 mW.** The feed's sample mux of a disabled rail switches between the two bytes of its
   stale staging lane with ``phase`` on every word (0.43 mW in the two feeds), and the Y engines' tap adders follow
   their mask registers at each block start (0.48 mW). Holding the staging lanes of a disabled rail at a constant
   would save the first part, and the second goes with the gate of item 2, so the two overlap by up to 0.48 mW.
#. **Hold buffers on scan paths toggle with data: 0.44 mW for Y, 1.80 mW in all.** A hold buffer on an SI pin
   toggles with the flop that drives it, and the chains, stitched by location, step from X and shared flops into Y
   flops. Fewer SI hold buffers save power in every run, but they cost 3.29 mW at full load against 1.80 mW in
   one_pol (55%), so removing them all would move the ratio from 60.7% to 60.8%. Only the Y part (0.44 mW) helps
   the ratio.
#. **Clocked Y registers at the top: 0.50 mW.** The top's Y lane registers (0.278 mW), their leaves (0.121 mW) and
   their gates (0.098 mW) still see edges. In ``u_in_stage`` both rail sets are open on the beat that switches
   rounds, by design, and 0.143 mW of it is there. The Y hold buffers on ``in_data`` (0.30 mW, the same in idle)
   follow the pins, which the bench keeps changing on every rail, and no gate can stop them.

Items 1 and 2 together come to about 3.2 mW, which would take one_pol to about 85.9 mW (58.5%). Either of them alone
clears the limit on these estimates. The fixed tree above the first gates (9.4 mW at both levels) is not a
polarization fault, but a lighter upper tree would help all three runs.

Bad input
---------

The script was run on the idle trace with the scope of ``u_tile[3]`` removed from its header. It stopped before any
table was written, with exit status 1:

.. code-block:: none

   Annotated 653595 pin activities.
   vcd         653595
   unannotated 75036
   Error: power_breakdown.tcl, 444 idle: 75036 of 728631 pins have no activity from the trace

What was not checked
--------------------

* The internal power of a register includes its data pins, so the register rows are not clock-pin power alone.
* OpenSTA's own group sums differ from the sum of its per-instance figures by up to 0.7 uW of leakage in 12.6 mW,
  probably from single-precision sums. The check allows 0.01% of the run's power.
* The rail of a cell comes from the RTL's generate blocks over the rails and from its loads. Logic that feeds both
  polarizations, or no register, counts as shared, so the Y figures are a lower bound.
* The causes of items 1 and 3 were read from the RTL and the tables. No cell-level trace of the toggling nets was
  made, and no fix was tried.
* The figures rest on the testbench's zero-delay activity and the TT corner, as in ``make power``.
