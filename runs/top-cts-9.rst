top-cts-9: input lanes held near the mean at both corners, and the fitted wire RC
==================================================================================

``make top-grt`` on the sources of 52134e3 (copied before the run, 8 threads pinned to 8 cores), from rebuild-4's
placed top (``5_place.odb``, placed with the platform's wire RC) and rebuild-4's tile views. Two changes were
judged: the late-gate step now holds a gate with port registers to 5 ps past the register mean at SS and at FF
(``TOP_PORT_LATE_PS``), and the top's global-route estimates and its clock estimate at placement (M5) take the
per-layer RC fitted in top-eco-7 (``TOP_LAYER_RC``); the signal estimate at placement keeps the platform's average.

Tree stage
----------

Each input lane gate misses its enable check from ``in_valid`` at its natural place, so each is hung later. The
step printed what each needed and what it got:

.. code-block:: none

   late gates: u_in_stage/g_input_lane[1].lane_gate/icg needs its registers at +28.1 ps from the mean, gets +5.0 ps at SS and FF
   late gates: u_in_stage/g_input_lane[3].lane_gate/icg needs its registers at +24.6 ps from the mean, gets +5.0 ps at SS and FF
   late gates: u_in_stage/g_input_lane[2].lane_gate/icg needs its registers at +7.5 ps from the mean, gets +5.0 ps at SS and FF
   late gates: u_in_stage/g_input_lane[0].lane_gate/icg needs its registers at +20.2 ps from the mean, gets +5.0 ps at SS and FF

Timing repair then sized the enable paths: after the stage the four lane gates' enable checks had +7.2 to
+22.2 ps at SS in the flow's estimate, the tightest checks of the top. The stage's own port window report:

.. code-block:: none

   port window ss: 5 of 791 port registers over 35.0 ps from the mean, worst -38.8 ps
   port window ff: 0 of 791 port registers over 35.0 ps from the mean, worst +21.5 ps

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate)
     - rebuild-4
     - top-cts-9
   * - Port registers outside the flow's 35 ps window after the tree
     - 256 at SS, input lanes 1 and 3 (+43.4 to +67.4 ps)
     - 5 at SS (worst -38.8 ps, registers not listed by the step), none at FF; the lane gates hung for +5 ps
   * - Setup / hold after the tree's repair (ps)
     - -18.7 / +5.0
     - +7.2 / +5.0
   * - Hold buffers after the tree (hold-classes: scan-in, functional, both, port)
     - 100, 1,032, 25, 714 (1,871)
     - 91, 501, 28, 530 (1,150)
   * - Global route overflow
     - 0
     - 0
   * - Setup / hold after global-route repair (ps)
     - -43.8 / -1.0
     - +1.9 / +14.1
   * - Hold buffers after global route
     - not counted
     - 273, 591, 95, 951 (1,910)
   * - Slew misses left after global route (flow estimate)
     - not counted
     - 34, up to 364 ps

Global route took 866 s. Before its repair it read -28.8 ps setup on one endpoint and -27.6 ps hold.

Slew on the feed nets
---------------------

With the fitted RC, global route saw slew misses that repair_design leaves: the 34 pins were the drivers of
``feed_data`` nets from ``u_feed`` to the tiles, which run over the tiles on M6, for example:

.. code-block:: none

   Net feed_data[475]: INVx2 u_feed/_14786_ at (108, 103) um to u_tile[7]/feed_data[27] at (339, 94) um,
   48.8 fF of wire, 364 ps at the driver

A second ``repair_design`` on the stage's database flagged 34 nets and resized one. A procedure that steps
each driver through the larger drives of its function (``upsize_slew_drivers``, b3727e6) sized 33 of the
34 and left no slew miss, setup unchanged at +1.9 ps and hold at +7.8 ps; it now runs in the global-route
stage before setup repair and in the ECO.

The layout after global route is ``nsq_top_cts9_grt.png`` (drawn by ``flow/top/picture.py`` from the stage's
database).

Not run or not checked
----------------------

* The probe was not routed, and signoff did not read it. Port skew, hold and slew at signoff come from the
  next whole run of the top.
* The placement came from rebuild-4 with the platform's RC, so the placement stages were not judged with the
  fitted values.
