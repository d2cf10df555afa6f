rebuild-4: make signoff with the 58% tile, chains by branch and the tile ECO
============================================================================

``make signoff`` in a clean clone of ab2baf9, 14 threads (``NUM_CORES=14 TOP_THREADS=14 TOP_CPUS=0-13
SIGNOFF_JOBS=12 CHECKS_THREADS=4 SIMS_THREADS=4 HANDOFF_THREADS=4``), 00:12 to about 04:05, sharing the
machine with other runs for its first two hours. While the tile ran, the clone was moved to b78e817,
whose only change to the design is the input register's zero load in its second form (the tile's files
are the same in both commits). The top was therefore synthesized and laid out from b78e817.

Tile
----

The tile passed every check but record, whose reference row still held rebuild-3's outline. A signoff
run with ``--record`` on the same tile then gave ``SIGNOFF PASS``, 26 checks, and renewed the row.

.. code-block:: none

   eco: 10 cells added
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   PASS  slack        30 of 30 items passed, 52 s
   figures: ... die_area_um2=5072.9 core_area_um2=4799.5 cell_area_um2=2753.4 ... power_mw=7.2096
            period_ns=0.8888 setup_slack_ns=0.00757 hold_slack_ns=0.006014

The ECO stage repaired hold on the extracted wires (13 endpoints, 9 buffers) and routed the tile again
from the global route in 915 s. The utilization check read 57.4%, and the tile's hold buffers came to 563
(rebuild-3: 1,317).

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - rebuild-3
     - rebuild-4
   * - Die (um)
     - 453.6 x 226.8
     - 466.56 x 233.28
   * - Tree stage: setup / hold after repair (ps)
     - +1.6 / +2.4
     - -18.7 / +5.0
   * - Hold buffers after the tree (scan-in, functional, both, port)
     - 2,059, 984, 428, 1,082
     - 100, 1,032, 25, 714
   * - Global route: overflow, setup, hold (ps)
     - 0, -5.4, -2.6
     - 0, -43.8, -1.0
   * - Detailed route
     - 4,085 s, 0 markers
     - 3,808 s, 0 markers
   * - Flow after the ECO: setup, hold (ps)
     - +15.1, -0.3
     - -40.7, -8.7
   * - Hold buffers on the final layout
     - 6,718
     - 2,635

Every setup miss of the top ends on an input lane register, for example:

.. code-block:: none

   Startpoint: in_data[367] (input port clocked by clk_core)
   Endpoint: u_in_stage/g_input_lane[1].lane[95]$_SDFF_PN0_
        1    1.8   13.7    5.0 1268.7 v in_data[367] (in)
        1    1.1   29.6   65.1 1333.8 v hold9024/Y (HB4xp67_ASAP7_75t_SL)
        1    0.8   27.2   66.6 1400.4 v hold6225/Y (HB4xp67_ASAP7_75t_SL)
        1    3.1   51.9   82.6 1483.0 v hold10180/Y (HB4xp67_ASAP7_75t_SL)
        1    4.3   26.9   42.8 1525.8 v input4262/Y (BUFx2_ASAP7_75t_L)
        1    1.0   28.3   69.3 1595.1 v u_in_stage/hold6226/Y (HB4xp67_ASAP7_75t_SL)
        1    3.8   26.6   37.2 1632.3 v u_in_stage/_8710_/Y (AND2x2_ASAP7_75t_L)
        1    4.4   57.8   58.7 1691.0 v hold6227/Y (HB2xp67_ASAP7_75t_SL)
                             -43.8   slack (VIOLATED)     (global route)

