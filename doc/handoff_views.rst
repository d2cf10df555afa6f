==========================
Wharfe-NSQ hand-off views
==========================

Both levels of Wharfe-NSQ go to chip integration as views written from the final databases of one build: the
tile ``nsq_tile``, which the top holds eight times, and the top ``nsq_top``. ``make handoff`` gathers them under
``build/handoff/nsq_tile`` and ``build/handoff/nsq_top`` and reads each one back once, in a session of its own,
against the database that it came from. In ``make signoff`` it runs after ``top-gds``. Nothing under ``build/`` is
committed.

Views
=====

LEVEL stands for ``nsq_tile`` or ``nsq_top``. Paths are under ``build/handoff/LEVEL/``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Built by
   * - GDS, with fill
     - ``LEVEL.gds``
     - ``make tile-gds`` and ``make top-gds`` (KLayout's ``def2stream.py`` with the layer map of the platform's
       ``asap7.lyt``): the top's ``build/top/6_final.gds`` as it is, the tile's ``build/tile/nsq_tile.gds``, its
       ``6_final.gds`` with every cell of its own (its via cells) renamed with the prefix ``nsq_tile_``
       (``scripts/gds_prefix_cells.py``), the file that the top merges. A level above that streams its own vias
       names them alike, and the merge would join each pair into one cell (int-3)
   * - LEF abstract
     - ``LEVEL.lef``
     - tile: ``flow/tile/views.tcl`` (``make tile-views``); top: ``flow/top/views.tcl`` and
       ``flow/top/view_abstract.py`` (``make top-views``)
   * - Liberty at SS, TT, FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the same scripts, one session per corner
   * - Netlist, every cell, with supply pins
     - ``LEVEL.v``
     - ``scripts/handoff_write.tcl``
   * - Netlist without taps, fill and decap
     - ``LEVEL_logic.v``
     - ``scripts/handoff_write.tcl``
   * - SPEF at SS, TT, FF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - ``scripts/handoff_write.tcl`` (SS), copied to TT and FF
   * - SDC of each mode at each corner
     - ``LEVEL_func_SS.sdc`` to ``LEVEL_shift_FF.sdc``
     - ``scripts/handoff_write_sdc.tcl``, from ``constraints/`` and the final database, one session a file
   * - Estimate note (top only)
     - ``ESTIMATE.txt``
     - ``make/handoff.mk``
   * - Reference timing
     - ``reference/LEVEL_MODE_CORNER.txt``, with its SDC and log
     - ``scripts/handoff_write_sdc.tcl``, in the session that writes that SDC
   * - Logs
     - ``logs/write.log``, ``readback/VIEW.log``
     - ``scripts/handoff_read_*.tcl`` and ``scripts/handoff_read_*.py``

``make handoff-views`` writes the views alone. ``make handoff`` also reads them back and fails if any view fails
or cannot be read. ``make signoff`` runs it on ``HANDOFF_JOBS`` jobs of ``HANDOFF_THREADS`` threads each.
``make handoff-bad`` passes only if two bad inputs fail their read-backs: a copy of the tile's abstract without
``clk_core``, which must fail the LEF read-back and name that pin, and release 1.0's shift SDC of the top, which
must fail the SDC read-back at FF on the sourced helper, on unconstrained endpoints and on its hold.

Notes on each view
==================

* The tile's LEF and Liberty are the files that the top was built and timed against. The tile flow writes them
  from its final database and ``6_final.spef``.
* Every Liberty view is written with one corner loaded, from the functional SDC without ``set_driving_cell``.
  ``write_timing_model`` would otherwise add the clock port's driver to every arc, and with several corners loaded
  the fast view would get the slow clock-to-output. The table gives the clock-to-output arcs of rebuild-9's
  views, read as the first entry (1.44 fF) of each arc's ``cell_rise`` and ``cell_fall`` tables.

  .. list-table:: Clock-to-output at 1.44 fF in rebuild-9's Liberty views (ps, rise / fall)
     :header-rows: 1
     :widths: 28 24 24 24

     * - Arc
       - SS
       - TT
       - FF
     * - ``nsq_tile``, ``code_valid``
       - 486.0 / 487.6
       - 353.1 / 353.9
       - 276.3 / 276.4
     * - ``nsq_tile``, all 42 arcs
       - 408.0 to 487.6
       - 301.5 to 353.9
       - 240.0 to 276.4
     * - ``nsq_top``, ``out_valid``
       - 791.8 / 792.9
       - 596.9 / 596.5
       - 485.7 / 485.0
     * - ``nsq_top``, all 355 arcs
       - 291.7 to 987.2
       - 216.9 to 764.6
       - 172.4 to 635.2

* The top's Liberty views are estimates, because the SRAM ``fakeregfile_128x64`` has a typical view only, which
  stands in at every corner. ``ESTIMATE.txt`` is written with them and says so.
