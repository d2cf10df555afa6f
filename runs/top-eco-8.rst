top-eco-8: the routed ECO on rebuild-4's top, and why it now routes the whole top again
=======================================================================================

The ECO stage of 8e729c0's parent (the incremental route with held nets of 3555aa6) ran on rebuild-4's routed
top (``8_route.odb`` and its extraction, with rebuild-4's tile views, copied into a build folder of its own) on
6 threads, with the router's last iteration set to 24 in the copy.

First run: the incremental route
--------------------------------

Before the route the stage read setup -55.7 ps and hold -8.7 ps on the extracted wires (the input lane paths
and the scan path of rebuild-4), and 133 slew misses, as signoff had. It then made its changes:

.. code-block:: none

   [INFO RSZ-0034] Found 50 slew violations.
   [INFO RSZ-0039] Resized 18 instances.
   [INFO RSZ-0038] Inserted 24 buffers in 32 nets.
   timing: 136 endpoints under the setup target; 200 cells swapped to SL (5672 of 37463 cells SLVT)
   hold cells: eco_hold11906 HB1xp67_ASAP7_75t_L before u_collect/odd_select[2]$_DFFE_PP_/SI, hold -8.7 to 36.2 ps
   eco: 86 nets to route again

With the other nets held as special wires, the router still walked the whole die (20% of its first iteration
in 7 minutes, 995 markers by then) and stopped on pins of untouched nets:

.. code-block:: none

   [ERROR DRT-1231] Pin u_regs/pending_taps\[18\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 114 DRT-1231

The stage took 612 s to the error.

Second run: repairs on the extraction alone
-------------------------------------------

The stage was run again with no global-route estimate made before the extraction is read, and stopped before
the route. repair_design again flagged 50 nets, resized 18 cells and added 21 buffers; with the new nets not
yet routed, 14 slew misses were left, all at INVx2 drivers of ``u_feed``'s long M6 feed nets (up to 353 ps).
The delay cells:

.. code-block:: none

   hold cells: eco_hold11903 HB3xp67_ASAP7_75t_L before u_collect/odd_select[2]$_DFFE_PP_/SI, hold -8.7 to 7.3 ps, setup 588.9 ps
   hold cells: eco_hold11904 HB2xp67_ASAP7_75t_L before u_collect/g_tile[2].g_lane[1].receive_lane[4]$_DFF_P_/D, hold 3.9 to 10.2 ps, setup 608.9 ps

Outcome
-------

Two incremental routes of the top (top-eco-7 and this one) ran at the pace of a new route and ended without
a database. The ECO now routes the whole top again from the updated global route once a cell has changed, as
the tile's ECO does (3360ab1), and the feed net drivers that repair_design leaves are sized up by
``upsize_slew_drivers`` (b3727e6, from top-cts-9). No picture was drawn, since neither run wrote a database.

Not run or not checked
----------------------

* Neither run reached a routed database, an extraction after the ECO or signoff.
* The whole-top route of the ECO was not run here; its first run is in the next whole run of the top.
