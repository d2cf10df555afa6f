top-eco-7: a routed ECO on rebuild-3's top, and the wire RC fitted to signoff's extraction
==========================================================================================

The ECO stage of 635f8d7 ran on rebuild-3's routed top (``8_route.odb`` and its extraction, copied into a build
folder of its own with the tile views) on 4 threads pinned to 4 cores, while other runs shared the machine. It
repairs slew on the extracted top, keeps the threshold swaps, puts a delay cell in front of each hold miss, and
routes the changed nets again.

Cause
-----

Signoff read three kinds of miss on rebuild-3's top. The first is hold at FF on one port register::

    389.7  u_out_stage/g_rotate[3].g_lane[2].lane[7]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
    437.4  u_out_stage/_4484_/Y (NAND2x1_ASAP7_75t_L)
    443.8  clock network delay at out_data[219]$_SDFF_PP1_/CLK, a port register moved late by the tree stage
     -0.3  slack (VIOLATED)

The NAND is LVT already, so no threshold swap can slow it. The second is the scan enable of the 72 active-set
registers (up to 1,111 ps), a net that the flow holds at 0 after the tree. The third is 131 pins of long routed
nets in ``u_feed``, ``u_collect`` and ``u_out_stage`` at SS (up to 445 ps). The flow's extraction of the routed
top finds the same 204 pins as signoff, but global route's estimate found 72, so no repair before the ECO saw
them.

Fix
---

The ECO reads the extracted parasitics for every unchanged net, and estimates the nets that it changes from their
global routes. Its steps:

* ``repair_design`` with ``scan_en`` free: 59 buffers in 77 nets and 37 resized cells.
* threshold swaps as before: 6 cells to LVT for hold, 33 to SLVT for setup, in two rounds.
* ``insert_buffer -load_pins`` with an HB delay cell on each endpoint still under 5 ps of hold, grown from HB1
  while setup keeps 15 ps: 19 cells, one of them on ``out_data[219]`` (-0.3 to +10.7 ps). A second pass with
  ``scan_en`` free, which adds the shift mode's paths, found nothing more.
* legalization with every other cell locked, then an incremental route of the 233 nets on changed cells.

Two traps came up. ``insert_buffer`` stopped with a floating-point exception while the global-route estimate was
the parasitic source and no incremental global route had been started. And the router, even with the other nets'
guides removed, walked the whole die in its first iteration and tore up everything it could route, at the pace of
a new route (30% in 20 minutes, 1,538 markers by then). The ECO now holds every net that keeps its wires as a
special net for the route, with its paths and vias copied into a special wire and its own wire detached until
the route ends. The router's patches are not copied, since Tcl's wire decoder does not give their rectangles.


Wire RC against signoff's extraction
------------------------------------

We fitted each layer's resistance and capacitance per um to signoff's SPEF of rebuild-3's final top, over the
8,222 signal nets longer than 20 um (1,436 longer than 100 um), with the routed length on each layer taken from
the wires of ``8_route.odb``. Via resistance was taken at signoff's values (17.2, 11.8 and 8.2 ohm) and
subtracted. Resistance fits to 1% rms, capacitance only to 20% rms, since coupling follows the neighbours. The
same fit on the global-route estimate gives back the platform's values within a few percent, so global route's
lengths are close to the routed ones and the gap lies in the values per um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Extracted R
     - Platform C (fF/um)
     - Extracted C, nets over 20 um
     - Extracted C, nets over 100 um
     - Proposed R, C
   * - M2
     - 46.2
     - 29.9
     - 0.185
     - 0.169
     - 0.163
     - 29.9, 0.163
   * - M3
     - 36.3
     - 31.7
     - 0.154
     - 0.148
     - 0.157
     - 31.6, 0.157
   * - M4
     - 20.3
     - 18.1
     - 0.189
     - 0.205
     - 0.205
     - 18.1, 0.205
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.150
     - 0.131
     - 19.0, 0.131
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.223
     - 0.233
     - 11.9, 0.233
   * - M7
     - 12.5
     - 12.6
     - 0.147
     - 0.165
     - 0.160
     - 12.6, 0.160

A sample of long nets on the routed top, each estimated from global route with the platform's values and with the
proposed ones, against signoff's SPEF. Delay is the wire's delay to its slowest load at SS in OpenSTA, and slew is
at that load:

