Top, second and third routed runs
=================================

These runs rebuilt the top on the partition's views from run port-route-2.
Run top-trial tried the new clock hang on the earlier views, run top-route-2
went to GDS and had the top's first whole sign-off run, and run top-route-3
rebuilds the top from its floorplan with the fixes that the sign-off run
called for.

Partitions fed ahead of the top's tree
--------------------------------------

A partition's registers lie 298.7 ps behind its ``core_clk`` pin at SS
(port-route-2), as long as the top's own tree. Each partition pin now has a
``BUFx12`` of its own on the clock port's net, between the partitions at the
pins' x, and the top's tree is delayed at its root until the top registers'
mean meets the partitions'. The stage prints (top-route-2)::

    cts: u_port0/core_clk at 165.9969800504868 ps
    cts: u_port1/core_clk at 123.78118668943117 ps
    cts: partition registers' mean 443.68310199399036 ps
    cts: top registers' mean 286.31803728642274 ps
    ...
    cts: top registers' mean 441.7180761531201 ps
    cts: 7 delay buffers ahead of the tree's root

A first try placed the four buffers beside the clock port on the west edge.
Their 150 to 260 µm wires, timed with the signal wire estimate, put the pins
at 151 to 251 ps with a 533 ps slew at port 0's pin, and the loop would have
needed more than eight delay buffers. Placing them between the partitions
halved the longest wire.

.. list-table:: Flow slack (ps) at SS for setup and FF for hold
   :header-rows: 1

   * - run, stage
     - core setup / hold
     - line setup / hold
     - APB setup / hold
   * - top-route (earlier), global route
     - -33.2 / -9.6
     - -28.9 / +35.1
     - +1579.7 / +13.2
   * - top-trial (old partition views), global route
     - 0.0 / +8.1
     - -28.9 / +35.2
     - +1682.3 / +12.1
   * - top-route-2, global route
     - +0.2 / +8.2
     - +23.9 / +22.3
     - +1440.9 / +8.5
   * - top-route-2, after the ECO stage, extracted
     - +25.0 / +6.3
     - +24.1 / +21.8
     - +1472.5 / +16.4

Global route had no overflow (11.6% of the resources in use) and detailed
route ended with no violation.

First whole sign-off run of the top
-----------------------------------

``signoff run signoff/gmpd_top.toml`` on top-route-2 (flow inputs of commit
4a6366c) passed lock, design, bench, coverage, mutants, size, placement,
grid, routing, power (195.4 mW), DRC (258 rules, no marker beyond a stock
block's), LVS by tracing, corners, parasitics, clocks (clock-pin slew 51.1 ps
at TT), electrical, sdc, constrained and exceptions. The DRC pass follows the
grid change of commit 4a6366c: a trial top with direct M5 to M8 stacks had
failed ``M6.W.2`` (708 markers) and ``V7.M7.EN.1`` (135). It failed:

=============  ========================================================  ==============================
check          sign-off's line                                           cause and fix
=============  ========================================================  ==============================
slack setup    -121.5 ps, u_port3/scan_out[7] to edge_ev_kind[7]/SI      a scan route timed at the
                                                                         functional period; bound by
                                                                         5 ns in func like the other
                                                                         scan routes (c781a22)
slack hold     -8.2 ps at FF, apb_paddr[5] to u_apb_slave.request_       the ECO's clock buffers moved
               counter/D                                                 the APB reference register,
                                                                         and sign-off picks it at FF
                                                                         alone; constraints read again
                                                                         after the buffers and a delay
                                                                         cell on each APB input
                                                                         (c781a22, 348a200)
gatesim        eb_write assertion at 0 ns in every run from random       the assertions now start at
               starts                                                    the first reset (348a200)
structure      apb_paddr[1:0] unread                                     listed, and the register map
                                                                         says so (c781a22)
crossings      partitions' constant outputs read as asynchronous; raw    listed with reasons (348a200)
               resets reach the partitions' pins
equiv, rtl     u_port0/scan_in[0..7] differ from the RTL                 the stitched partition scan
                                                                         inputs listed as inserted
macros         the partition LEF differs from the one the layout was     the top's floorplan dated from
               made with (obstruction height 68.864 against 68.963 µm)   the earlier partition; rebuilt
                                                                         in top-route-3
ir             2.16% (15.1 mV) on VDD at u_port2, limit 2%               open
levels         the partition's run says FAIL                             partition rerun
record         no row for the top                                        --record on the next run
=============  ========================================================  ==============================

The static drop of 2.16% lies over port 2, fed only through the top's M6
straps (0.544 µm at a 10.8 µm pitch) onto the partition's M5 pins. A 5.4 µm
pitch would double those joins; it was not tried in this session, so the miss
stands in ``signoff/pending``.

Run top-route-3 and its sign-off run
------------------------------------

Top-route-3 rebuilt the top from its floorplan on the partition views of
port-route-2, with the flow and sign-off configuration of commit 348a200. The
tree stage gave the same figures as top-route-2 (seven delay buffers, core
setup +0.8 ps and hold +10.0 ps at the tree). After the ECO stage the flow
read core setup +23.7 ps and hold +6.3 ps, line setup +24.0 ps and hold
+21.8 ps, and APB hold -2.1 ps (one endpoint). The stages took 4.5 minutes
(global placement), 5.1 (tree), 8.7 (global route), 17.8 (detailed route),
16.3 (ECO) and 2.6 (final) on 8 threads.

``signoff run signoff/gmpd_top.toml --record`` took 23 minutes on 12 jobs::

    SIGNOFF FAIL gmpd_top (not signed off): 25 passed; failed: slack, electrical; open: ir, levels

The fixes of the previous run held: gatesim, structure, crossings, equiv,
rtl, macros and DRC pass. These remain, each in ``signoff/pending``:

- setup/func/SS -25.2 ps, ``scan_in[0]`` to ``edge_cfg_rdata[103]/SI`` (2
  endpoints). The top's scan inputs keep their 60% budget in func, and the
  flow, which leaves ``scan_en`` free, gives scan inputs no setup repair.
  They need the 5 ns bound in func that the other scan routes have.
- hold/FF -2.1 ps between the two stages of the APB reset synchronizer,
  which the ECO stage's hold repair read and left.
- electrical: 7 pins at up to 709 ps of slew and 29.3 fF on
  ``apb_hold10150/Y``. The ECO stage inserts the APB inputs' delay cells
  after its slew repair, and one HB4xp67 drives every load of its port. The
  cells belong ahead of ``repair_design``.
- ir: 2.14% (15.0 mV) on VDD over port 2, against 2%.
- levels: the partition's run is open.

Other figures of the run: 30,176 placed cells (167,042 over both levels),
power 193.9 mW on the workload at TT with the partitions counted from their
own run, clock-pin slew 49.2 ps at TT, core port skew 20.0 ps at SS, no
router violation, DRC and LVS pass. No further top run was made in this
session.
