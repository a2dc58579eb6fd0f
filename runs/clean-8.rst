Line-error mend, all levels (clean-8)
=====================================

The partition's RTL changed at commit ``127d6aa``: ``frame_track`` ignores a
frame start away from row 1 while it tracks rows and keeps its OMFI
prediction while aligned, taking a new OMFI sequence only after one
confirming frame; ``overhead`` drops pending Cm and CnD and marks the Cm in
use not valid while the port is not aligned; ``line_write`` judges each
frame's MFAS against the value at lock counted on by one a frame. Every level
that holds the partition was therefore built again: ``gmpd_port`` and
``gmpd_top`` (release 1.0), ECO 1's top (release 1.1), and ``gmpd_port_t10``
and ``gmpd_top_t10`` (release 2.0).

All five levels were built from an empty build folder, seven threads a stage,
by two ``make`` invocations side by side (``abstract final eco1-final`` and
``t10-final t10-abstract``). Synthesis to detailed routing ran on the flow of
commit ``127d6aa``, which equals that of ``b5b3387``. The post-route ECO of
both partitions, and every stage of the three tops, ran on ``flow/eco.tcl``
of commit ``2338f61`` (below). Sign-off ran as ``signoff run
signoff/NAME.toml -j 4 --record`` (``-j 5`` for ``gmpd_top_t10``) on the bench
of commit ``903759a``, the own checks as the recipes of ``make
own-checks-layout``, ``own-checks``, ``own-checks-layout-t10`` and
``own-checks-t10``.

Every level gives SIGNOFF PASS. Every own check of release 2.0 passes. Of
release 1.x's own checks, ``clock_tree`` fails: the core skew over all
registers at SS is 111.3 ps against 100 ps. Run clean-9 (``runs/clean-9.rst``)
rebuilt release 1.x from global route to mend it, and release 2.0's figures
are those of this run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``gmpd_port``
     - ``gmpd_top``
     - ``gmpd_top_eco1``
     - ``gmpd_port_t10``
     - ``gmpd_top_t10``
   * - verdict
     - PASS (28)
     - PASS (29)
     - PASS (30)
     - PASS (28)
     - PASS (30)
   * - setup at SS, func (ps)
     - +6.9
     - +19.0
     - +18.4
     - +5.7
     - +11.3
   * - hold at FF (ps)
     - +4.6
     - +7.8
     - +7.7
     - +3.5
     - +8.5
   * - clock-pin slew at TT (ps)
     - 51.1
     - 30.5
     - 30.5
     - 52.7
     - 29.8
   * - placed cells, cell area (µm²)
     - 38,718, 4,783.3
     - 30,263, 3,674.9
     - 30,463, 3,690.4
     - 58,092, 7,084.8
     - 29,834, 3,659.4
   * - static IR drop, power at TT (estimates)
     - 0.76%, 43.8 mW
     - 1.28%, 193.2 mW
     - 1.28%, 193.2 mW
     - 0.76%, 49.4 mW
     - 1.22%, 215.5 mW
   * - mutants, all / control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20

ECO 1 added 200 cells, moved and removed none, resized 15 and routed 368 nets
again (goals 200, 0, 0, 30, 400). Survivors of the tops' draws at six are 10,
26 and 94, the equivalent mutants of ``runs/function.rst`` (arguments E, F,
G) under new numbers. At ten the top's draw leaves 9, 32 and 95 (the same
three) and 17, the reset value of tributary 9's accumulator of port 0, which
is loaded at the first multiframe start before any decision reads it. The
partition's draw at ten leaves 9, 12, 25, 102 and 109, as recorded in
``runs/t10-mutants.rst``.

Own checks of release 2.0
-------------------------

All pass: flat setup +6 ps at SS and hold +4 ps at FF in both modes; core
insertion 512.0 ps and skew 65.9 ps at SS (333.6 ps and 53.0 ps at FF), the
macros 26.1 ps ahead of the registers' mean; level utilization 53.1% and
53.4%, top region 40.30 µm, widest channel 2.38 µm, outline 1.99 to 1, SLVT
0.39% of cells; hold cells 2.06% of cell area (cross-domain 0.50%, macro
0.32%, scan 1.06%, other 0.17%), counted with the ``hold_pin`` endpoint cells
of every stage; scan shift through 13 chains and the four-state reset
simulation on both final netlists.

Own checks of release 1.x
-------------------------

Flat timing (+19 ps setup at SS and +4 ps hold at FF, in both modes),
level area (53.6%, 53.8%, outline 1.99 to 1, SLVT 0.50%), hold cells (1.94%:
cross-domain 0.70%, macro 0.30%, scan 0.75%, other 0.19%), the simulations and
every fault run pass. ``clock_tree`` fails at SS::

    instance core_clk func slow u_port0: 4229 registers, 397.8 to 505.2 ps, mean 430.3
    instance core_clk func slow top: 2271 registers, 414.8 to 431.1 ps, mean 422.8
    MISS core_clk skew: 111.3 ps over the specification's 100 ps

Timed on the partition alone, its ungated registers arrive at 237 to 250 ps
and the registers behind the holding and assembly clock gates of tributaries
1, 3 and 5 at 305 to 332 ps; the six sinks that the ECO's clock-slew repair
moved onto a copy of one of those leaves arrive at 344 ps. These are the
gated branches that the derivative's partition pads its early branches
against. Release 1.x's flow did not take that step, and on the earlier
placements its gated branches had stayed within the budget (flat skew
67.9 ps, run clean-5).

Failed on the way
-----------------

* The 1.x partition's post-route ECO split six clock leaves of tributaries
  1, 3 and 5 (``eco: 5 clock pins of clknet_3_6__leaf_...u_assembly_gate.gclk
  over 55 ps on a copy of BUFx12_ASAP7_75t_L``), and its detailed routing
  stopped with ``[ERROR DRT-1231] Pin
  u_eb_write.g_tributary\[5\].holding_word\[15\]$_DFF_P_/SI does not have
  access point``. A retry that read the pin's name from the stage log
  (commit ``5d0cdf4``) found nothing, because OpenROAD writes its log only
  later. The retry of commit ``2338f61`` needs no name: the new cells are
  legalized again with a site of padding on each side and every cell within a
  micron of them is routed again (``eco: DRT-1231 in round 1, 81 new cells
  padded, 1371 nets of 694 cells routed again``), after which the stage
  ended with no violation.
* The derivative partition's ECO started while ``flow/eco.tcl`` was being
  rewritten, read a cut copy and stopped with ``Error: eco.tcl, 339 missing
  close-bracket``. It ran again from the routed database.
* The derivative partition's first sign-off started on a patched copy of the
  bench taken before commit ``903759a``; it was stopped and run again after
  ``make t10-sources``.

Not checked here: the hand-off views, ``signoff run --release``, and one
``make signoff`` through every release from an empty folder.
