Derivative first full pass (t10-pass-1)
=======================================

Both levels of the ten-tributary derivative were built from synthesis to GDS
with ``make t10-final`` (eight threads) on commit ``3fc77ef``, the frozen RTL
(``runs/t10-rtl-freeze.rst``), by release 1.x's stage scripts with one fix
(below). The partition's sign-off ran as ``signoff run
signoff/gmpd_port_t10.toml -j 6 --record`` and the top's with ``-j 8
--record``, on the bench of commit ``a0eb6fb``. The own checks ran as the
recipes of ``make own-checks-layout-t10`` and ``own-checks-t10``. Release
1.x's levels were rebuilt beside it in the same empty build folder (run
clean-7, ``runs/clean-7.rst``). Layout pictures:
``gmpd_port_t10_pass-1.png`` and ``gmpd_top_t10_pass-1.png``; congestion maps
after global route, from ``scripts/congestion_map.tcl``:
``gmpd_port_t10_congestion.png`` and ``gmpd_top_t10_congestion.png``; worst
paths: ``t10-pass-1-paths.txt``.

Neither level is signed off. The partition failed ``slack`` (hold at FF),
``mutants`` and ``structure`` (the last two since mended), the top ``routing``, ``lvs``, ``ir`` and
``levels``, and the own clock-tree check missed the core skew. Every other
check of both levels and every other own check passed, setup and hold at the
top included.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, six (clean-7)
     - partition, ten
     - top, six (clean-7)
     - top, ten
   * - sign-off verdict
     - PASS
     - FAIL: slack, mutants, structure
     - PASS
     - FAIL: routing, lvs, ir, levels
   * - setup at SS, func (ps)
     - +5.4
     - +1.9
     - +19.5
     - +10.2
   * - hold at FF (ps)
     - +4.9
     - -1.3
     - +9.1
     - +6.5
   * - placed cells
     - 38,820
     - 57,808
     - 30,270
     - 29,909
   * - cell area (µm²)
     - 4,743.5
     - 7,048.3
     - 3,676.1
     - 3,665.0
   * - die (µm)
     - 161.14 x 69.12
     - 186.19 x 84.24
     - 165.17 x 328.32
     - 190.90 x 380.16
   * - utilization (own check)
     - 53.3%
     - 52.9%
     - 53.9%
     - 53.5%
   * - power at TT (estimate: typical-only macro views)
     - 43.8 mW
     - 49.1 mW
     - 193.3 mW
     - 214.5 mW
   * - static IR drop (estimate)
     - 0.76%
     - 0.76%
     - 1.55%
     - 4.84% (limit 2%)
   * - router violations, shorts
     - 0
     - 0
     - 0
     - 1 short
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 25 of 30 / 18 of 20 (27 of 30 / 18 of 20 in t10-mut-4)
     - 28 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - bench, ``bench_port_gbps``
     - 60.2
     - 100.37
     - 60.2
     - 100.37

.. list-table:: Own checks on the derivative
   :header-rows: 1

   * - check
     - result
   * - ``flat_timing``, both modes, SS and FF
     - PASS: setup +2 ps at SS, hold +4 ps at FF
   * - ``clock_tree``
     - FAIL at SS: core_clk insertion 556.3 ps (at most 595), skew 122.4 ps
       (at most 100); FF passes. Line clocks 109.4 ps and 7.8 ps
   * - ``level_area``
     - PASS: partition 52.9%, top 53.5%, top region 40.30 µm, widest channel
       2.38 µm, die 1.99 to 1, SLVT 0.40% of cells
   * - ``hold_buffers``
     - PASS: 1.86% of standard-cell area (cross-domain 0.50, macro 0.35,
       scan 0.83, other 0.18)
   * - scan shift, both levels linked and the partition alone
     - PASS (13 chains; top chains 749 and 750 flops)
   * - four-state reset (Icarus)
     - PASS

Misses and their causes
-----------------------

