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
       ``asap7.lyt``), copied from ``build/tile/6_final.gds`` and ``build/top/6_final.gds``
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
  the fast view would get the slow clock-to-output. In rebuild-3 the clock-to-output arcs of ``out_valid`` (top)
  start at 845, 641 and 523 ps at SS, TT and FF, and those of the tile's ``code_valid`` at 433, 317 and 251 ps.
* The top's Liberty views are estimates, because the SRAM ``fakeregfile_128x64`` has a typical view only, which
  stands in at every corner. ``ESTIMATE.txt`` is written with them and says so.
* ``write_timing_model`` gives ``VDD`` and ``VSS`` as plain input pins without load, not as ``pg_pin`` groups.
* The tile's pins are all on its south edge on M5, its supply pins on M6, and its obstructions on M1 to M6 and
  the implant layers. The top's modulator bus (``in_*``) is on the west edge and its DAC codes (``out_*``) on the
  east edge, both on M4, and every other pin is on the north edge on M5. Its obstructions are on M1 to M7 and the
  implant layers, and cover the PLL keep-out, from (339.984, 0) to (453.6, 75.6) um, on each of M1 to M7. Above
  M7 the top has only its supply mesh, so its M8 straps are written as pins of ``VDD`` and ``VSS`` beside the M9
  straps, and the writer's obstructions on M8 and M9 are dropped.
* The abstracts obstruct each layer where the level has metal, with a margin, and leave the rest open. In
  rebuild-3 the tile's obstructions cover 94% of M1 to M3, 60% of M4, 43% of M5 and 14% of M6, and the top's 90%
  of M1 falling to 30% of M7. An integrator that must not route across a level should block those layers whole.
* The SPEF is extracted from the final database with the platform's ``rcx_patterns.rules``. The cut layers keep
  the platform's via resistances from the flow, and ``scripts/handoff_write.tcl`` stops if they are missing. The
  kit has one set of extraction rules, so the TT and FF files equal the SS file. Many flat names in the database
  hold a plain ``/``, so the hierarchy divider is set to ``|``. Apart from the date line and name escapes,
  the files of rebuild-3 equal the ``parasitics/SS.spef`` of that run's sign-off at both levels.
* Each SDC is the project's SDC of that mode, resolved for one corner on the final database. The project's
  SDC counts every port budget from the clock pin of the register nearest the mean clock arrival, which a
  helper of the signoff installation finds when the file is read. The hand-off SDC names that register for
  its corner and sources nothing, so a chip team's session reads it alone. The register differs between
  corners (at the top, ``u_collect/g_tile[2].g_lane[0].receive_lane[3]`` at SS and
  ``u_regs/pending_dither[23]`` at TT for ``clk_core``), hence one file a corner.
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
       same SPEF and the project's SDC, with ``scan_en`` held at the pins in the top's shift mode.
   * - GDS
     - KLayout, ``scripts/handoff_read_gds.py``
     - One top cell, named as the level, whose bounding box equals the die of the final DEF. Fill cells are
       present, and no cell is empty except the SRAM, which has no layout of its own.

Results
=======

The figures are from rebuild-9, the build of release 1.0.1, whose ``make signoff`` at b05e287 ran ``make
handoff`` on four jobs of three threads. All 26 read-backs passed. Before that build, ``make handoff`` had run on
rebuild-8's final databases (release 1.0's layout, which rebuild-9 repeats) at d1b8af4 and b05e287, with the
flows' files older than their scripts so that make left them alone. Its SDC files equal rebuild-9's byte for
byte, and its figures are the same.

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
read-back's figures beside signoff's (the lower of setup and output setup, and of hold and output hold), which
are the same in rebuild-8 at aaddd43 and in rebuild-9.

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
     - 136.50
     - 137.39
     - 16.36
     - 16.36
   * - ``nsq_top``
     - func FF
     - 195.40
     - 194.52
     - 6.06
     - 6.06
   * - ``nsq_top``
     - shift SS, TT, FF
     - 530.53; 618.63; 671.48
     - 530.53; 618.63; 671.48
     - 19.96; 16.36; 6.06
     - 19.96; 16.36; 6.06

The top's functional setup at TT and FF is 0.9 ps off signoff's. Its worst path there runs from ``in_valid``,
whose budget counts from the reference register, and signoff's own extraction picks another register near the
same mean (``u_collect/g_tile[4].g_lane[0].middle_lane[3]`` at TT, ``u_regs/pending_taps[11]`` at FF). Signoff
times shift with the ``ICG`` cells' conditions removed from its copy of the kit's Liberty and ``scan_en`` held at
the port, and the hand-off SDC with the conditions kept and ``scan_en`` held at the pins. The two agree at every
corner. The flow itself times the shift paths with ``scan_en`` free, in functional mode: the top's ECO stage read
+6.1 ps of hold that way at both corners, the same as the shift read-back at FF.

Each writer session of the top took 62 to 67 s and each SDC read-back 38 to 41 s. In rebuild-9 the whole
target took 6 minutes on four jobs, from the first copy to the last read-back.

The hand-off SDC sets the clocks propagated itself, and the read-back does not, so a session that reads the
files as they stand gives these figures. A plain OpenSTA session (``sta``) on the top's logic netlist, FF SPEF
and Liberty and ``nsq_top_shift_FF.sdc`` read 671.48 and 6.06 ps, and ``check_setup`` reported no
unconstrained endpoint.

Release 1.0's shift SDC, read back at FF by ``make handoff-bad`` (b05e287), fails in four ways. Without the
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

* The top flow's final timing (``flow/top/final.tcl``) and its ECO read ``6_final.spef`` and ``9_eco.spef`` by
  the database's stored names, and lose the parasitics of cloned clock-gate nets (64 STA-1650 warnings in
  rebuild-8's ``final.log``, 124 in ``eco.log``). The hand-off SPEF sets the divider to ``|`` and reads with
  every name found, and the writer's reference session reads that file.
* No read-back compares the Liberty's arcs with timing of the layout, and the GDS is not run through DRC or LVS
  here. Sign-off does the latter.
* The hand-off SDC names about 7,500 pins in shift, so it must be written again after any change of the
  layout.
