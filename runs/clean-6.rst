Run clean-6: release 1.0 rebuilt and ECO 1 signed off from an empty build folder
=================================================================================

Run clean-6 is ``make signoff`` at a fixed eight threads a stage, started
from an empty build folder in the project's own checkout on commit 92fc138,
so sign-off's lock comparison was judged at every level. The README and
``runs/release-1.1.rst`` were being written in the same checkout while it ran
and were not committed, and the build reads neither. It took 1 hour 42
minutes (6,093 s). One ``make signoff`` built both levels of release 1.0,
then ECO 1 on the top's routed database (``eco/eco1.mk``), and ran
``signoff run`` on the partition, the 1.0 top and the ECO's top, and the
project's own checks and simulations on both tops.

A first attempt on commit f3c431a ran in a clone of the checkout outside the
project's own folder, where the lock comparison cannot be made (the
partition's run gave lock N/A). It was stopped after the partition's sign-off,
and commit 436b31e removed an unused variable from ``eco/eco1.tcl`` before
the run was started again in the checkout.

Release 1.0 came out the same as run clean-5: the final netlists of both
levels and the top's DEF are equal byte for byte to clean-5's, and every
sign-off figure of the two levels but the simulation time is unchanged. ECO 1's final netlist and DEF
are equal byte for byte to those of trial eco1-trial-2 (``eco1.rst``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - partition
     - top, release 1.0
     - top, ECO 1 (release 1.1)
   * - verdict
     - **SIGNOFF PASS**, 29 checks
     - **SIGNOFF PASS**, 30 checks
     - **SIGNOFF PASS**, 31 checks (frozen included); ``--release`` PASS
   * - setup slack, all modes and corners
     - +5.4 ps (``line_lock`` output budget, SS)
     - +19.5 ps at SS
     - +18.3 ps at SS
   * - hold slack
     - +4.9 ps at FF, ``line_data`` into a FIFO SRAM (estimate: typical-only
       SRAM view)
     - +9.1 ps at FF
     - +9.4 ps at FF
   * - clock-pin slew at TT (60 ps)
     - 54.7 ps
     - 28.6 ps
     - 28.6 ps
   * - clock latency, skew at SS (sign-off's figures)
     - 266.3, 62.6 ps
     - 412.7, 51.7 ps
     - 413.9, 51.8 ps
   * - static drop (estimate: typical-only SRAM view)
     - 0.76%
     - 1.55%
     - 1.55%
   * - power at TT, workload (estimate: typical-only SRAM view)
     - 43.8 mW
     - 193.3 mW with the four partitions
     - 193.3 mW with the four partitions
   * - placed cells, cell area
     - 38,820, 4,743.5 µm²
     - 30,270, 3,676.1 µm²
     - 30,470, 3,691.6 µm²
   * - frozen figures (goals)
     -
     -
     - 200 cells added, 0 moved, 0 removed, 15 resized, 367 nets routed
       again (at most 200, 0, 0, 30, 400)
   * - mutants (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - routing, DRC, LVS, IR, crossings, levels, goals, record, lock
     - pass
     - pass
     - pass

The worst paths are in ``clean-6-paths.txt`` (``scripts/worst_paths.py``).
The ECO's top has the same worst setup path as 1.0's, from ``loop_ki[14]``
into the loop filter's ``ki_part2[78]``, at +18.3 ps against +19.5 ps. The
path is not one that the ECO changed, and the cause of the 1.2 ps was not
traced. Its worst hold path is also 1.0's, at +9.4 ps against +9.1 ps.

Own checks
----------

Every own check and simulation passed on both tops, and the fault runs passed
on release 1.0's.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 top
     - ECO 1 top
   * - ``flat_timing``, func and shift, SS and FF
     - setup +9 ps at SS, hold +4 ps at FF and +30 ps at SS
     - the same
   * - ``clock_tree``, core clock at SS (FF)
     - insertion 471.6 (295.4) ps, skew 67.9 (52.1) ps, late against early
       121.0 ps
     - insertion 472.5 (296.1) ps, skew 67.9 (52.1) ps, late against early
       121.1 ps
   * - ``level_area``
     - top utilization 53.9%, outline 1.9878, widest channel 2.04 µm, SLVT
       0.46%
     - top utilization 54.0%, the same outline and channels, SLVT 0.50%
   * - ``hold_buffers``
     - 2.12% of cell area (cross-domain 0.70, macro 0.50, scan 0.67, other
       0.25)
     - the same
   * - scan shift, four-state reset
     - pass, with their fault runs
     - pass (the fault runs are not repeated on the ECO's top)

What was not checked
--------------------

Sign-off's notes are those of run clean-5 (``clean-5.rst``) at the
partition and the 1.0 top. The ECO's top has the same notes, with 153,017
DRC markers left unjudged in 19 rules that stock blocks break (152,848 on the
1.0 top) and 10 of 9,478 RTL compare points left to random runs (7 on the
1.0 top). The own checks' fault runs and the partition's own scan simulation
ran on release 1.0 only.
