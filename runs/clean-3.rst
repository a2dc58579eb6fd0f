Run clean-3: both levels signed off
===================================

Run clean-3 is ``make signoff`` on commit 095809a, at a fixed eight threads
a stage, started on a copy of run clean-2's build folder. Against clean-2
it changes only the ECO stage (commit 798dc0a: clock-slew buffers one to
each group of slow sinks within 20 µm, in both rounds, and none ahead of a
partition's clock pin) and the records. The stage stamps follow the
content of each stage's inputs, so the run redid:

- the partition's ECO stage, final, GDS and views. They came out the same
  as clean-2's (the final netlist and the fast view compare equal byte for
  byte), since none of the partition's slow clock sinks lay more than 20 µm
  apart and no clock sink was over 55 ps after the first round;
- the top from its floorplan on, since its floorplan and placement read
  the partition's rewritten views. Its routed database compares equal byte
  for byte with clean-2's; the ECO stage differed;
- both sign-off runs, the project's own checks and the simulations.

The lock comparison was not applicable, because the checkout stood outside
the project's workspace.

Stage times of the redone stages, in seconds: partition ECO 953 (two
rounds), final 69, views 5 + 29 + 30 + 31; top floorplan 2, power grid 30,
placement 141 + 81, clock tree 150, global route 415, detailed route 599,
ECO 1056 (two rounds), final 74. The partition's sign-off run took 12
minutes and the top's 18.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - partition
     - top
   * - verdict
     - **SIGNOFF PASS**, 27 checks
     - **SIGNOFF PASS**, 29 checks
   * - setup slack, all modes and corners
     - +6.4 ps (``line_lock`` output budget, SS)
     - +23.1 ps (``u_counters.kind3[1]`` to ``ram_write_data[23]``, SS)
   * - hold slack
     - +5.4 ps at FF (``line_data[126]`` to a FIFO macro's write data)
     - +5.9 ps at FF (``u_apb_slave.cm_gain[7]`` to a counter register's
       SI)
   * - worst slew at SS (320 ps)
     - 294.2 ps
     - 292.4 ps
   * - clock-pin slew at TT (60 ps)
     - 44.5 ps
     - 53.9 ps (``u_apb_reset_sync.release_chain[0]``)
   * - clock latency, skew at SS
     - 291.3, 137.4 ps
     - 436.5, 155.5 ps
   * - port skew at SS
     - 29.6 ps (at most 47.7)
     - 88.4 ps on ``apb_clk`` (at most 250)
   * - static drop
     - 0.76%, 5.34 mV (at most 1%)
     - 1.22%, 8.53 mV at ``u_port1`` (at most 2%)
   * - power at TT, workload
     - 43.8 mW
     - 193.5 mW with the four partitions (187.6 mW of it in macros, the
       partitions' views included)
   * - placed cells, cell area
     - 39,005, 4,762.7 µm² (53.4% of the core)
     - 30,218, 3,696.2 µm²
   * - mutants (all, control)
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.64%
     - 99.84%, 99.77%
   * - routing, DRC, LVS, IR, crossings, levels, record
     - pass
     - pass

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``flat_timing`` func and shift at FF
     - PASS
     - hold +5 ps (core), +11 ps (line), +17 ps (APB); setup +170 ps
   * - ``flat_timing`` func SS
     - **FAIL** (1 miss)
     - setup +10 ps (core), +25 ps (line), +1,418 ps (APB); hold -6.7 ps on
       ``scan_in[6]`` to ``edge_st_cm[44]``'s SI, the only endpoint under
       0 (a probe listed every endpoint under 0.015 ps at SS and FF)
   * - ``flat_timing`` shift SS
     - **FAIL** (1 miss)
     - hold -6 ps on the same path
   * - ``clock_tree`` func and shift, SS
     - FAIL (1 miss)
     - core insertion 566.7 ps (595: met), skew 171.5 ps (100: miss);
       line 101.8 ps and 5.9 ps
   * - ``clock_tree`` func and shift, FF
     - FAIL (1 miss)
     - core insertion 361.5 ps, skew 123.2 ps
   * - ``level_area``
     - FAIL (1 miss)
     - partition 53.4%, top 43.4% (52% +/- 4%: miss); widest top channel
       3.29 µm (at most 12); SLVT 794 of 186,239 cells, 0.43%
   * - ``hold_buffers``
     - PASS
     - 569.4 µm², 2.50% of the standard-cell area over five instances:
       cross-domain 0.70%, macro 0.56%, scan 0.87%, other 0.37%
   * - ``scripts-fault``
     - PASS
     - each of the four scripts failed on its bad input
   * - four-state reset simulation and its six fault runs
     - PASS
     - no unknown output over 1,500 core cycles after release; each run
       with one reset held off failed as required
   * - scan shift, top (13 chains) and partition (9 chains)
     - PASS
     - 2,641 and 782 shift cycles at 10 ns; the fault run fails as required

What moved against clean-2
--------------------------

Without the ECO stage's buffers ahead of ``u_port0/core_clk`` and
``u_port3/core_clk``, ports 0 and 3 are clocked as the clock tree stage
balanced them. The flat core insertion fell from 666.8 to 566.7 ps, under
the specification's 595 ps, and the flat skew from 271.7 to 171.5 ps; the
top's own skew at SS fell from 183.6 to 155.5 ps and its worst clock-pin
slew from 68.1 to 53.9 ps.

The same move brought the mean of all core registers, from which the flat
script counts the top's input budgets, earlier than the top's own
registers' mean, from which the top's sign-off counts them. The top's
sign-off reads +22.0 ps of hold at SS from ``scan_in[6]`` (its worst hold
at SS); flat, with the input launched at 379.4 ps of early clock against a
capture clock of 460.1 ps, the path misses by 6.7 ps. The path runs through
the input buffer alone (a ``BUFx2`` driving 23.1 fF) into the SI pin.

Follow-up
---------

- ECO stage (commit d425c72): the top's scan inputs of chains 0 to 7 get a
  delay cell each, as the APB inputs do. Run clean-4 runs it.
- ``runs/signoff.csv`` holds this run's figures.

.. image:: gmpd_top_clean-3.png

.. image:: gmpd_port_clean-3.png
