Run clean-4: both levels signed off, flat timing met
====================================================

Run clean-4 is ``make signoff`` on commit d425c72, at a fixed eight threads
a stage, started on a copy of run clean-3's build folder. Against clean-3 it
changes only the ECO stage: the top's scan inputs of chains 0 to 7 get a
delay cell each, as the APB inputs do. The stage stamps follow the content of
each stage's inputs, so the run redid the partition's ECO stage, final, GDS
and views (the final netlist again equal byte for byte to clean-2's and
clean-3's), the top from its floorplan on (its routed database equal byte
for byte to clean-3's), both sign-off runs, the project's own checks and the
simulations. Stage times of the top's redone stages, in seconds: placement
116 + 66, clock tree 148, global route 361, detailed route 601, ECO 1135 (two
rounds), final 76. The lock comparison was not applicable, because the
checkout stood outside the project's workspace.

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
       SI); at SS +23.7 ps, no longer on a scan input
   * - worst slew at SS (320 ps)
     - 294.2 ps
     - 292.4 ps
   * - clock-pin slew at TT (60 ps)
     - 44.5 ps
     - 53.9 ps
   * - clock latency, skew at SS
     - 291.3, 137.4 ps
     - 436.5, 153.6 ps
   * - static drop
     - 0.76%, 5.34 mV (at most 1%)
     - 1.22%, 8.53 mV at ``u_port1`` (at most 2%)
   * - power at TT, workload
     - 43.8 mW
     - 193.5 mW with the four partitions
   * - placed cells, cell area
     - 39,005, 4,762.7 µm² (53.4% of the core)
     - 30,232, 3,697.3 µm²
   * - mutants (all, control)
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.64%
     - 99.84%, 99.77%
   * - routing, DRC, LVS, IR, crossings, levels, record
     - pass
     - pass

The worst paths are in ``clean-4-paths.txt`` (``scripts/worst_paths.py``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``flat_timing``, func and shift, SS and FF
     - PASS, all four
     - func SS setup +10 ps (core), +25 ps (line), +1,421 ps (APB); hold
       +24 ps at SS and +5 ps at FF (core), +11 ps (line, FF), +16 ps (APB,
       FF); shift hold +24 ps at SS, +5 ps at FF
   * - ``clock_tree`` func and shift, SS
     - FAIL (1 miss)
     - core insertion 566.7 ps (595: met), skew 171.5 ps (100: miss); line
       101.8 ps and 5.9 ps
   * - ``clock_tree`` func and shift, FF
     - FAIL (1 miss)
     - core insertion 361.5 ps, skew 123.2 ps
   * - ``level_area``
     - FAIL (1 miss)
     - partition 53.4%, top 43.4% (52% +/- 4%: miss); widest top channel
       3.29 µm (at most 12); SLVT 0.43%
   * - ``hold_buffers``
     - PASS
     - 569.9 µm², 2.51% of the standard-cell area over five instances:
       cross-domain 0.70%, macro 0.56%, scan 0.87%, other 0.38%
   * - ``scripts-fault``
     - PASS
     - each of the four scripts failed on its bad input
   * - four-state reset simulation and its six fault runs
     - PASS
     - no unknown output after release; each run with one reset held off
       failed as required (``apb_pready``, ``sw0_ready``, ``line0_lock`` to
       ``line3_lock``)
   * - scan shift, top (13 chains) and partition (9 chains)
     - PASS
     - 2,641 and 782 shift cycles at 10 ns; the fault run fails as required

The flat hold from ``scan_in[6]`` (-6.7 ps at SS on clean-3) is closed. The
flat core clock skew and the top's utilization stay open
(``signoff/pending``); the causes of the skew are in ``clean-2.rst``.

.. image:: gmpd_top_clean-4.png

.. image:: gmpd_port_clean-4.png