* ``write_timing_model`` gives ``VDD`` and ``VSS`` as plain input pins without load, not as ``pg_pin`` groups.
* The tile's pins are all on its south edge on M5, its supply pins on M6, and its obstructions on M1 to M6 and
  the implant layers. The top's modulator bus (``in_*``) is on the west edge and its DAC codes (``out_*``) on the
  east edge, both on M4, and every other pin is on the north edge on M5. Its obstructions are on M1 to M7 and the
  implant layers, and cover the PLL keep-out, from (339.984, 0) to (453.6, 75.6) um, on each of M1 to M7. Above
  M7 the top has only its supply mesh, so its M8 straps are written as pins of ``VDD`` and ``VSS`` beside the M9
  straps, and the writer's obstructions on M8 and M9 are dropped.
* The abstracts obstruct each layer where the level has metal, with a margin, and leave the rest open. The table
  gives the share of the die that the obstructions of rebuild-9's LEF cover on each routing layer, as the area
  of the union of that layer's ``OBS`` rectangles over the ``SIZE`` of the macro. An integrator that must not
  route across a level should block those layers whole.

  .. list-table:: Obstruction coverage of rebuild-9's abstracts (% of the die)
     :header-rows: 1
     :widths: 16 12 12 12 12 12 12 12

     * - Level
       - M1
       - M2
       - M3
       - M4
       - M5
       - M6
       - M7
     * - ``nsq_tile``
       - 94.6
       - 94.8
       - 93.8
       - 52.0
       - 47.8
       - 12.9
       - -
     * - ``nsq_top``
       - 90.1
       - 92.1
       - 66.3
       - 49.8
       - 40.9
       - 38.0
       - 29.9

* The SPEF is extracted from the final database with the platform's ``rcx_patterns.rules``. The cut layers keep
  the platform's via resistances from the flow, and ``scripts/handoff_write.tcl`` stops if they are missing. The
  kit has one set of extraction rules, so the TT and FF files equal the SS file. Many flat names in the database
  hold a plain ``/``, so the hierarchy divider is set to ``|``. With the date line and every backslash
  removed, the files of rebuild-9 equal the ``parasitics/SS.spef`` of that run's sign-off at both levels.
* Each SDC is the project's SDC of that mode, resolved for one corner on the final database. The project's
  SDC counts every port budget from the clock pin of the register nearest the mean clock arrival, which a
  helper of the signoff installation finds when the file is read. The hand-off SDC names that register for
  its corner and sources nothing, so a chip team's session reads it alone. The register differs between
  corners, hence one file a corner. In rebuild-9 the top's ``clk_core`` budgets count from
  ``u_collect/arrive_half[153]`` at SS, ``u_collect/g_tile[4].g_lane[0].middle_lane[3]`` at TT and
  ``u_regs/pending_taps[11]`` at FF, the registers that signoff's timing names in its ``effective.sdc``.
* The register is chosen among arrivals a few femtoseconds apart, so the writer's session must time exactly
  the parasitics that signoff times. At TT in rebuild-9 the mean ``clk_core`` arrival is 516.297 ps,
  and the three nearest registers lie 0.0026, 0.0029 and 0.0173 ps from it. Two clock gates of the top were
  cloned with a plain ``/`` in their flat names (``clone_1_u_feed/coef_middle_gate/icg`` and
  ``clone_1_u_regs/group_gate/icg``, with their output nets), and ``read_spef`` finds none of those names on the
  final database. The writer therefore escapes them while it reads the SPEF, and it stops if any name is still
  not found. Before that, its session lost those wires (64 STA-1650 warnings a session), the 144 registers behind
  the two gates arrived 0.87 to 1.16 ps early, the mean fell by 0.021 ps, and the top's SDC named other
  registers than signoff at every corner.
* The top's shift SDC holds ``scan_en`` at 1 on the scan flops' ``SE`` pins and on the tiles' ``scan_en``
  pins, and at 0 on the clock gates' ``SE`` pins, where the project's SDC holds the port at 1. OpenSTA passes
  no rising edge through an ``ICG`` cell whose ``SE`` is held at 1 (the cell's falling arc has a ``when``
  condition), so the project's shift SDC leaves every register behind a clock gate untimed in a session on the
  kit's Liberty: 12,458 of about 17,600 endpoints of the top. The gates are open in shift, and their rising
  arc is the same either way. The writer follows ``scan_en`` through its buffers and stops if it reaches any
  other pin. The tile's shift SDC leaves ``scan_en`` free with a budget, so it needs no such change.

Read-back
=========

