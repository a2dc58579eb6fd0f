Runs
====

Each row is one run of the flow or of ``signoff`` that decided something.
Setup slack is at the slow corner (SS, 0.63 V, 100 C) and hold slack at the
fast corner (FF), with 5% derates and the specification's uncertainty. Up to
placement the clocks are ideal and the wires estimated, and hold is not timed.
From the clock tree stage on, the clocks are propagated; wires are estimated
from placement or the global route, and extracted after detailed routing.
Overflow is the total of the global route. The DRC count is the detailed
router's own. Cell counts exclude taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS core / line / APB (ps)
     - TNS (ps)
     - hold WNS core / line (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - sizing
     - partition
     - synthesis at 6, 7, 8, 10 tributaries
     -
     -
     -
     -
     -
     - 39,563 to 59,081
     - 4,379 to 6,481
     - ``sizing.rst``
   * - port-t10
     - partition, 10 tributaries
     - detailed placement
     - 0.0 / 0.0
     - 0
     -
     - not measured
     -
     - 58,077
     - 6,842
     - ``placement-trial.rst``
   * - port-t6-a
     - partition
     - detailed placement
     - +103.8 / +16.5
     - 0
     -
     - not measured
     -
     - 39,188
     - 4,637
     - ``placement-trial.rst``
   * - port-band
     - partition
     - failed in legalization (DPL-0033)
     -
     -
     -
     -
     -
     -
     -
     - ``placement-trial.rst``
   * - port-t6-b
     - partition
     - detailed placement
     - +92.3 / +8.8
     - 0
     -
     - 5,840
     -
     - 39,235
     - 4,641
     - ``placement-trial.rst``
   * - port-t6-c
     - partition
     - detailed placement
     - +90.3 / +9.7
     - 0
     -
     - 0
     -
     - 39,190
     - 4,636
     - ``placement-trial.rst``
   * - top-a
     - top
     - failed in legalization (DPL-0036)
     -
     -
     -
     -
     -
     -
     -
     - ``placement-trial.rst``
   * - top-b
     - top
     - detailed placement
     - -401.7 / +59.3 / +1571.8
     - -58,896
     -
     - 0
     -
     - 35,416
     - 3,740
     - ``placement-trial.rst``
   * - top-c
     - top
     - failed in legalization (DPL-0036)
     -
     -
     -
     -
     -
     -
     -
     - ``placement-trial.rst``
   * - top-d
     - top
     - detailed placement
     - -4.0 / +66.8 / +1413.5
     - -6.5
     -
     - 0
     -
     - 35,393
     - 3,730
     - ``placement-trial.rst``
   * - function
     - top (RTL)
     - bench and mutants
     -
     -
     -
     -
     -
     -
     -
     - ``function.rst``
   * - port-route
     - partition
     - GDS, views, sign-off
     - +12.8 / +5.8
     - 0
     - +5.4 / +9.3
     - 0
     - 0
     - 38,615
     - 4,777
     - ``partition-route.rst``, ``clock-tree-and-hold.rst``
   * - signoff-port
     - partition
     - whole ``signoff run``
     - +5.7, all modes and corners
     - 0
     - +5.4
     - 0
     - 0
     - 38,615
     - 4,790
     - ``signoff-partition.rst``
   * - top-route
     - top
     - detailed route (global-route timing)
     - -33.2 / -28.9 / +1579.7
     - -2,036.6
     - -9.6 / +35.1
     - 0
     - 0
     - 30,157
     - 3,675
     - ``top-route.rst``
   * - port-route-2
     - partition
     - GDS, views (after the ECO stage, extracted)
     - +28.3 / +6.0
     - 0
     - +5.7 / -7.4
     - 0
     - 0
     - 38,866
     - 4,798
     - ``partition-route-2.rst``
   * - signoff-port-2
     - partition
     - whole ``signoff run``, OPEN
     - +6.2, all modes and corners
     - 0
     - -7.1 (10 endpoints)
     - 0
     - 0
     - 39,152
     - 4,811
     - ``signoff-partition.rst``
   * - top-trial
     - top, earlier partition views
     - global route
     - 0.0 / -28.9 / +1682.3
     - -634
     - +8.1 / +35.2
     - 0
     -
     - 29,974
     -
     - ``top-route-3.rst``
   * - top-route-2
     - top
     - GDS, whole ``signoff run`` (FAIL, 20 pass)
     - -121.5 (scan route in func)
     - -507.4
     - -8.2 (APB)
     - 0
     - 0
     - 30,128
     - 3,661
     - ``top-route-3.rst``
   * - top-route-3
     - top
     - GDS, whole ``signoff run`` (FAIL, 25 pass)
     - -25.2 (scan input in func)
     - -40.7
     - -2.1 (APB reset synchronizer)
     - 0
     - 0
     - 30,176
     - 3,666
     - ``top-route-3.rst``
   * - clean-1
     - partition
     - ``make signoff`` from an empty build folder, whole ``signoff run`` (FAIL, 25 pass)
     - +6.4, all modes and corners
     - 0
     - +0.2
     - 0
     - 0
     - 39,004
     -
     - ``clean-1.rst``
   * - clean-1
     - top
     - ``make signoff`` from an empty build folder, whole ``signoff run`` (FAIL, 23 pass)
     - +20.5, all modes and corners
     - 0
     - +5.7
     - 0
     - 0
     - 30,220
     - 3,697
     - ``clean-1.rst``
   * - port-eco-3
     - partition
     - ECO stage of commit 8e2d1a5 on clean-1's routed partition, whole ``signoff run`` (26 pass, failing only on a stale pending row)
     - +6.4, all modes and corners
     - 0
     - +5.4
     - 0
     - 0
     -
     -
     - ``clean-1.rst``, ``clean-2.rst``
   * - clean-2
     - partition
     - ``make signoff`` from an empty build folder, whole ``signoff run`` (PASS, 27 checks)
     - +6.4, all modes and corners
     - 0
     - +5.4
     - 0
     - 0
     - 39,005
     - 4,763
     - ``clean-2.rst``
   * - clean-2
     - top
     - ``make signoff`` from an empty build folder, whole ``signoff run`` (FAIL, 27 pass)
     - +23.1, all modes and corners
     - 0
     - +5.9
     - 0
     - 0
     - 30,219
     - 3,696
     - ``clean-2.rst``
   * - clean-3
     - partition
     - ``make signoff`` on clean-2's build folder, ECO stage onward; whole ``signoff run`` (PASS, 27 checks)
     - +6.4, all modes and corners
     - 0
     - +5.4
     - 0
     - 0
     - 39,005
     - 4,763
     - ``clean-3.rst``
   * - clean-3
     - top
     - ``make signoff`` on clean-2's build folder, floorplan onward; whole ``signoff run`` (PASS, 29 checks)
     - +23.1, all modes and corners
     - 0
     - +5.9
     - 0
     - 0
     - 30,218
     - 3,696
     - ``clean-3.rst``
   * - clean-4
     - partition
     - ``make signoff`` on clean-3's build folder, ECO stage onward; whole ``signoff run`` (PASS, 27 checks)
     - +6.4, all modes and corners
     - 0
     - +5.4
     - 0
     - 0
     - 39,005
     - 4,763
     - ``clean-4.rst``
   * - clean-4
     - top
     - ``make signoff`` on clean-3's build folder, floorplan onward; whole ``signoff run`` (PASS, 29 checks)
     - +23.1, all modes and corners
     - 0
     - +5.9
     - 0
     - 0
     - 30,232
     - 3,697
     - ``clean-4.rst``
   * - cts-trial-1 to 3
     - partition
     - clock tree and global route on clean-4's placement, three ways of balancing the gated branches
     -
     -
     -
     -
     -
     -
     -
     - ``closure-trials.rst``
   * - cts-trial-3
     - partition
     - route, ECO, final and views on trial 3's global route; ``signoff run`` (record only failing, on the bench's new length)
     - +5.4, all modes and corners
     - 0
     - +4.9
     - 0
     - 0
     - 38,820
     - 4,744
     - ``closure-trials.rst``
   * - top-outline-1 to 5
     - top
     - floorplan at 54,228 µm² to global route on clean-4's partition views; legalization, strips and partition feeds
     -
     -
     -
     -
     -
     -
     -
     - ``closure-trials.rst``
   * - top-A
     - top
     - floorplan to GDS on cts-trial-3's partition; ``signoff run`` (levels, goals and record only failing)
     - +19.5, all modes and corners
     - 0
     - +9.1
     - 0
     - 0
     - 30,270
     - 3,676
     - ``closure-trials.rst``
   * - clean-5
     - partition
     - ``make signoff`` from an empty build folder in the project's checkout (commit 1539dcc); whole ``signoff run`` (PASS, 29 checks) and ``--release`` (PASS)
     - +5.4, all modes and corners
     - 0
     - +4.9
     - 0
     - 0
     - 38,820
     - 4,744
     - ``clean-5.rst``
   * - clean-5
     - top
     - as above; whole ``signoff run`` (PASS, 30 checks) and ``--release`` (PASS)
     - +19.5, all modes and corners
     - 0
     - +9.1
     - 0
     - 0
     - 30,270
     - 3,676
     - ``clean-5.rst``
   * - eco1-trial-1
     - top, ECO 1
     - ``eco/eco1.tcl`` first version on clean-5's routed top, to extraction
     - -117.7 (write data), 69 failing
     - -3,004
     - +9.2
     - not kept
     - not kept
     - 30,358 (flow count)
     - 3,687
     - ``eco1.rst``
   * - eco1-trial-2
     - top, ECO 1
     - committed ``eco/eco1.tcl`` on clean-5's routed top, final views; whole ``signoff run`` (FAIL on a fill exception, one goal bound and missing record rows, all mended in the configuration)
     - +18.3, all modes and corners
     - 0
     - +9.4
     - 0
     - 0
     - 30,470
     - 3,692
     - ``eco1.rst``
   * - clean-6
     - partition
     - ``make signoff`` from an empty build folder in the project's checkout (commit 92fc138), release 1.0 rebuilt with equal netlists; whole ``signoff run`` (PASS, 29 checks)
     - +5.4, all modes and corners
     - 0
     - +4.9
     - 0
     - 0
     - 38,820
     - 4,744
     - ``clean-6.rst``
   * - clean-6
     - top, release 1.0
     - as above; whole ``signoff run`` (PASS, 30 checks)
     - +19.5, all modes and corners
     - 0
     - +9.1
     - 0
     - 0
     - 30,270
     - 3,676
     - ``clean-6.rst``
   * - clean-6
     - top, ECO 1
     - as above, ``eco/eco1.tcl`` on the 1.0 top's routed database; whole ``signoff run`` (PASS, 31 checks, frozen included) and ``--release`` (PASS)
     - +18.3, all modes and corners
     - 0
     - +9.4
     - 0
     - 0
     - 30,470
     - 3,692
     - ``clean-6.rst``, ``eco1.rst``
   * - t10-synth-1
     - both levels, 10 tributaries
     - synthesis
     -
     -
     -
     -
     -
     - 59,034 and 28,440
     - 6,472 and 3,288
     - ``t10-synthesis.rst``
   * - t10-place-1
     - partition, 10 tributaries
     - global route (trial, stopped in detailed route)
     - +15.1 / +3.3 at placement; +0.5 core at global route
     - 0
     - +8.1 / +9.1 at global route
     - 0
     -
     - 58,138
     - 6,838
     - ``t10-placement.rst``
   * - t10-pass-1
     - partition, 10 tributaries
     - GDS, views; whole ``signoff run`` (FAIL: slack, mutants, structure)
     - +1.9, all modes and corners
     - 0
     - -1.3 (line bus, 2 endpoints)
     - 0
     - 0
     - 57,808
     - 7,048
     - ``t10-pass-1.rst``
   * - t10-pass-1
     - top, 10 tributaries
     - GDS; whole ``signoff run`` (FAIL: routing, lvs, ir, levels)
     - +10.2, all modes and corners
     - 0
     - +6.5
     - 0
     - 1 short
     - 29,909
     - 3,665
     - ``t10-pass-1.rst``
   * - t10-pdn-1
     - top, 10 tributaries
     - GDS; ``signoff run --only`` placement, grid, routing, power, ir, lvs (every item passed but t10-pass-1's pending rows)
     - +2.1 / +37.0 / +1,665.3 (flow, after the ECO)
     - 0
     - +8.1 / +25.1
     - 0
     - 0
     - 29,901
     - 3,665
     - ``t10-pdn-1.rst``
   * - t10-cov-2, t10-mut-2, t10-mut-4
     - top and partition, 10 tributaries, RTL
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     -
     - ``t10-function.rst``, ``t10-mutants.rst``
   * - t10-signoff-2
     - partition and top, 10 tributaries
     - ``signoff run`` again on t10-pass-1's layouts: OPEN (partition: slack; top: routing, lvs, ir, levels)
     - +1.9 / +10.2
     - 0
     - -1.3 / +6.5
     - 0
     - 0 / 1 short
     - 57,808 / 29,909
     - 7,048 / 3,665
     - ``t10-pass-1.rst``
   * - clean-7
     - partition, top and ECO 1's top, release 1.x
     - as clean-6, beside t10-pass-1; whole ``signoff run`` of each (PASS), netlists equal to clean-6's
     - +5.4 / +19.5 / +18.3
     - 0
     - +4.9 / +9.1 / +9.4
     - 0
     - 0
     - 38,820 / 30,270 / 30,470
     - 4,744 / 3,676 / 3,692
     - ``clean-7.rst``
   * - t10-hold-1
     - partition, 10 tributaries
     - post-route ECO with the new hold step on t10-pass-1's routed database, GDS; ``signoff run --only`` slack and the layout groups (slack PASS but for the two stale pending rows, layout PASS)
     - +1.9, all modes and corners
     - 0
     - +3.7
     - 0
     - 0
     - 57,811
     - 7,049
     - ``t10-hold-1.rst``
   * - t10-clock-1
     - partition, 10 tributaries
     - clock tree trials on t10-pass-1's databases: tree builder settings, gate cloning, padding at global route and on the extracted wires
     -
     -
     -
     -
     -
     -
     -
     - ``t10-clock-1.rst``
   * - t10-pass-2
     - partition, 10 tributaries
     - GDS, abstract, whole ``signoff run`` (PASS); own checks PASS
     - +1.5 / +7.3 (flow)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0
     - 58,563
     - 7,126
     - ``t10-pass-2.rst``
   * - t10-pass-2
     - top, 10 tributaries
     - GDS, whole ``signoff run`` (PASS); own checks PASS
     - +14.4 / +38.0 / APB met (sign-off and flow)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 29,849
     - 3,661
     - ``t10-pass-2.rst``
   * - clean-8
     - partition
     - GDS, abstract, whole ``signoff run`` (PASS)
     - +6.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 38,718
     - 4,783
     - ``clean-8.rst``
   * - clean-8
     - top
     - GDS, whole ``signoff run`` (PASS); own check ``clock_tree`` fails (111.3 ps)
     - +19.0 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 30,263
     - 3,675
     - ``clean-8.rst``
   * - clean-8
     - ECO 1's top
     - GDS, whole ``signoff run`` (PASS)
     - +18.4 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 30,463
     - 3,690
     - ``clean-8.rst``
   * - clean-8
     - partition, 10 tributaries
     - GDS, abstract, whole ``signoff run`` (PASS)
     - +5.7 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - 0
     - 58,092
     - 7,085
     - ``clean-8.rst``
   * - clean-8
     - top, 10 tributaries
     - GDS, whole ``signoff run`` (PASS); own checks PASS
     - +11.3 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 29,834
     - 3,659
     - ``clean-8.rst``
   * - clean-9
     - partition
     - GDS, abstract, whole ``signoff run`` (PASS)
     - +6.7 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 39,136
     - 4,826
     - ``clean-9.rst``
   * - clean-9
     - top
     - GDS, whole ``signoff run`` (PASS); own checks PASS
     - +15.5 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 30,266
     - 3,676
     - ``clean-9.rst``
   * - clean-9
     - ECO 1's top
     - GDS, whole ``signoff run`` (PASS); own checks PASS
     - +7.1 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 30,466
     - 3,691
     - ``clean-9.rst``
