top-route-2: the top with a 45 um spine on the routed tile's views
==================================================================

The top was rebuilt from synthesis (RTL of 2d917a8, 27,275 cells) against the views of tile-route-1, with the
spine widened to 45 um and M4 and M6 derated by 5% instead of 25% in global route, since in the spine they carry
only bus wires (066cf30). The die is now 453.6 by 226.8 um. The run used 8 threads on 7 cores. The tree stage first
stopped on an empty ``min()`` when a clock branch was hung on a tree net that an earlier branch had emptied; such
nets are now skipped, and the stage ran again.

The placed top of this run, coloured by unit, with the 45 um spine between the tile rows:

.. image:: nsq_top_route2_placed.png
   :width: 100%

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - SS
     - FF
   * - Register mean at the top
     - 817.7 ps
     - 427.6 ps
   * - Tile clock pins
     - 386.9 to 423.2 ps
     - 204.9 to 243.3 ps
   * - SRAM clock pins ahead of the registers on their inputs, west and east banks
     - 108.7 to 123.6 and 114.2 to 115.1 ps
     - 59.2 to 71.5 and 63.0 to 63.6 ps

The tile views give 348 ps of insertion at SS and 222 ps at FF, so the tiles' flops sit about 60 ps ahead of the
top's register mean at SS and at it at FF. The SRAM branches are 59 to 72 ps ahead at FF, inside the 40 to 80 ps
that the specification plans. After the tree and its repair, setup was -16.2 ps (TNS -23.2 ps) and hold +4.4 ps.

Global route
------------

Global route converged after 3 extra iterations with no overflow, against 31 unfinished ones in top-route-1.
Usage is 18% on M2, 15% on M4, 9% on M6 and under 1% on M7. After repair on global-route parasitics (1,844 and
then 142 hold buffers), setup is -19.1 ps (TNS -56.9 ps) and hold +0.6 ps. All eight worst setup paths start at
``in_data`` and end at the input stage's lane registers, through up to four HB4 delay cells that hold repair put
on the input wires:

    445.0 1295.5 v input external delay
     77.4 1379.0 v hold10803/Y (HB4xp67_ASAP7_75t_SL)
    ...
    -19.1   slack (VIOLATED)

The input lane gates are hung up to 35 ps after the register mean so that their ``in_valid`` enables meet the gate
check, and the input budget gives a minimum delay of 0 from the mean, so each lane register needs about 55 ps of
hold delay at FF, which four HB4 cells give and which costs about 330 ps at SS.

Detailed route
--------------

Detailed route started from this database and had not ended when this record was written. Its first iteration
took about 38 minutes (8 threads on 7 cores), and the second started with 15,521 markers. The trial on the placed
tile's views (top-cts-1) had left 17,379 after its first iteration, so the count comes with the top and not with
the spine. The router's marker report is written only at the end, so their kinds and places were not read. No
routed figure, ECO, GDS or signoff run of the top belongs to this run.

Next
----

* Write the router's markers after the first iteration (``-drc_report_iter_step 1``) and find where the 15,000
  markers lie (SRAM pins on M4, the 512 input pins and their hold cells, or the spine) before the next route.
* Finish detailed route, then run the ECO stage on the extracted database for the input-lane setup misses.
* If they remain, hang the input lane gates no later than the register mean and give their enables the time
  instead, or clock the input lane registers a little early, so that the hold delay on the 512 data inputs can
  shrink.
