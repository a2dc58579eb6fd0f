Partition sign-off
==================

``signoff run signoff/gmpd_port.toml --record`` ran on the routed partition of
run port-route (commit d1a9b40 for the flow, the sign-off configuration of
commit 35d8884) in 30 minutes on 6 jobs. The
verdict was::

    SIGNOFF FAIL gmpd_port (not signed off): 23 passed; failed: mutants;
    open: clocks, electrical

A first run on the same database, with a configuration that lacked the top's
SRAM model for the bench and the ``[[allow]]`` entries, could not build the
bench, and showed that every pending row written before routing had to go.
The configuration was fixed and the run repeated; these are its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit or target
   * - setup slack, all modes and corners
     - +5.7 ps
     - at least 0
   * - hold slack, all modes and corners
     - +5.4 ps
     - at least 0
   * - clock latency (core, SS)
     - 297.4 ps
     - 595 ps insertion (specification)
   * - clock skew (sign-off's own)
     - 63.2 ps
     - 100 ps core, 80 ps line (specification)
   * - clock-pin slew at TT
     - 65.0 ps at one pin
     - 60 ps: open
   * - data pin slew at SS
     - 27 pins over, worst 393.5 ps
     - 320 ps: open
   * - power, workload
     - 44.1 mW, of which 32.3 mW is the five macros at their stated figures
     -
   * - static IR drop
     - 0.76% (5.3 mV)
     - 1% (the partition's share)
   * - utilization
     - 53.7% of the core, taps and macros included
     - 52%
   * - wire length
     - 236,235 µm
     -
   * - mutants, all / control
     - 22 of 30 (73.3%) / 16 of 20 (80%)
     - at least 85% over all modules: open; the control draw passed

Passed in full: structure, equivalence, RTL match, crossings, gate-level
simulation on the synthesized and the final netlist, bench and coverage,
placement, macros, grid, routing, DRC (on 36 of 119 windows; 17,135 markers in
12 rules that stock blocks break too are not judged), LVS by tracing (no ASAP7
LVS deck; the fakeregfile macros are black boxes), parasitics, corners, slack,
constraints, exceptions and SDC. Antennas are not judged, since the kit has no
antenna rules.

The slew misses come from the ECO stage, which repairs setup and hold on the
extracted wires but not slew. The IR figure is fed over the partition's 53 M5
pin shapes of each rail, as sign-off does for a block. The mutants' survivors
are listed in ``build/signoff/gmpd_port/mutants/mutants.csv`` of the run and in
``signoff/pending``.

The scan shift simulation of the routed partition netlist
(``make sims-scan-port PORT_NETLIST=build/gmpd_port/6_final.v``) flushed all
nine chains (525 or 526 flops on chains 0 to 7, 81 on chain 8) in 782 cycles at
10 ns and printed ``SCAN PASS``.
