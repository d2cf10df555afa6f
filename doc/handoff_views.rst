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
   * - SDC of each mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - copied from ``constraints/``
   * - Estimate note (top only)
     - ``ESTIMATE.txt``
     - ``make/handoff.mk``
   * - Logs
     - ``logs/write.log``, ``readback/VIEW.log``
     - ``scripts/handoff_read_*.tcl`` and ``scripts/handoff_read_*.py``

``make handoff-views`` writes the views alone. ``make handoff`` also reads them back and fails if any view fails
or cannot be read. ``make handoff-bad`` removes ``clk_core`` from a copy of the tile's abstract and passes only if
the LEF read-back fails and names that pin.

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
* The SDC files are the ones the flows and sign-off read. Their port budgets count from the mean clock arrival of
  the registers, found when the SDC is read on a built tree. They source ``/opt/signoff/sdc.tcl`` and need
  ``set ::clock_tree_built 1`` before ``read_sdc``. We tried writing each mode resolved at SS instead, with fixed
  reference pins, but at FF that file read the top's shift hold from ``in_valid`` at -13.8 ps, so it was dropped.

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
   * - SPEF and SDC
     - OpenROAD, ``scripts/handoff_read_spef.tcl``
     - On the logic netlist and that corner's Liberty, every name of the SPEF is found, and
       ``report_parasitic_annotation`` leaves no driver with loads unannotated. The SDC of one mode (func at SS
       and TT, shift at FF) reads without a warning and defines the level's clocks. The worst slack is printed
       for reference only.
   * - GDS
     - KLayout, ``scripts/handoff_read_gds.py``
     - One top cell, named as the level, whose bounding box equals the die of the final DEF. Fill cells are
       present, and no cell is empty except the SRAM, which has no layout of its own.

Results
=======

We ran ``make handoff`` on copies of the final databases of rebuild-3 (commit 2739010), with the flows' files
held by ``make -o``, two jobs of one thread each. Every read-back passed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - nsq_tile
     - nsq_top
   * - Netlists
     - 52,794 instances (31,744 physical only), 21,050 without them
     - 1,369,960 instances (1,330,253 physical only), 39,707 without them
   * - LEF
     - 199 pins, south on M5; supply on M6
     - 986 pins: 513 west and 257 east on M4, 216 north on M5; supply on M8 and M9
   * - Liberty
     - 199 ports, clock ``clk_core``
     - 986 ports, clocks ``clk_cfg`` and ``clk_core``
   * - SPEF
     - 166 drivers without parasitics, none with loads
     - 514 drivers without parasitics (the tree's dummy loads, unused ``cfg_wdata`` bits), none with loads
   * - Slack in the read-back, for reference (setup, hold)
     - SS func 13.9, 7.7 ps; TT func 133.0, 10.0 ps; FF shift 5,209.6, 4.8 ps
     - SS func 15.1, 10.7 ps; TT func 143.1, 8.6 ps; FF shift 661.1, -10.8 ps
   * - GDS
     - 54.864 by 86.4 um, 114 cells
     - 453.6 by 226.8 um, 164 cells

From an empty ``build/handoff`` the target took 258 s, and the last run, in which every step but the copies ran
again, took 263 s. The top's three Liberty sessions took 63 to 77 s each, its extraction 36 s, and each of its SPEF
read-backs about 40 s.

Open points
===========

* The read-back's FF hold in shift mode at the top, -10.8 ps from ``in_valid`` to ``u_sequencer/mark_b``, is not
  what sign-off read for the same path in rebuild-3 (0.0 ps), from the same SDC and equal parasitics. The SDC
  takes the mean clock arrival at ``u_collect/base_b[3]`` (387 ps at FF) in the read-back, and at
  ``u_feed/feed_data[464]`` in sign-off. We have not found why the two means differ, so the read-back's slack is
  no sign-off figure.
* The top flow's final timing (``flow/top/final.tcl``) reads the database by its stored names, and loses the
  parasitics of the cloned register-file gate (``clone_1_u_regs/group_gate/icg``, 44 warnings in rebuild-3's
  ``final.log``). The top's views escape those names in memory first, and the flow scripts are unchanged. The
  tile's database reads its SPEF without a lost name.
* No read-back compares the Liberty's arcs with timing of the layout, and the GDS is not run through DRC or LVS
  here. Sign-off does the latter.
* ``make handoff`` ran inside rebuild-8's ``make signoff`` in a clean clone (release 1.0) and read all 40 views
  back; that ``make signoff`` ran in two invocations, the second after a fix of the top's ECO script.
