handoff-1: the hand-off on rebuild-9's files, and the top's reference register
==============================================================================

``make handoff HANDOFF_JOBS=1 HANDOFF_THREADS=3`` ran at ae59d74 in a fresh build folder that held copies of
rebuild-9's final files: the flows' files of both levels, and the top's hand-off SPEF and netlists, from which
the top's Liberty and LEF had been written. Each copy was newer than its prerequisites, so no flow stage ran. The
run took 13 minutes, all 26 read-backs passed, and its SDC, reference, Liberty, LEF and tile netlist files (34)
equal rebuild-9's byte for byte. The top's TT and FF SDC still named other ``clk_core`` reference registers than
signoff's timing names in its ``effective.sdc``, and read 0.9 ps of setup apart from signoff's.

Cause
-----

The writer's reference session lost the wires of the top's two cloned clock gates:

.. code-block:: none

   [WARNING STA-1650] build/handoff/nsq_top/nsq_top_SS.spef line 2990994, net clonenet_1_u_feed/coef_middle_clk not found.
   [WARNING STA-1650] build/handoff/nsq_top/nsq_top_SS.spef line 2996167, net clone_1_u_regs/group_gate/icg not found.

Both clones and their output nets hold a plain ``/`` in their flat names with no module instance in front, and
``read_spef`` finds none of them on the final database (64 warnings a session). Against signoff's own record of
each register's clock arrival at TT, the 144 registers behind the two gates read 0.87 to 1.16 ps early in the
writer's session, and every other register agreed within 0.0005 ps. The mean fell from 516.297 to 516.276 ps,
and ``u_regs/pending_dither[23]`` (516.280 ps) became the nearest register instead of
``u_collect/g_tile[4].g_lane[0].middle_lane[3]`` (516.300 ps).

Fix
---

9baa21a escapes those names while the writer reads the SPEF and stops the session when any name is still not
found. A copy with the escape turned off stopped on the top's func TT with 40 warnings of names not found. The
fixed writer ran in the same folder (13 minutes for the twelve SDC files and their read-backs). The tile's SDC
files did not change, and each of the top's changed in its ``clk_core`` reference line alone. All 26 read-backs
passed, and ``make handoff-bad`` failed release 1.0's shift SDC in its four ways, with the same lines as in
rebuild-9.

.. list-table:: The top's clk_core reference register and setup (ps), func mode
   :header-rows: 1

   * - Corner
     - Before
     - After, and signoff
   * - SS
     - ``u_collect/g_tile[2].g_lane[0].receive_lane[3]``, 19.83
     - ``u_collect/arrive_half[153]``, 19.83
   * - TT
     - ``u_regs/pending_dither[23]``, 136.50
     - ``u_collect/g_tile[4].g_lane[0].middle_lane[3]``, 137.39
   * - FF
     - ``u_collect/g_tile[5].g_lane[0].receive_lane[3]``, 195.40
     - ``u_regs/pending_taps[11]``, 194.52

The shift files take the same registers, and every other setup and hold figure is unchanged. The ``clk_cfg``
registers were already signoff's. The choice stays close: at TT the next register lies 0.0003 ps further from the
mean. Not checked: the top's SPEF and netlists were copied, not written again, and the flows' own final timing
still loses the clones' wires (*Wharfe-NSQ hand-off views*, section Open points).
