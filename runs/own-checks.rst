Own checks on the routed levels
===============================

The project's own checks (``flow/signoff.mk``, ``flow/sims.mk``) ran on the
sign-off netlists and parasitics of runs port-route-2 and top-route-3, with
the make targets of ``make signoff``'s own-check step started one by one on
the same build folder. The scan shift simulation of the linked top had not
finished when this record was written, so no figure of it is claimed here.
The own checks of the later runs are in their own records
(``runs/clean-2.rst`` to ``runs/clean-5.rst``); on run clean-5 the area
check also judges the top's 2:1 outline, and its fault run against a 1.5 to
1 target failed as required; the flat timing script's
faults named below were fixed in commit df11972, and the reset simulation's
fault run in commit d87c109.

An own check of clock-pin slew at every corner and mode is called for only
where the SDC sets a clock-path transition limit. Neither level's SDC sets
one, so that script is not written; clock-pin slew is judged by
sign-off's clocks check at TT against its 60 ps bar.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``level_area``
     - FAIL (1 miss)
     - partition 53.9%, top 43.2% against 52% +/- 4% (miss); widest top
       channel 3.29 µm (at most 12); SLVT 978 of 186,784 cells, 0.52%
   * - ``hold_buffers``
     - PASS
     - 525.1 µm², 2.29% of the standard-cell area over four partitions and
       the top (at most 10%): cross-domain 0.51%, macro 0.49%, scan 0.81%,
       other 0.48%
   * - ``clock_tree`` func, SS
     - FAIL
     - core insertion 608.0 ps (595), skew 192.1 ps (100); line insertion
       105.7 ps, skew 6.0 ps
   * - ``clock_tree`` func, FF
     - FAIL
     - core insertion 383.1 ps, skew 124.6 ps (100)
   * - ``clock_tree`` shift, SS and FF
     - FAIL
     - core skew 157.4 and 108.8 ps; 7,688 partition clock pins without an
       arrival
   * - ``flat_timing`` func, SS
     - FAIL
     - core setup -187 ps, line setup -91 ps, hold +16 ps
   * - ``flat_timing`` func, FF
     - FAIL
     - APB hold -2 ps
   * - ``flat_timing`` shift, SS and FF
     - FAIL
     - 7,688 register clock pins see no rising edge; APB hold -2 ps at FF
   * - ``scripts-fault``
     - PASS
     - each of the four scripts failed on its bad input
   * - four-state reset simulation
     - PASS
     - 3,440 line, 4,128 switch and 190 APB samples over 1,000 core cycles
       after the last release, none unknown
   * - its fault run (``apb_rst_n`` never asserted)
     - FAIL
     - the run passed where it must fail, so on the final netlists it no
       longer shows an APB side left unreset

What the misses mean
--------------------

- Core clock, flat. The top delays its own tree to the partitions' mean (441.7
  ps at SS), which puts the latest partition flop at 608 ps and spreads the
  core registers of all five instances over 192 ps. Ports 0 and 3 are fed
  about 42 ps later than ports 1 and 2, and each partition's own tree spreads
  27 ps at its ports and more inside. The partitions' 299 ps tree is the
  cause; the top cannot reach the 100 ps limit around it.
- Flat setup at SS. The worst core path is the scan route from port 3's
  lockup latch to a top scan flop's SI in func. The top's SDC bounds that
  route from the partition's pin, which is no startpoint in the flat netlist,
  so the bound does not carry over. The line misses (-91 ps) come from the
  reference: flat, the line budgets count from a partition register's clock
  (about 93 ps late), while the specification and the top count them from the
  clock pin. Both are faults of the flat script's constraints, not of the
  layout, and they are not yet fixed.
- Shift mode, flat. 7,688 clock pins inside the partitions have no arrival
  with ``scan_en`` held at 1 across the linked netlist; the cause was not
  found in this session.
- APB hold -2 ps at FF is the same path as in the top's sign-off run.

Each miss stands in ``signoff/pending`` under a key without a colon.