.. list-table::
   :header-rows: 1

   * - Net
     - Length (um), layers
     - C (fF): signoff, platform, proposed
     - R (ohm)
     - Delay (ps)
     - Slew (ps)
   * - scan enable to active-set registers (net5336)
     - 339, M2 84%
     - 43.9, 67.7, 60.0
     - 12,749, 19,632, 14,013
     - 350.9, 524.1, 326.5
     - 1,110.9, 1,659.8, 1,033.7
   * - scan enable (net5335)
     - 352, M4 54% M6 24%
     - 76.4, 71.3, 77.1
     - 10,857, 12,610, 10,907
     - 286.2, 214.0, 205.4
     - 904.0, 675.1, 647.9
   * - scan enable (net5342)
     - 289, M4 76%
     - 63.3, 60.0, 61.3
     - 8,624, 11,882, 9,938
     - 168.0, 122.3, 109.7
     - 532.2, 383.7, 347.5
   * - tile feed (net3637)
     - 281, M4 47% M5 35%
     - 46.3, 50.2, 47.6
     - 6,059, 6,766, 6,039
     - 108.0, 123.9, 99.4
     - 345.1, 393.3, 320.4
   * - ``feed_data[208]``
     - 230, M6 89%
     - 52.9, 40.4, 51.3
     - 3,010, 3,042, 3,037
     - 114.8, 60.0, 73.4
     - 488.2, 322.2, 399.1
   * - ``feed_data[255]``
     - 233, M6 89%
     - 63.3, 41.1, 52.7
     - 3,081, 3,093, 3,075
     - 151.1, 63.2, 76.1
     - 603.2, 335.5, 415.2
   * - clock leaf ``clknet_leaf_46_clk_core``
     - 147, M6 80%
     - 31.6, 25.9, 31.6
     - 2,135, 2,211, 2,182
     - 51.0, 38.5, 43.1
     - 171.3, 133.2, 149.1
   * - clock root ``clknet_0_clk_core_regs`` (double spacing)
     - 126, M6 46%
     - 12.4, 22.2, 24.6
     - 2,972, 3,694, 2,996
     - 8.7, 15.0, 11.5
     - 36.3, 57.4, 51.7
   * - clock ``clknet_3_6_0_clk_core_regs``
     - 126, M2 to M6
     - 21.1, 22.7, 23.4
     - 4,031, 4,982, 4,094
     - 35.4, 45.0, 35.6
     - 116.5, 145.2, 119.0

On the whole routed top the global-route estimate with the proposed values reads 212 slew misses, against 204 in
the extraction and 72 with the platform's values. Totals of R and C follow the extraction, but the delay to the far
load of the M6 feed nets stays a third short, and the tree's root nets, which have double spacing, carry half the
fitted capacitance, which no value per layer can give. Timing does not come closer on the whole: setup and hold
read +3.3 and +4.2 ps with the proposed values, -5.4 and -2.6 ps with the platform's, and -6.4 and -1.9 ps
extracted.

The proposed change to ``flow/common/rc.tcl`` sets these values after the platform's file and before the clock
line, which takes M5's values when it runs::

    source $::env(PLATFORM_RC)
    foreach {layer ohm_per_um ff_per_um} {M2 29.9 0.163 M3 31.6 0.157 M4 18.1 0.205 M5 19.0 0.131 M6 11.9 0.233 M7 12.6 0.160} {
      set_layer_rc -layer $layer -resistance [expr {$ohm_per_um / 1000.0}] -capacitance $ff_per_um
    }
    set_wire_rc -clock -layer M5

It was not made here, since other stages' runs were going on. Until it is, the ECO sets the same values itself
(``TOP_ECO_LAYER_RC``), for its own estimates only.

Outcome
-------

The route of the 233 nets did not reach a database. The stage before the route took about 3.5 minutes, and the
router then ran 52 minutes on 4 threads on a shared machine (load 24 on 15 cores)::

    iteration 0 (whole die)      13:38   1,172 markers
    iteration 1 (whole die)      14:30     145
    iteration 2                   1:07      75
    iterations 3 to 6                        10, 10, 9, 3
    iterations 7 to 64           about 20 minutes, 3 markers left
    Signal 11 in odb::dbITerm::setAccessPoint, from drt::io::Writer::updateDbAccessPoints

The crash came from the held nets: the router's own pin access skips a special net's pins, and the write-back of
access points then fails on them. On the database before the route, the router's start and write-back (``-single_step_dr``
and ``drt::step_end``) crash the same way with the nets held, and also when they are released before the
write-back; they pass with no net held, and they pass with the nets held once ``pin_access`` has run before the
hold and the router is given ``-no_pin_access``. That is the fix in 3555aa6, checked on that start and write-back
only, not on a whole route. The three markers that no iteration cleared were not read, since the report is written
only at the end. Iterations 7 to 64 gained nothing and cost a third of the route.

The first two whole-die iterations took 108 CPU minutes, about 8 minutes on 14 threads, so the stage should fit
in the 40 minutes of a ``make signoff`` if the stubborn iterations are cut short. No figure of the ECO's output
exists yet: no extraction after the route, no final stage, GDS or signoff run.

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-3 (signoff)
     - top-eco-7, before the route (flow estimate)
   * - Hold at FF (ps)
     - -0.34 on out_data[219]
     - 19 endpoints from -11.0 to +4.9 taken to +6.6 to +23.3
   * - Slew misses over 320 ps
     - 204 at SS, 73 at TT and FF
     - 204 in the flow's extraction before; not measured after
   * - Cells added, resized, swapped
     - -
     - 78 added (59 buffers, 19 HB delay cells), 37 resized, 39 swapped

Not run or not checked
----------------------

* The ECO with the fix of 3555aa6 was not run through; hold, setup and slew after the ECO are unknown.
* No final stage, GDS or ``signoff run --only timing,electrical`` ran on an ECO database, so signoff did not
  judge the ECO.
* Patches of held nets are missing from the router's view, which may leave spacing markers that signoff's DRC
  would show; DRC was not run.
* Hold in the shift mode was judged in the flow with ``scan_en`` free, not with the shift SDC, which OpenSTA's
  modes did not read (a reference-pin input delay cannot be replaced).
* The proposed layer values were checked on the routed top's slew count and on the sample above, not in a new run
  from placement.

No picture was drawn, since the ECO wrote no database.
