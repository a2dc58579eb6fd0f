.. include:: handoff_run.txt

Ennadai-GMPD hand-off views
===========================

``make handoff`` builds the views below under ``$(BUILD)/handoff`` from a
build that ``make signoff`` has finished (``flow/handoff.mk``). Every view is
made from the layout of run |run| (flow of commit |commit|). The run is named
once, in ``doc/handoff_run.txt``: the make rules write it into the views'
headers, and this page and the integration notes take it from there. For the
next run, change the two lines of that file and run ``make handoff`` again;
make redoes only the views whose inputs changed (the physical stages are not
touched, since their content stamps do not change).

Every view that has a comment syntax starts with a comment that names it, its
generator, the file of the build folder it was made from and the run: ``//``
in Verilog and SPEF, ``#`` in LEF and SDC, ``/* */`` in Liberty. GDS has no
comment syntax, so the two GDS files are copied as they are; their origin is
the table below and ``SHA256SUMS``.

Views
-----

.. list-table::
   :header-rows: 1

   * - file (under ``handoff/``)
     - what it is
     - generator
     - run, commit
   * - ``gmpd_port/gmpd_port.lef``
     - partition abstract: outline 161.136 x 69.12 µm, 468 signal pins on M4
       (west, east) and M5 (south), VDD and VSS straps on M5, obstruction of
       M1 to M5
     - ``flow/abstract.tcl`` (``write_abstract_lef``), copied by
       ``flow/handoff_view.py``
     - |run|, |commit|
   * - ``gmpd_port/gmpd_port_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - partition timing models at SS (0.63 V, 100 °C), TT (0.70 V, 25 °C) and
       FF (0.77 V, 0 °C), one corner a session, from the routed partition and
       its SPEF, without the ports' driving cells
     - ``flow/abstract.tcl`` (``write_timing_model``), copied by
       ``flow/handoff_view.py``
     - |run|, |commit|
   * - ``gmpd_port/gmpd_port.gds``
     - partition layout (no layout inside the kit's SRAM macros, for which
       the kit has no GDS)
     - ``flow/gds.py`` (from ``flow/final.tcl``), copied unchanged
     - |run|, |commit|
   * - ``gmpd_port/gmpd_port.v``
     - final partition netlist, fill and tap cells left out
     - ``flow/final.tcl`` (``write_verilog``), copied by
       ``flow/handoff_view.py``
     - |run|, |commit|
   * - ``gmpd_port/gmpd_port_all_corners.spef``
     - partition parasitics, one file for SS, TT and FF (see below)
     - ``flow/final.tcl`` (``extract_parasitics``), copied by
       ``flow/handoff_view.py``
     - |run|, |commit|
   * - ``gmpd_port/gmpd_port_func.sdc``, ``gmpd_port_shift.sdc``
     - partition constraints, one plain SDC for each mode (see below)
     - ``flow/handoff_sdc.tcl`` from ``constraints/gmpd_port.sdc``
     - |run|, |commit|
   * - ``gmpd_top/gmpd_top.lef``
     - top abstract: die 165.168 x 328.32 µm, 1,205 signal pins on M4 (west,
       east) and M5 (south), VDD and VSS straps on M9
     - ``flow/final.tcl`` (``write_abstract_lef``), copied by
       ``flow/handoff_view.py``
     - |run|, |commit|
   * - ``gmpd_top/gmpd_top.gds``
     - the die, the four partitions included
     - ``flow/gds.py`` (from ``flow/final.tcl``), copied unchanged
     - |run|, |commit|
   * - ``gmpd_top/gmpd_top.v``
     - final top netlist, ``gmpd_port`` as four instances (link it with
       ``gmpd_port.v`` or with the partition's Liberty)
     - ``flow/final.tcl`` (``write_verilog``), copied by
       ``flow/handoff_view.py``
     - |run|, |commit|
   * - ``gmpd_top/gmpd_top_all_corners.spef``
     - the top's parasitics (the partitions' insides are in
       ``gmpd_port_all_corners.spef``), one file for SS, TT and FF
     - ``flow/final.tcl`` (``extract_parasitics``), copied by
       ``flow/handoff_view.py``
     - |run|, |commit|
   * - ``gmpd_top/gmpd_top_func.sdc``, ``gmpd_top_shift.sdc``
     - top constraints, one plain SDC for each mode
     - ``flow/handoff_sdc.tcl`` from ``constraints/gmpd_top.sdc``
     - |run|, |commit|
   * - ``hold_buffers.txt``
     - hold-buffer area by class (cross-domain, macro, scan, other), by level
       and by instance (``u_port0`` to ``u_port3`` and the top's own)
     - ``scripts/hold_buffers.tcl`` (the project's own check) on the two
       final netlists
     - |run|, |commit|
   * - ``gmpd_top_eco1/gmpd_top.gds``, ``.lef``, ``.v``,
       ``_all_corners.spef``, ``_func.sdc``, ``_shift.sdc``,
       ``hold_buffers.txt``
     - release 1.1: the top after ECO 1 (saturating error counters), the
       same views as ``gmpd_top/`` and the hold-buffer split with the
       partitions. The partition's views are those of ``gmpd_port/``, since
       the ECO does not touch it.
     - ``eco/eco1.tcl`` on ``gmpd_top/6_final.odb``, then
       ``flow/final.tcl``; SDC, copies and checks as for ``gmpd_top/``
     - |run|, |commit|
   * - ``checks/*_layout.txt``, ``checks/*_timing_*.txt``
     - the views read back (below)
     - ``flow/handoff_check_layout.py``, ``flow/handoff_check.tcl``
     - |run|, |commit|
   * - ``SHA256SUMS``
     - checksums of the views and of ``hold_buffers.txt``
     - ``flow/handoff.mk``
     - |run|, |commit|

``work/`` holds the SDC generator's logs and the reference constraints it
compares against; it is not part of the hand-off.

There is no Liberty model of ``gmpd_top``: the flow writes timing models of
the partition only. The top is timed from its netlist, SPEF and SDC, with the
partition's Liberty (or its netlist and SPEF) for the four instances.

The views have the limits that run |run|'s sign-off reports note (run record
of |run|, What was not checked). The GDS passed DRC on a sample of windows and
LVS by tracing metal and vias to the cells' pins, with no device extracted.
Arcs of the partition's Liberty views that start or end at an SRAM, such as
the line inputs' setup and hold at the FIFO, are estimates (typical-only SRAM
view, with the SRAMs' cell delays derated by 10%).

Parasitics
----------

The flow extracts once, in ``flow/final.tcl``, with OpenRCX and the kit's
``rcx_patterns.rules``. Those rules hold a single RC model (``DensityModel
0``); the kit has no maximum or minimum RC set. SS, TT and FF therefore share
one SPEF, which is why each level has one file named ``_all_corners.spef``
rather than one a corner. Sign-off extracts again for each corner and its
``SS.spef``, ``TT.spef`` and ``FF.spef`` equal the flow's ``6_final.spef``
byte for byte but the date line (run |run|).

Constraints
-----------

``constraints/gmpd_port.sdc`` and ``constraints/gmpd_top.sdc`` serve both
modes and the flow: they read ``SIGNOFF_MODE`` or ``::sdc_mode``, and count
the port budgets from the mean clock arrival at the registers through
``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``. ``flow/handoff_sdc.tcl``
turns each into one plain SDC a mode:

- it reads the final layout of the level at SS, TT and FF with its SPEF, sets
  ``SIGNOFF_MODE`` and reads the committed SDC as sign-off does, so that
  ``at_mean_arrival`` picks its reference register on the built trees;
- it then evaluates the committed SDC again in a Tcl interpreter whose SDC
  commands print themselves: variables and expressions become numbers,
  object queries keep their patterns, ``at_mean_arrival`` becomes
  ``-clock CLOCK -reference_pin PIN``, and each comment of the source is kept
  above the commands it governs. Branches of the other mode and the flow's
  own branch (``scan_en`` free) are left out, and ``set_propagated_clock
  [all_clocks]`` is added at the end;
- in a second session it reads the written file with ``SIGNOFF_MODE`` and
  ``::sdc_mode`` set to the other mode and compares OpenSTA's
  ``write_sdc`` of it with that of the committed SDC as sign-off read it.
  The rule fails on any difference; on run |run| all four files match
  (1,470 lines of ``write_sdc`` for each partition mode, 3,964 and 3,867 for
  the top's).

Times are in ps and capacitances in fF, the units of the kit's Liberty. The
reference register is the one nearest the mean arrival at SS, TT and FF
together; sign-off, one corner a session, picks one a corner. Each SDC names
its register and its offsets from the means in a comment (on run |run| at
most 0.2 ps for every clock).

Checks
------

``make handoff`` reads the views back before it finishes:

- ``checks/<level>_layout.txt``: the GDS has the level as its only top cell
  and the die as its bounding box, and the LEF holds the level's macro at the
  die size of the level's sign-off report (KLayout, ``flow/handoff_check_layout.py``).
- ``checks/<level>_timing_<mode>.txt``: OpenSTA reads the kit's Liberty, the
  partition's Liberty views (for the top), the level's netlist, its SPEF and
  its SDC of the mode, and reports the worst slack of each group of ports
  and, at the top, the clock arrival at the partitions' clock pins, which the
  integration notes quote. These are reports for integration, and no figure
  in them is held to sign-off's.
- ``hold_buffers.txt`` is written only when the check's verdict is PASS; its
  class totals are those of the run's own check (479.9 µm², 2.12%).
