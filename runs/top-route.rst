Top to routing
==============

The top's first routed run (top-route) was built on the routed partition's
views (run port-route) with the flow inputs of commit d1a9b40: scan stitched
at placement, the tree with the partitions and SRAMs hung by latency, global
and detailed route. Slack is the flow's own, on wires from the global route.

.. list-table::
   :header-rows: 1

   * - stage
     - core setup / hold (ps)
     - line setup / hold (ps)
     - APB setup / hold (ps)
     - cells
   * - clock tree (``5_cts``)
     - -11.5 / -4.3
     - -28.3 / +34.6
     - +1692.6 / +10.4
     - 30,043
   * - global route (``5_grt``)
     - -33.2 / -9.6
     - -28.9 / +35.1
     - +1579.7 / +13.2
     - 30,157

The global route had no overflow (10.7% of the resources in use) and the
detailed route ended with no violation after 13.7 minutes on 8 threads. Hold
cells are 0.73% of the top's cell area, and SLVT cells 2.9% of its cells.

Partitions on the root net
--------------------------

The top's registers average 298.5 ps at SS. A partition's registers lie 297.4
ps behind its ``core_clk`` pin, so the stage aimed the four pins at -57.5 ps
and hung them on the nearest tap, the root buffer's net. Its four long routes
to the pins slowed that net to 280 ps at the pins::

    280.01  clock network delay (propagated)
            u_port0/core_clk (gmpd_port)
    531.79  u_port0/sw_data[71] (gmpd_port)
    -33.19  slack (VIOLATED)   sw0_data[71] (out)

The partitions' registers therefore run about 280 ps behind the top's, and the
switch outputs, which count from the top's mean arrival, miss by 33 ps. The
fix is to give each partition pin a buffer of its own at the root, as the
macros have, and to let the top's registers hang later.

Line inputs
-----------

The partition's line budget is 65% less a 150 ps line tree, counted from its
registers' mean. The built line tree averages 95 ps, so the partition asks for
data 55 ps earlier than the top's pin budget gives it::

    762.81  u_port0/line_valid (gmpd_port)
    -400.01 library setup time
    -28.90  slack (VIOLATED)

The fix is in the partition's constraints: the line budget less the built
tree's mean and the strip buffers' mismatch, about 65% less 80 ps.

ECO stage on the routed top
---------------------------

The routed top, extracted, timed at::

    core_clk   setup  -34.3 ps  (15 endpoints, the switch outputs)
    line<k>_clk setup -28.4 ps  (15 or 16 endpoints each)
    every hold check met

The ECO stage's ``repair_timing -setup`` found 76 endpoints and printed no
iteration in the hour that followed, so the run was stopped. Both misses are
clock and budget faults (above), which resizing cannot mend, and the top's
fill, GDS and sign-off were not run.