Each view is read in a session that did not write it, and the logs stay in ``readback/``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Session
     - Shown
   * - Netlists
     - OpenROAD, ``scripts/handoff_read_netlist.tcl``
     - Linked against the kit's LEF and SS Liberty (the top also against the SRAM and the tile's hand-off LEF and
       Liberty). Every master has a Liberty cell except taps, fill and decap, which only ``LEVEL.v`` holds. Its
       instance count equals the ``COMPONENTS`` count of the final DEF, and it has the ports ``VDD`` and
       ``VSS``. The session lists the ports for the LEF and Liberty read-backs.
   * - LEF
     - OpenROAD Python, ``scripts/handoff_read_lef.py``
     - Read with the technology LEF alone: one macro of class BLOCK, named as the database and as large as its
       die. Its signal pins equal the netlist's ports in name and direction, each lies on its designed edge and
       layer, and each shape equals the database's pin. Supply pins are on their layers, obstructions are on
       exactly the level's routing layers, and the database's own blockages lie inside them.
   * - Liberty
     - OpenSTA, ``scripts/handoff_read_liberty.tcl``
     - One cell, whose ports equal the netlist's in name and direction, with exactly the level's clocks marked as
       clocks.
   * - SPEF and SDC, each mode at each corner
     - OpenROAD, ``scripts/handoff_read_spef.tcl``
     - On the logic netlist and that corner's Liberty, every name of the SPEF is found, and
       ``report_parasitic_annotation`` leaves no driver with loads unannotated. The SDC sources no file and
       calls no helper, reads without a warning and defines the level's clocks. ``check_setup`` finds no
       unconstrained endpoint. The worst setup and hold equal the reference session's within
       ``HANDOFF_TOLERANCE_PS`` (0.5 ps). The reference session is the writer's: the final database with the
       same SPEF, every name of it found, and the project's SDC, with ``scan_en`` held at the pins in the top's
       shift mode.
   * - GDS
     - KLayout, ``scripts/handoff_read_gds.py``
     - One top cell, named as the level, whose bounding box equals the die of the final DEF. Fill cells are
       present, and no cell is empty except the SRAM, which has no layout of its own.

Results
=======

The figures are from rebuild-9, the build of release 1.0.1, whose ``make signoff`` at b05e287 ran ``make
handoff`` on four jobs of three threads. All 26 read-backs passed.

``make handoff`` was then run twice more on one job of three threads, on copies of rebuild-9's final files: the
flows' files of both levels and the top's hand-off SPEF and netlists, from which the top's Liberty and LEF had
been written. Each copy is newer than its prerequisites, so no flow stage ran. With the writer of b05e287 the
run repeated rebuild-9's SDC, reference, Liberty, LEF and tile netlist files byte for byte (34 files). With the
writer that escapes the cloned gates' names, the tile's six SDC files are unchanged, and each of the top's six
differs only in its ``clk_core`` reference register, which now equals signoff's in every mode and corner. All
26 read-backs passed again, and ``make handoff-bad`` still failed in its four ways.

A copy of the writer in which no name is escaped, run on the top's func TT, stopped before it wrote an SDC:

.. code-block:: text

   Error: ... build/handoff/nsq_top/nsq_top_SS.spef: 40 warnings of names not found on the final database,
   such as [WARNING STA-1650] build/handoff/nsq_top/nsq_top_SS.spef line 2990994, net
   clonenet_1_u_feed/coef_middle_clk not found.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - nsq_tile
     - nsq_top
   * - Netlists
     - 53,438 instances (33,135 physical only), 20,303 without them
     - 1,469,145 instances (1,432,342 physical only), 36,803 without them
   * - LEF
     - 199 pins, south on M5; supply on M6
     - 986 pins: 513 west and 257 east on M4, 216 north on M5; supply on M8 and M9
   * - Liberty
     - 199 ports, clock ``clk_core``
     - 986 ports, clocks ``clk_cfg`` and ``clk_core``
   * - SPEF
     - 165 drivers without parasitics, none with loads
     - 485 drivers without parasitics, none with loads
   * - SDC
     - 6 files; no unconstrained endpoint in any
     - 6 files; no unconstrained endpoint in any (the shift files list 7,078 ``scan_en`` pins and 445 clock
       gates)
   * - GDS
     - 56.592 by 89.64 um, 116 cells
     - 466.56 by 233.28 um, 167 cells

The worst slack of each read-back equalled its reference session's to the hundredth of a ps. The table gives the
read-back's figures with the present writer beside signoff's in rebuild-9 (the lower of setup and output setup,
and of hold and output hold).

