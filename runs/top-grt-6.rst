top-grt-6: the top on the 58% tile, chains by branch and the zeroed input lanes
===============================================================================

``make top-grt`` on the sources of 7fbe93b (copied before the run, 8 threads), with the tile views of
tile-route-2. It was the first top on the new tile outline, with the chains reordered after the tree, the
leaf and far-register buffering of the tree stage (f9bcce1) and the first form of the input register
that loads zero into a disabled rail's lanes (56982fd).

Three starts stopped in global placement before the fourth ran through. The port registers are found
with ``get_fanout`` from the ports, and after timing-driven placement the net of the output ``cfg_ack``
no longer had its old name:

.. code-block:: none

   [WARNING STA-0361] net 'cfg_ack' not found.
   Error: place_global.tcl, 41 Empty command name ""

The search now starts from the input ports only, which are the ones it needs.

Floorplan and placement
-----------------------

.. code-block:: none

   outline: rows need 232.28 um of height, columns 424.49 um of width; die 466.56 x 233.28 um
   areas: core 107332, macros 43954, keep-out 9070, free 54308 um2; top cells 4377 um2, 8.1% of the free area

Tree stage and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-3
     - top-grt-6
   * - Hold buffers after the tree (hold-classes: scan-in, functional, both, port)
     - 2,059, 984, 428, 1,082 (4,553)
     - 112, 1,031, 18, 543 (1,704)
   * - Hold buffers after global route
     - not counted (6,718 on the final layout)
     - 332, 1,197, 68, 554 (2,151)
   * - Setup at SS after the tree, flow (ps)
     - +1.6
     - -9.8
   * - Gated port registers outside the flow's 35 ps window after the tree
     - 31, up to +42.3 ps
     - 23, up to +43.5 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup at SS after global route repair, flow (ps)
     - -5.4
     - -17.1 (TNS -37.6)
   * - Hold at FF after global route repair, flow (ps)
     - -2.6
     - -2.1
   * - Register clock pins over 60 ps at TT, global-route parasitics
     - not measured
     - 24, up to 105 ps

The scan reorder took the chains' leaf changes from 6,010 to 1,130, and the hold buffers on scan inputs
from 2,059 to 112 at the tree stage.

The three worst setup paths all end on the gates of the input lanes:

.. code-block:: none

   Startpoint: in_valid (input port clocked by clk_core)
   Endpoint: u_in_stage/g_input_lane[1].lane_gate/icg
        1    2.7   20.7    8.4 1297.4 ^ in_valid (in)
        2   13.2   21.3   23.5 1320.9 ^ input4437/Y (BUFx12f_ASAP7_75t_L)
        2    1.5   11.0   16.4 1337.3 v u_in_stage/_9091_/Y (INVx4_ASAP7_75t_L)
        4    5.0   32.0   38.9 1376.2 v u_in_stage/_9125_/Y (OA21x2_ASAP7_75t_L)
        1    5.9   84.3   46.5 1422.6 ^ u_in_stage/_9176_/Y (AOI21x1_ASAP7_75t_L)
                              -17.1   slack (VIOLATED)

The first form of the zero load put a flag updated on accepted beats into the lane enable, and synthesis
built three levels after ``in_valid`` (89 ps at SS without wires, against 60 ps in rebuild-3's netlist).
The tree stage then hung lane 1's gate late to meet it, and at global route 71 port registers of that
lane sat up to 68 ps after the mean at TT, outside signoff's 44.4 ps. b78e817 decodes the zero load from
registers alone, which gives 59 ps in the synthesized netlist. That form went into rebuild-4 and was not
run through this stage alone.

The clock pins over 60 ps at global route are mostly the leaves of input lane 1, whose leaf buffers the
tree stage leaves in place because they clock port registers (78.6 ps at TT).

The placed top is in ``nsq_top_grt6_placed.png``.
