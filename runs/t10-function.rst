Derivative bench, coverage and mutants (t10-cov-2, t10-mut-2)
=============================================================

The bench at ten tributaries ran on commit ``a0eb6fb``, after ``make
t10-sources``, as ``signoff run signoff/gmpd_top_t10.toml --only
lock,design,bench,coverage -j 3`` (t10-cov-2) and ``--only mutants -j 3``
(t10-mut-2). The machine was also routing both levels of release 1.x and the
derivative's partition, so the times are long.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 14 of 14 items: six runs (``workload``, ``model``, ``traffic_events``,
       ``resets``, ``counter_saturation``, ``full_load``) and their build
       steps, 73 s
   * - ``bench_port_gbps``
     - 100.37 (locked goal: at least 100.0; 60.20 at six)
   * - coverage
     - 99.84% of lines, 99.77% of branches (at least 90% each)
   * - mutants
     - 27 of 30 over all modules (90%), 19 of 20 in control logic (95%),
       1,049 s

The four survivors are those of run t10-mut-1 and tb/README.rst gives the
reason for each: mutants 8 (``response_error`` held while the bridge waits for
a counter), 17 (a reset bit of a ``sigma_delta`` accumulator of port 0's
tributary 9, which a multiframe start reloads before it is used), 31 (an
underflow that does not clear a due count, which the resynchronization clears
two cycles later) and 95 (the loop filter's held Cm loaded every cycle).

Earlier runs on the way: run t10-bench-0 on commit ``59aa9cf`` (the bench at
ten before any change for ten) failed ``workload``, ``traffic_events`` and
``counter_saturation``. None of the three was an RTL fault (tb/README.rst,
Ten tributaries). The first two were mended in the bench, the third by the
derivative's own patch of ECO 1's run (``eco/t10_counter_saturation.patch``).

``full_load`` prints the worst write age of each port's ``eb_write``. In
t10-cov-2 it was 7 cycles, the bound. The fault run of the sign-off
configuration (``tests/faults/extra_steer_stage.patch``) was made by hand on a
copy before it was added to the configuration: ``workload``,
``traffic_events`` and ``full_load`` then fail on the write-bound assertion at
8 cycles. The configuration's ``faults`` check runs it in the full sign-off.

Not run here: gatesim at ten (part of the full sign-off of each level).