Five delay cells sit on the path for hold at FF, and the AND of the zero load adds one more level. The hold
need comes from the tree stage. The gate of input lane 1 misses its enable check from ``in_valid``, so the
late-gate step hangs it on a branch of ten delay buffers and a 109 um tap wire. At SS its registers then sit
at the mean (809.6 against 818.7 ps), but at FF they sit 131 ps after it (574.7 against 443.6 ps), because
the wire-heavy branch slows less from SS to FF than the rest of the tree. Hold repair at FF then buys that
skew back with delay cells that cost setup at SS. The late-gate step checks the port window at SS only,
and the tree stage listed 256 port registers of lanes 1 and 3 outside it (+43.4 to +67.4 ps).

Signoff on the top
------------------

The routed layouts are in ``nsq_top_rebuild4_routed.png`` and ``nsq_tile_rebuild4_routed.png``.


``SIGNOFF FAIL``: 24 checks passed (DRC, LVS, IR drop, power, bench, gate-level simulation, mutants,
equivalence, crossings among them). Open are slack, clocks (port skew), electrical and record, and levels
failed because the tile's report still read FAIL on its stale record row.

.. code-block:: none

   slack | setup/func/SS | -0.072871 ns, in_data[367] to u_in_stage/g_input_lane[1].lane[95]$_SDFF_PN0_/D;
           273 of 16747 endpoints miss
   slack | hold/func/FF | -0.008723 ns, u_out_stage/out_valid$_SDFF_PN0_/QN to u_collect/odd_select[2]$_DFFE_PP_/SI
   clocks | slew/func/TT 56.045 ps (at most 60), u_in_stage/g_input_lane[0].lane[114]$_SDFF_PN0_/CLK; 0 of 7072 over
   clocks | port_skew/func/SS/clk_core | 0.073849 ns (at most 0.04444), u_in_stage/g_input_lane[3].lane[6]$_SDFF_PN0_/CLK;
            264 of 791 port registers over
   electrical | slew/func/SS | 133 pins over; worst u_feed/_08206_/Y 0.4457 ns (at most 0.32)
   electrical | slew/func/TT | 83 pins over; worst wire1406/A 0.379 ns (at most 0.32)

The clock slew now passes (108.8 to 56.0 ps at TT). The scan enable misses are gone, and the slew misses
at SS fell from 204 to 133, the long ``u_feed`` nets still up to 445.7 ps. The hold miss is one scan path
inside the top (``out_valid`` to an SI pin of ``u_collect``), 8.7 ps at FF. The port skew and setup misses
are the input lanes described above.

Own checks, simulations and power
---------------------------------

* Utilization (57.4%), channels, keep-out, SLVT and gated flops pass.
* Flat timing fails. Setup at SS misses by up to 76.1 ps on the same input lane paths (TNS -4,364 ps), and
  hold misses by 4.9 to 8.7 ps in both modes. One path across the tile boundary misses hold by 0.4 ps at FF
  (``u_tile[2]`` code data into ``u_collect``), and every other boundary path passes in every mode and
  corner.
* Scan shift passes (tile 8 chains, 508 shifts; top 68 chains, 2,548 shifts), and so do the four-state
  reset simulations and the input-lane checks.
* The hand-off views of both levels were written and all 20 read back.

.. list-table::
   :header-rows: 1

   * - Run (TT, standard cells)
     - rebuild-3 (mW)
     - rebuild-4 (mW)
   * - workload
     - 146.9
     - 144.1
   * - idle
     - 12.6 (8.6%)
     - 13.3 (9.2%)
   * - one polarization off
     - 89.1 (60.7%)
     - 87.1 (60.5%)

The zero load and the fewer hold buffers took 2.0 mW off the one-polarization run, but the hold buffers
also took 2.8 mW off full load, so the ratio moved by only 0.2 points.

What is left
------------

* The input lanes' clock: hang the late lane gates so that their registers stay in the window at every
  corner, or shorten the gates' subtrees so that they need no hang, before the hold repair.
* The zero load's AND on the input data path, which could move to the write lanes behind the input
  register, where the path is a full cycle from register to register.
* The power ratio, where power-breakdown-1's second cause (the tile's tree above its slot and rail gates)
  remains.
