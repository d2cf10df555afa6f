top-cts-5: leaf buffers at their sinks, far registers at their depth, chains by branch
======================================================================================

rebuild-3's top left 44 register clock pins over signoff's 60 ps at TT (108.8 ps worst), on leaf buffers
that the tree builder placed 50 to 100 um from their registers, on a register hung from a third-level
net (``u_in_stage/wait_count[1]``) and on a repair buffer of the ``coef_middle_rail_en`` clock net.
top-cts-3 had shown that moving the leaf buffers and giving far registers a buffer of their own cleared
the slew, but left 90 gated port registers up to 77 ps from the mean. These trials ran the tree stage
alone on the placement of top-grt-5 (e02658e, rebuild-3's tile views), 5 threads.

We measured with a probe script in the flow's own terms: placement parasitics, the TT or SS Liberty,
``slew_max`` at every register clock pin, and each port register's arrival against the mean of the
top's registers (tiles left out).

.. list-table::
   :header-rows: 1

   * - Tree stage
     - pins over 60 ps at TT
     - worst at TT (ps)
     - port registers over 44.4 ps at TT
     - setup after repair (ps)
     - hold buffers
   * - rebuild-3
     - 49
     - 118.7
     - 0
     - +1.6
     - 4,934
   * - top-cts-3: leaves moved, far registers on a buffer of their own
     - 0
     - below 60
     - not measured (90 over 35 ps at SS, up to 77.2 ps)
     - +3.5
     - 4,849
   * - top-cts-5: leaves moved, far registers on a copy of their driver at its depth, chains reordered
     - 0
     - below 60
     - 34, input lane 0 up to +70.7
     - -13.6
     - 3,192

Counts leave out the tiles' clock pins, whose slew the tile views carry.

top-cts-5 cleared the clock slew, and the reorder took 1,742 hold buffers off. But the moved leaves of
input lane 0's gate put its port registers 70 ps late at TT, 79 ps at SS, and the worst setup path was
a port path into that lane with five hold buffers on it:

.. code-block:: none

   Startpoint: in_data[164] (input port clocked by clk_core)
   Endpoint: u_in_stage/g_input_lane[0].lane[44]$_DFF_P_
   ...
        1    1.8   37.1   70.5 1306.2 v hold8351/Y (HB4xp67_ASAP7_75t_SL)
   ...
                              -13.6   slack (VIOLATED)

A moved leaf shifts the arrival of every register under it, and the tree builder had balanced the port
gate's subtree with the leaves where they were. The flow (f9bcce1) therefore leaves a leaf buffer in place
when it clocks a port register, and measures the rest in top-grt-6. The leaves of input lane 0 then keep
their slew (about 75 ps at TT in rebuild-3), which is the open part of this item.

top-cts-4, the first try of these steps, stopped at the scan reorder: its script file was edited while it
ran, and OpenSTA reads a script as it goes. Probes now run from a copy of the sources.

No picture was drawn: the placement is top-grt-5's (``nsq_top_grt5_placed.png``), and the tree stage moves only clock buffers.
