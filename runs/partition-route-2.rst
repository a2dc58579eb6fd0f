Partition, second routed run
============================

Run port-route-2 rebuilt the partition from global placement with the flow
inputs of commit 24f2321. Two things changed against port-route: the line
input budget is 65% less 80 ps (the built line tree of 95 ps less 15 ps of
buffer mismatch at the top) in place of 65% less 150 ps, and the ECO stage
repairs slew on the extracted wires (``repair_design``) and gives a clock sink
over 55 ps at typical a buffer of its own. The sign-off figures below come
from ``signoff run signoff/gmpd_port.toml`` on this run's database.

.. list-table::
   :header-rows: 1

   * - stage
     - core setup / hold (ps)
     - line setup / hold (ps)
     - hold cells (share of cell area)
     - cells
   * - clock tree (``5_cts``)
     - +4.3 / +10.0
     - +0.5 / -2.4
     - 2.11%
     - 38,428
   * - global route (``5_grt``)
     - +15.9 / +4.8
     - -13.0 / +2.1
     - 2.92%
     - 38,856
   * - routed, extracted (``5_eco`` before)
     - +28.3 / -0.9
     - +6.0 / -7.4
     - 2.92%
     - 38,856
   * - after the ECO stage (``5_eco``)
     - +28.3 / +5.7
     - +6.0 / -7.4
     - 2.93%
     - 38,866
   * - sign-off, all modes and corners
     - setup +6.2, hold -7.1 (FF)
     -
     -
     - 39,152 placed

Global route had no overflow (36.6% of M2 to M5 in use) and detailed route
ended with no violation. The stages took 8.4 minutes (global placement), 5.2
(tree), 30.5 (global route with repair), 30.1 (detailed route) and 15.0 (ECO)
on 8 threads.

What the changes gained
-----------------------

========================================  =============  ==============
sign-off item                             port-route     port-route-2
========================================  =============  ==============
pins over the 320 ps slew limit (SS)      27             0 (worst 301.7 ps)
clock-pin slew at TT (limit 60 ps)        65.0 ps        51.2 ps
setup, worst                              +5.7 ps        +6.2 ps
hold, worst                               +5.4 ps        -7.1 ps (FF)
IR drop                                   0.76%          0.76%
power (workload, TT)                      44.1 mW        44.3 mW
========================================  =============  ==============

``repair_design`` found 3 slew violations on the extracted wires and inserted
3 buffers. The clock-pin step put six sinks of two gated leaf nets behind two
buffers::

    eco: 5 clock pins of clknet_3_6__leaf_u_eb_write.g_tributary[1].u_assembly_gate.gclk over 55 ps at typical, behind their own buffer
    eco: 1 clock pins of clknet_3_6__leaf_u_eb_write.g_tributary[5].u_assembly_gate.gclk over 55 ps at typical, behind their own buffer

Line input hold at the FIFO macros
----------------------------------

The tighter line budget closed the line inputs' setup, but the window at the
FIFO macros' write pins is now 65% less 80 ps at SS against a minimum of
-60 ps at FF, and the ECO stage's hold repair left 13 endpoints with
``RSZ-0064 Unable to repair all hold checks within margin``, since every
delay it could add broke the line inputs' +6.0 ps of setup. Sign-off reads::

    hold/func/FF  -0.007103 ns, line_data[71] to u_cross_fifo.g_macro[1].u_ram.u_macro/wdata_in[35]; 10 of 8936 endpoints miss, by 0.02779 ns in all
    setup/func/SS +0.00621 ns, line_data[81] to u_cross_fifo.g_macro[1].u_ram.u_macro/wdata_in[45]

The miss is listed in ``signoff/pending``. At the top, where the line data
reach the partition pins 1.4 ps ahead of its line clock pin at FF (run
top-trial, 9.6 against 11.0 ps), the same paths pass (see the top's record).
Two fixes were not tried in this run: a delay step for the endpoints that the
resizer leaves, as the tree stage has, which needs the bits whose setup has
room; and a minimum line budget taken from the top's measured arrivals in
place of the estimate of -60 ps.

Other open items of this run
----------------------------

- The gate-level simulation of ``traffic_events`` lost 22 words of port 0's
  tributary 2 on the synthesized netlist (seeds 1 and 2) and the final
  netlist (seed 1), where the RTL run passes.
- The mutant draw caught 25 of 30 (83.3% against 85%); survivors 3, 6, 8, 9
  and 11.
- ``record`` failed because the bench's cycle count moved with the new bench
  runs (115,135 against 106,790 recorded).
