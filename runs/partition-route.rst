Partition to GDS
================

The partition run (port-route) went from the stitched placement through the
clock tree, global and detailed route, the ECO stage and the final stage to
GDS and its three timing views on 8 and 12 threads. Every stage's inputs are
those of commit d1a9b40, as the stage checksums show. Slack is the flow's own: SS for setup and FF for hold, from
placement-estimated wires at the tree stage, from the global route at
``5_grt`` and from the platform's extraction rules after routing.

.. list-table::
   :header-rows: 1

   * - stage
     - core setup / hold (ps)
     - line setup / hold (ps)
     - cells
     - hold cells (µm², share of cell area)
   * - placement, ideal clocks
     - +88.3 / not timed
     - +3.7 / not timed
     - 39,192
     - none
   * - clock tree (``5_cts``)
     - +5.4 / +10.0
     - +0.1 / +2.9
     - 38,371
     - 1,042 (96.6, 2.03%)
   * - global route (``5_grt``)
     - +9.6 / +7.8
     - +1.5 / +6.0
     - 38,612
     - 1,276 (120.5, 2.52%)
   * - detailed route, extracted (``5_eco_before``)
     - +12.8 / +2.7
     - +5.8 / +1.6
     - 38,612
     - 1,276 (120.5, 2.52%)
   * - after the ECO (``5_eco``)
     - +12.8 / +5.4
     - +5.8 / +9.3
     - 38,615
     - 1,279 (120.8, 2.53%)

The global route had no overflow (36.5% of the resources in use) and the
detailed route ended with no violation after 14.5 minutes on 12 threads::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The ECO stage found two endpoints under its 5 ps hold margin and added two
hold buffers, routed again incrementally. Mean register latency after routing
is 297.4 ps for ``core_clk`` and 95.1 ps for ``line_clk`` at SS
(``reports/register_latency.txt``), which the top's tree allows for.

Two ECO runs failed before this one. The first crashed (segmentation fault)
in its incremental detailed route after extracting in the same session; the
extraction now runs in a session of its own (``flow/extract.tcl``). The
second finished, but the macro clock buffers and their nets shared names
(``macro_clock4585``), and the SPEF reader took the nets' nodes for the
buffers' pins (31 ``STA-1652`` warnings in the slow view's log), which left
those nets without parasitics in the views. The ECO stage now renames such
nets, and the views were written again with no warning.

.. image:: gmpd_port_route.png

The picture shows the routed partition's cells and macros (wires are not
drawn): the FIFO column 10 µm in from the west edge, the two elastic-buffer
banks side by side on the north edge, and the readout toward the east.
