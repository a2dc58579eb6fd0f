Partition sign-off
==================

``signoff run signoff/gmpd_port.toml --record`` ran on the routed partition of
run port-route-2 (flow inputs of commit 24f2321; bench, RTL and sign-off
configuration of commit 348a200) in 29 minutes on 6 jobs. The verdict was::

    SIGNOFF OPEN gmpd_port (not signed off): 26 passed; open: slack

An earlier whole run on the same database, with the bench and pending list
of commit f6554e4, failed gatesim (``traffic_events`` lost 22 words on the
netlists, a race in the bench's credit audit), mutants (25 of 30) and three
pending rows that nothing failed under any more (slew, clock slew). Those
were fixed in the bench and the pending list, and the run was repeated. The
run of port-route (commit d1a9b40) is kept in ``runs/partition-route.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit or target
   * - setup slack, all modes and corners
     - +6.2 ps (``line_data[81]`` to a FIFO macro, SS)
     - at least 0
   * - hold slack, all modes and corners
     - -7.1 ps (``line_data[71]`` to a FIFO macro, FF), 10 endpoints: open
     - at least 0
   * - clock latency, core and line, SS
     - 298.8 ps and 93.0 ps (registers' mean)
     - 595 ps and 350 ps over both levels
   * - port skew, core and line, SS
     - 27.4 ps and 6.6 ps
     - 47.7 ps and 57.2 ps (the configuration's port bars)
   * - clock-pin slew at TT
     - 51.2 ps
     - 60 ps
   * - data slew, worst at SS
     - 301.7 ps
     - 320 ps
   * - static IR drop
     - 0.76% (5.3 mV) on VDD
     - 1% (the partition's share)
   * - power, workload at TT
     - 43.9 mW
     -
   * - utilization
     - 53.9% (39,152 placed cells)
     - 52%
   * - DRC, LVS, routing
     - no marker beyond a stock block's, LVS by tracing, no open or short
     - clean
   * - coverage
     - 100% of lines, 99.64% of branches
     - 90%
   * - mutants
     - 27 of 30 (90%), 17 of 20 in control (85%)
     - 85% and 70%

Every bench run passed on the RTL, and on the synthesized and final netlists
from three random starts and from all ones. The hold miss is described with
its cause in ``runs/partition-route-2.rst`` and stands in ``signoff/pending``.
The record of this run is in ``runs/signoff.csv``.