.. list-table:: Worst setup and hold in the SDC read-back against signoff (ps)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Level
     - Scenario
     - Read-back setup
     - Signoff setup
     - Read-back hold
     - Signoff hold
   * - ``nsq_tile``
     - func SS
     - 7.57
     - 7.57
     - 10.32
     - 10.32
   * - ``nsq_tile``
     - func TT
     - 154.64
     - 154.64
     - 10.57
     - 10.57
   * - ``nsq_tile``
     - func FF
     - 215.27
     - 215.27
     - 6.01
     - 6.01
   * - ``nsq_tile``
     - shift SS, TT, FF
     - 4,950.10; 5,133.23; 5,226.71
     - 4,950.1; 5,133.2; 5,226.7
     - 10.32; 10.57; 6.01
     - 10.32; 10.57; 6.01
   * - ``nsq_top``
     - func SS
     - 19.83
     - 19.83
     - 19.96
     - 19.96
   * - ``nsq_top``
     - func TT
     - 137.39
     - 137.39
     - 16.36
     - 16.36
   * - ``nsq_top``
     - func FF
     - 194.52
     - 194.52
     - 6.06
     - 6.06
   * - ``nsq_top``
     - shift SS, TT, FF
     - 530.53; 618.63; 671.48
     - 530.53; 618.63; 671.48
     - 19.96; 16.36; 6.06
     - 19.96; 16.36; 6.06

With the writer of b05e287 the top's functional setup read 136.50 ps at TT and 195.40 ps at FF, 0.9 ps off
signoff's, from registers that its session found nearest the mean (``u_regs/pending_dither[23]`` at TT and
``u_collect/g_tile[5].g_lane[0].receive_lane[3]`` at FF). The worst path there runs from ``in_valid``. Its
setup counts from the late arrival at the reference register and takes credit for the clock path that this
register shares with the capture register. Neither is the midpoint by which the register is chosen, so
registers 0.02 ps apart at the midpoint gave setup 0.9 ps apart. At SS the hand-off also named another register
(``u_collect/g_tile[2].g_lane[0].receive_lane[3]``), with the same worst slack as signoff's. Signoff
times shift with the ``ICG`` cells' conditions removed from its copy of the kit's Liberty and ``scan_en`` held at
the port, and the hand-off SDC with the conditions kept and ``scan_en`` held at the pins. The two agree at every
corner. The flow itself times the shift paths with ``scan_en`` free, in functional mode: the top's ECO stage read
+6.1 ps of hold that way at both corners, the same as the shift read-back at FF.

Each writer session of the top took 62 to 67 s and each SDC read-back 38 to 41 s. In rebuild-9 the whole
target took 6 minutes on four jobs, from the first copy to the last read-back. On one job of three threads the
top's writer sessions took 52 to 62 s, its SDC read-backs 25 to 34 s, and the whole target 13 minutes.

The hand-off SDC sets the clocks propagated itself, and the read-back does not, so a session that reads the
files as they stand gives these figures. A plain OpenSTA session (``sta``) on the top's logic netlist, FF SPEF
and Liberty and ``nsq_top_shift_FF.sdc`` read 671.48 and 6.06 ps, and ``check_setup`` reported no
unconstrained endpoint.

Release 1.0's shift SDC, read back at FF by ``make handoff-bad`` (b05e287, and again on the copies with the
present writer, with the same lines), fails in four ways. Without the
flow's ``clock_tree_built`` its helper leaves the clocks ideal. With them propagated by hand the same file read
-4.4 ps of hold from ``in_valid``.

.. code-block:: text

   FAIL  build/handoff/bad/nsq_top_shift_1.0.sdc does not stand alone: source /opt/signoff/sdc.tcl
   FAIL  clocks not propagated: clk_core clk_cfg
   FAIL  12458 unconstrained endpoints, such as {out_data[0]} {out_data[100]} ...
   FAIL  setup 667.72 ps, final database 671.48 ps, 3.76 ps apart (at most 0.50)
   FAIL  hold 15.29 ps, final database 6.06 ps, 9.23 ps apart (at most 0.50)

Open points
===========

* The top flow's final timing (``flow/top/final.tcl``), its ECO and its swap stage read ``6_final.spef`` and
  ``9_eco.spef`` by the database's stored names, and lose the parasitics of cloned clock-gate nets (64 STA-1650
  warnings in rebuild-9's ``final.log``, 124 in ``eco.log``; 92 in rebuild-10s's ``swap.log`` and ``final.log``).
  The hand-off SPEF sets the divider to ``|``, and the SDC writer, the top's views and the read-back each read it
  with every name found.
* The reference register is the nearest to a mean that the next register misses by a fraction of a femtosecond
  (0.0003 ps at TT in rebuild-9). The writer finds it again in its own session and does not read signoff's
  ``effective.sdc``, because ``make signoff`` writes the hand-off before the top's signoff run. Any change in what
  the two sessions time can name another register, so the registers of a new build should be compared with
  signoff's ``build/signoff/nsq_top/timing/MODE/CORNER/effective.sdc``.
* No read-back compares the Liberty's arcs with timing of the layout, and the GDS is not run through DRC or LVS
  here. Sign-off does the latter.
* The hand-off SDC names about 7,500 pins in shift, so it must be written again after any change of the
  layout.
