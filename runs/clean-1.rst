Run clean-1: make signoff from an empty build folder
====================================================

Run clean-1 is the first ``make signoff`` in one piece: both levels built
from synthesis to GDS in an empty build folder, ``signoff run`` on the
partition and then on the top, then the project's own checks and
simulations. It ran at a fixed eight threads a stage. It was started on
commit 5abc653 and stopped twice, once in the partition's global route and
once at the start of its detailed route, to take ECO-stage fixes found in
trials alongside (commits 746364f and 38658ec). Each restart redid only the
stages whose inputs had changed by content: the partition's clock tree
(``flow/hold_delays.tcl``) and everything after it. The layouts, sign-off
runs and own checks below are those of commit 38658ec. The lock comparison
was not applicable in this run, because the checkout stood outside the
project's workspace; ``signoff run --only lock`` passes for both levels from
the workspace on commit 67fb7af, whose ``signoff/`` limits are unchanged.

Changes since the last routed runs
----------------------------------

- Delay cells at endpoints are LVT (``HB4xp67``, ``HB2xp67``, ``BUFx2``),
  whose delay at SS is a smaller multiple of their delay at FF than in RVT
  (2.39 against 2.73 for ``HB4xp67``). The partition's line inputs had missed
  hold by 7.1 ps at the FIFO macros with an RVT chain that used all of the
  setup slack (``runs/partition-route-2.rst``).
- The ECO stage puts the APB inputs' delay cells ahead of its slew repair and
  runs a second hold round on its own extracted wires when hold misses
  remain. Clock sinks get their own buffer in the first round only.
- The top's M6 and M7 straps are at 5.4 µm, half the M8 and M9 pitch.
- The top's scan inputs keep the 5 ns bound in func.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - partition (s)
     - top (s)
   * - synthesis
     - 79
     - 54
   * - global and detailed placement
     - 488 + 186
     - 201 + 119
   * - clock tree
     - 285
     - 329
   * - global route with repair
     - 1268
     - 706
   * - detailed route
     - 2052
     - 1135
   * - ECO stage
     - 795 (one round)
     - 2212 (two rounds)
   * - final, GDS and views
     - 95 + 124
     - 176

The partition's sign-off run took 22 minutes and the top's 47 (its DRC and
mutants items 43 and 38 minutes), the top being built meanwhile.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition port-route-2
     - partition clean-1
     - top top-route-3
     - top clean-1
   * - setup slack, all modes and corners
     - +6.2 ps
     - +6.4 ps
     - -25.2 ps
     - +20.5 ps
   * - hold slack at FF
     - -7.1 ps
     - +0.2 ps
     - -2.1 ps
     - +5.7 ps
   * - worst slew at SS (limit 320 ps)
     - 301.7 ps
     - 331.4 ps (2 pins)
     - 709 ps
     - 296.8 ps
   * - clock-pin slew at TT (60 ps)
     - 51.2 ps
     - 38.0 ps
     - 49.2 ps
     - 54.9 ps
   * - clock latency, skew at SS
     - 298.8, 69.8 ps
     - 291.4, 136.4 ps
     - 442.9, 215.3 ps
     - 440.1, 162.1 ps
   * - static drop (1% partition, 2% top)
     - 0.76%
     - 0.76%
     - 2.14%
     - 1.22%
   * - power at TT, workload
     - 43.9 mW
     - 43.8 mW
     - 193.9 mW
     - 193.5 mW
   * - placed cells
     - 39,152
     - 39,004
     - 30,176
     - 30,220
   * - verdict
     - OPEN, 26 pass
     - FAIL, 25 pass
     - FAIL, 25 pass
     - FAIL, 23 pass

The partition's hold item now passes at +0.2 ps, on the eb_write assembly
registers behind their clock gate, where the ECO stage's clock-sink buffers
had delayed the capture clock after its hold repair. Its slack check still
failed, but only on the pending row that the old line-input miss had left
(sign-off fails a row under which nothing fails). Its electrical check failed
on one net, ``_17069_`` from an ``AO32x1`` to two loads, at 331.4 ps against
320 ps at SS. The ECO stage's slew repair, with a 5% margin on its own
extraction, had seen that net under 304 ps.

At the top, slack, electrical and IR now pass on their own figures and
failed only on the pending rows of top-route-3, which sign-off asks to
remove. The new IR figure is 1.22% on VDD (8.53 mV at ``u_port1``) against
2.14% with the 10.8 µm straps. The ECO stage's second round mended the APB
reset synchronizer's hold (-2.1 ps after the first round in a trial on
top-route-3, +21.2 ps at the stage's end here). Two items failed for new
reasons:

- crossings: the new func bound from the scan input ports also covered
  ``scan_in[8]`` to ``scan_in[11]``, which enter the partitions' line chains
  straight from their ports, and sign-off took those bounded ports for
  asynchronous inputs into the line domains.
- record: the figures in ``runs/signoff.csv`` were those of top-route-3.

The top's ``levels`` item is open while the partition's run fails.

Follow-up
---------

- ECO stage (commit 8e2d1a5): slew and capacitance repair with 15% margins,
  and a second round whenever an endpoint keeps under 2 ps of hold slack or
  a pin is over its slew limit. The partition's ECO stage was run again with
  it on clean-1's routed database (run port-eco-3): its sign-off run passed
  26 checks, setup +6.4 ps and hold +5.4 ps at FF, electrical with no pin
  over, and failed only the slack check on the stale pending row. Its build
  was lost with the machine before a record was written; run clean-2
  rebuilt the same partition with the same figures (``runs/clean-2.rst``).
- Top SDC (commit 5dd4d36): the func bound from scan inputs covers chains 0
  to 7 and 12 only.
- ``signoff/pending`` drops the rows that now fail nothing.

Own checks
----------

The build folder of this run was lost with the machine before all of its
own-check reports had been read. Those that were read: ``clock_tree`` func
SS, core insertion 662.4 ps and skew 264.1 ps (both over the limits), line
101.8 and 5.9 ps; ``flat_timing`` func SS, PASS (setup +10 ps, hold +23 ps);
the four-state reset simulation passed and its fault run without
``apb_rst_n`` failed as required; the top's scan shift simulation passed
on 13 chains. The FF and shift reports, ``level_area``, ``hold_buffers``
and ``scripts-fault`` were not read. Run clean-2 has every own check
(``runs/clean-2.rst``); ``runs/own-checks.rst`` holds those of runs
port-route-2 and top-route-3.

.. image:: gmpd_top_clean-1.png

.. image:: gmpd_port_clean-1.png