Partition hold. Two line-bus endpoints, ``line_valid`` into the first FIFO
macro's write enable, miss hold at FF by 1.3 ps in both modes. The flow's
post-route repair read the same -1.3 ps and left it: its second round only
repairs endpoints that it reads under 2 ps of slack with its 5 ps margin, and
the line endpoints of this input sit behind the delay cells already placed in
the FIFO gap. Class: cross-domain.

Partition structure. The configuration listed ``cfg_wdata[8]`` and
``cfg_wdata[9]`` as unread, as at six, but at ten the tributary enables read
them. The configuration was corrected, and ``--only structure`` then passed
(7 of 7).

Partition mutants. The draw over the partition's modules caught 25 of 30 (the
bar is 26). The bench's new run ``restart`` (``runs/t10-mutants.rst``) catches
two more: ``signoff run signoff/gmpd_port_t10.toml --only mutants -j 6`` on
commit ``e26dd47`` (run t10-mut-4) passed with 27 of 30 and 18 of 20. The other
survivors have written arguments in tb/README.rst, and one (109) is listed
there as open.

Top short. One short of ``port_scan_in[14]`` to VDD on M6 at (12.3, 295.1) µm.
A top M6 strap runs 0.3 µm below the south edge of ``u_port0``, whose
interface pins sit on that edge, and the detailed router ended with three such
shorts there (``5_route_drc.rpt``), the post-route ECO with four. At six the
straps fell elsewhere against the partition edges. Class: routing, in the grid
against the new outline. The same short fails ``lvs``. The top's ``levels``
fails because the partition's own run failed.

Top IR drop. 4.84% on VDD and 3.09% on VSS against 2%. The drop is not spread:
1,263 of the 1,266 VDD nodes under 0.693 V lie on one rail, the VDD rail of
the top region's north row at y = 210.87 µm beside ``u_port1``, and the worst
VSS node is on the region's south row beside ``u_port2``. The average drop is
0.06%. How those rails reach the grid was not traced in this pass. Class:
power grid.

Core skew. 122.4 ps at SS over every core register of the five instances, with
556.3 ps of insertion. The partition's own register skew at SS is 91.3 ps
(sign-off's ``clock_skew_ns``) against its 60 ps budget, up from 62.6 ps at
six. Class: clock tree.

Flow fix on the way. The post-route ECO stopped on the partition with
"invalid command name NULL": the slow clock leaves were looked up by the
timer's net names, which do not escape generate brackets, and at ten one
leaf of ``eb_write`` (``g_tributary[9]``) was slow. The stage now keys them by
the database's names (commit ``c8beeee``). Release 1.x's netlists are
unchanged by it (run clean-7).

Before and after the write-bound stamps (netlist only, same RTL function):

.. list-table::
   :header-rows: 1

   * - figure
     - trial t10-place-1
     - t10-pass-1
   * - synthesized cells
     - 59,034
     - 59,154
   * - placed setup, registers / ports (ps)
     - +15.1 / -5.4
     - +25.7 / -9.8

Sign-off again (t10-signoff-2)
------------------------------

After the configuration fix, the ``restart`` run and the pending rows, both
levels' sign-off ran again on the same layouts, on commit ``c32dd08`` and its
record-only successors (``signoff run ... -j 8 --record``, partition first).
The partition gave SIGNOFF OPEN with 27 checks passed and only ``slack`` open
(the two line-bus endpoints, -1.3 ps); ``structure`` and ``mutants`` (27 of 30,
18 of 20) passed. The top gave SIGNOFF OPEN with 26 checks passed and
``routing``, ``lvs``, ``ir`` and ``levels`` open, each on its row of
``signoff/pending``. No figure of ``runs/signoff.csv`` moved.

Not run in this pass: ``make handoff`` for the derivative, so the hand-off SDC
at ten was not generated (sign-off's ``sdc`` and ``constrained`` checks read
the SDC at ten and passed). DRC ran on sampled windows (36 of 171 at the
partition, 156 of 780 at the top), as sign-off draws them.
