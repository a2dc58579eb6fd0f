Run clean-2: make signoff from an empty build folder
====================================================

Run clean-2 is ``make signoff`` on commit c244bbb, at a fixed eight threads
a stage, in an empty build folder on a newly installed machine of the same
kind as before. It ran in one piece, without restarts, in 1 hour 57
minutes: both levels from synthesis to GDS, ``signoff run`` on the
partition and then on the top, and the project's own checks and
simulations. The lock comparison was not applicable, because the checkout
stood outside the project's workspace.

Against run clean-1 it carries the ECO stage's slew margins of 15% and its
second round (commit 8e2d1a5), and the top's func bound from scan inputs on
chains 0 to 7 and 12 only (commit 5dd4d36).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - partition (s)
     - top (s)
   * - synthesis
     - 32
     - 23
   * - global and detailed placement
     - 229 + 78
     - 106 + 58
   * - clock tree
     - 148
     - 137
   * - global route with repair
     - 534
     - 363
   * - detailed route
     - 879
     - 614
   * - ECO stage
     - 835 (two rounds)
     - 1152 (two rounds)
   * - final and GDS; views
     - 57; 4 + 21 + 23 + 24
     - 78

The partition's sign-off run took 11 minutes (DRC 9.4, mutants 10.9, in
parallel) and the top's 20 (DRC 18.3, mutants 19.6).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - partition
     - top
   * - verdict
     - **SIGNOFF PASS**, 27 checks
     - SIGNOFF FAIL, 27 pass; clocks and record fail
   * - setup slack, all modes and corners
     - +6.4 ps (``line_lock`` output budget, SS)
     - +23.1 ps (``u_counters`` register to register, SS)
   * - hold slack
     - +5.4 ps at FF (``line_data[126]`` to a FIFO macro)
     - +5.9 ps at FF (APB register to a counter's SI)
   * - worst slew, SS (320 ps)
     - 294.2 ps
     - 292.4 ps
   * - clock-pin slew, TT (60 ps)
     - 44.5 ps
     - **68.1 ps**, one APB register
   * - clock latency, skew at SS
     - 291.3, 137.4 ps
     - 436.5, 183.6 ps
   * - static drop (1% partition, 2% top)
     - 0.76% (5.34 mV)
     - 1.22% (8.53 mV at ``u_port1``)
   * - power at TT, workload
     - 43.8 mW
     - 193.5 mW with the four partitions
   * - placed cells, utilization
     - 39,005, 53.4%
     - 30,219
   * - mutants (all, control)
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 
     - 99.84%, 99.77%
   * - routing, DRC, LVS
     - pass
     - pass

The partition's figures equal those of run port-eco-3 (the ECO stage of
commit 8e2d1a5 on run clean-1's routed partition), whose build was lost
with the earlier machine. The partition is signed off on this run.

Two items of the top failed:

- clocks: ``u_apb_slave.request_wdata[23]`` reads 68.1 ps of clock slew at
  TT against 60 ps. It is one of eight APB sinks that the ECO stage had
  put behind a single ``BUFx4`` of their own, spread over 82 µm; the stage
  reads its own extraction at 68.1 ps too, but only ran that repair in its
  first round, before the buffer existed. The same read showed the ECO's
  buffers ahead of ``u_port0/core_clk`` and ``u_port3/core_clk`` legalized
  50 µm away from those pins, which they fed at 83.6 and 78.4 ps and
  delayed against the top's balance (sign-off reads those pins through the
  partition's views and does not count them).
- record: 1,038 excepted endpoints against the recorded 1,042 of run
  clean-1, since commit 5dd4d36 narrowed the scan input bound.

Own checks
----------

The project's own checks ran on this run's sign-off netlists and
parasitics (``build/reports``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``flat_timing``, func and shift, SS and FF
     - PASS, all four
     - func SS setup +10 ps (core), +25 ps (line); func FF hold +5 ps
       (core), +11 ps (line), +15 ps (APB); shift hold +5 ps at FF
   * - ``clock_tree`` func SS
     - FAIL (2 misses)
     - core insertion 666.8 ps (595), skew 271.7 ps (100); line 101.8 and
       5.9 ps
   * - ``clock_tree`` func FF
     - FAIL (1 miss)
     - core insertion 425.9 ps, skew 187.5 ps (100)
   * - ``clock_tree`` shift SS and FF
     - FAIL
     - as in func
   * - ``level_area``
     - FAIL (1 miss)
     - partition 53.4%, top 43.4% against 52% +/- 4% (miss); widest top
       channel 3.29 µm (at most 12); SLVT 794 of 186,239 cells, 0.43%
   * - ``hold_buffers``
     - PASS
     - 569.6 µm², 2.50% of the standard-cell area over five instances:
       cross-domain 0.70%, macro 0.56%, scan 0.87%, other 0.38%
   * - ``scripts-fault``
     - PASS
     - each of the four scripts failed on its bad input
   * - four-state reset simulation
     - PASS
     - 5,107 line, 6,128 switch and 286 APB samples over 1,500 core cycles
       after the last release, none unknown; 37 APB reads, lock on all
       four ports
   * - its fault runs (each reset held off)
     - PASS
     - all six failed as required: ``apb_pready``, ``sw0_ready``,
       ``line0_lock`` to ``line3_lock`` unknown
   * - scan shift, top (13 chains) and partition (9 chains)
     - PASS
     - 2,641 and 782 shift cycles at 10 ns; the fault run with a chain
       dropped from the expectation fails as required

Flat core clock: where the skew comes from
------------------------------------------

A probe of the partition alone (OpenSTA at SS on its final netlist and
parasitics, every core register's clock pin) puts 4,221 register clock pins
between 286.7 and 433.5 ps, with 98% of them under 375 ps:

- 26 sinks behind the ECO stage's clock-slew buffers, on five leaves of the
  assembly clock gates of tributaries 1, 3 and 5, arrive at 380 to 433 ps;
- the rest of those gated branches arrive at 344 to 379 ps;
- the other registers lie between 287 and 330 ps.

At the top, the clock tree stage feeds ports 0 and 3 at 160 ps and ports 1
and 2 at 121 ps (placement estimates), since all four buffers stand midway
between the partitions and ports 0 and 3 are reached across their
neighbours. The flat skew of 271.7 ps at SS is about these two spreads
added to the top's own registers' spread. Meeting 100 ps needs the gated
branches balanced inside the partition, slew buffers that do not add a
stage, and equal feeds to the four partitions; none of this was tried in
this run.

Follow-up
---------

- ECO stage (commit 798dc0a): clock-slew buffers go one to each group of
  slow sinks within 20 µm, in both rounds, never ahead of a partition's
  clock pin, and slow clock pins also call the second round.
- ``runs/signoff.csv`` holds this run's top figures (commit 6f99e0d).

The layouts of this run are in ``gmpd_port_clean-2.png`` and
``gmpd_top_clean-2.png``.

.. image:: gmpd_top_clean-2.png

.. image:: gmpd_port_clean-2.png
