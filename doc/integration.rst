.. include:: handoff_run.txt

Ennadai-GMPD integration notes
==============================

``gmpd_top`` is a hard block of 165.168 x 328.32 µm (54,228 µm²) in ASAP7. It
takes four deframed ODU4 streams from the coherent DSPs on its west edge and
hands their ODU2 tributaries to the ODU switch on its east edge; APB and scan
enter on the south edge. Inside, four copies of the hardened partition
``gmpd_port`` stand north to south in port order, with the top region (loop
filter, counters, APB slave, three SRAMs) between ports 1 and 2. Behaviour is
in the specification, ports and registers in the interface, the views in
``doc/handoff.rst``.

Release 1.1 is release 1.0's top after ECO 1, which makes the error counters
saturate (``runs/eco1.rst``). Pins, outline, the place of every 1.0 cell and
the clock tree are unchanged, 200 cells are added in the top region, and its
views are under ``handoff/gmpd_top_eco1/``. The figures below are those of
release 1.0's top. Of the main ones, release 1.1 has the top's own setup
slack at SS at +18.3 (func, against +19.5) and +169.1 (shift, against
+173.6), hold at FF at +9.4 (against +9.1), flat core insertion at SS at
472.5 (against 471.6) and 30,470 placed cells (against 30,270). The hand-off
read-back of its views is in ``handoff/checks/gmpd_top_eco1_*``.

Every figure below is from run |run| (``make signoff`` on commit |commit|):
sign-off's ``signoff/<level>/report.json``, the project's own checks in
``reports/``, the flow's ``gmpd_<level>/reports/`` and the simulations in
``sims/``, or, where marked *hand-off*, from ``make handoff``'s reading of
the views in ``handoff/checks/``. Times are in ps at SS (0.63 V, 100 °C) for
setup and FF (0.77 V, 0 °C) for hold, with 5% derates on cells and wires and
10% on the SRAMs, whose views are typical only.

Pins
----

Die coordinates from the south-west corner. Signal pins are 0.3 µm deep from
the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins (y on the west and east edges, x on the south edge)
   * - west
     - M4
     - ``line0_`` 267.23 to 322.62 (``line0_clk`` at 322.62), ``line1_``
       198.11 to 253.50, ``core_clk`` 152.56, ``core_rst_n`` 177.23,
       ``line2_`` 76.33 to 131.72, ``line3_`` 7.21 to 62.60
   * - east
     - M4
     - ``sw0_`` 259.98 to 326.46, ``sw1_`` 190.86 to 257.34, ``sw2_`` 72.49
       to 138.97, ``sw3_`` 3.37 to 69.85
   * - south
     - M5
     - ``apb_`` 8.94 to 120.06 (``apb_clk`` at 8.94, ``apb_rst_n`` at
       120.06), ``scan_en`` 121.40, ``scan_in[12:0]`` 122.75 to 138.83,
       ``scan_out[12:0]`` 140.17 to 156.25
   * - north
     -
     - none
   * - supply
     - M9
     - ``VSS`` and ``VDD`` straps over the whole height (y = 0.53 to 327.79),
       15 each, 1.6 µm wide at a 10.8 µm pitch, ``VSS`` from x = 1.74,
       ``VDD`` from x = 3.74

The partitions are 161.136 x 69.12 µm at x = 2.016: ``u_port0`` R0 at y =
258.672, ``u_port1`` R0 at 189.552, ``u_port2`` MX at 71.16, ``u_port3`` MX
at 2.04; the top region is y = 140.28 to 189.55. The LEF obstructs M1 to M9.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock port
     - period (func / shift)
     - setup uncertainty (hold 8 for all)
     - mean arrival at the registers, SS / TT / FF
     - flat insertion and skew, SS / FF (limit)
   * - ``core_clk``
     - 954.2 / 10,000
     - 28.6 / 300
     - top registers 412.7 / 303.6 / 244.6; partition registers 266.3 / 194.3
       / 154.2 after the partition's pin
     - 471.6 / 295.4 (595); skew 67.9 / 52.1 (100)
   * - ``line<k>_clk``
     - 1,144.79 / 10,000
     - 34.3 / 300
     - none at the top; partition registers 91.0 / 65.1 / 50.8 after the
       partition's pin
     - 102.3 to 102.8 / 57.4 to 57.9 (350); skew 6.0 / 3.9 (80)
   * - ``apb_clk``
     - 5,000 / 10,000
     - 150 / 300
     - 179.8 / 140.6 / 119.3
     - not judged (no limit)

The domains are asynchronous to one another; the uncertainty is the only
margin for the sources' jitter. Sign-off's per-level figures at SS: partition
``core_clk`` latency 266.3 and skew 62.6, port-register skew 38.9; top 412.7
and 51.7, port-register skew 42.7. Clock-pin slew at TT is 54.7 in the
partition and 28.6 at the top (limit 60). The spread of late against early
arrival over the same registers, which sign-off's setup and hold judge, is
121.0 at SS and 83.4 at FF. Flat figures are the own check
``clock_tree`` over 19,155 core registers (31 macros apart) of all five
instances.

Arrival at the partitions' clock pins from the top's clock ports, late edge
(*hand-off*, ``checks/gmpd_top_timing_func.txt``):

.. list-table::
   :header-rows: 1

   * - pin
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
   * - ``core_clk``, SS / FF
     - 164.9 / 104.2
     - 164.4 / 104.2
     - 167.4 / 107.3
     - 164.9 / 104.3
   * - ``line_clk``, SS / FF
     - 21.9 / 10.5
     - 21.9 / 10.5
     - 21.5 / 10.1
     - 21.5 / 10.0

Port budgets
------------

Budgets are those of the hand-off SDCs. Core and APB budgets count from the
clock pin of the register nearest the mean arrival (``-reference_pin``, named
in each SDC); line budgets count from the edge at the ``line<k>_clk`` port,
since the top has no line register. Every input, clocks included, is timed
with a ``BUFx4_ASAP7_75t_R`` driver and every output with 5 fF. Worst slack
in ``func`` (*hand-off*, ``checks/gmpd_top_timing_func.txt``):

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max / min delay outside
     - setup SS
     - hold FF
   * - ``line<k>_data``, ``_valid``, ``_sof`` (in, 520)
     - ``line<k>_clk``
     - 744.1 / 0
     - +33.4
     - +35.3
   * - ``line<k>_lock``, ``_slip`` (out, 8)
     - ``line<k>_clk``
     - 744.1 / 0
     - +135.6
     - +105.6
   * - ``sw<k>_credit_`` (in, 20)
     - ``core_clk``
     - 429.4 / 0
     - +93.6
     - +56.2
   * - ``sw<k>_data``, ``_valid``, ``_trib``, ``_ready`` (out, 536)
     - ``core_clk``
     - 429.4 / 0
     - +237.5
     - +64.2
   * - ``apb_p*`` in (47)
     - ``apb_clk``
     - 2,500 / 0
     - +1,722.4
     - +40.9
   * - ``apb_prdata``, ``_pready``, ``_pslverr``, ``apb_irq`` (out, 35)
     - ``apb_clk``
     - 2,500 / 0
     - +1,953.2
     - +98.3
   * - ``core_rst_n``, ``line<k>_rst_n``, ``apb_rst_n``
     - asynchronous
     - bound 954.2, no removal check
     - +767.8
     -

Line inputs must be valid 744.1 ps after an edge of ``line<k>_clk`` at the
block's pins and stay unchanged until that edge; skew between the clock and
its data in the chip's wiring counts against the DSP's 744.1 ps. The lock and
slip outputs change no earlier than the edge and are valid 1,144.79 - 744.1
- 34.3 = 366.3 ps after it, here with 135.6 ps to spare. The line inputs are
written straight into the FIFO SRAMs, so their slack is an estimate
(typical-only SRAM view). The switch must drop
its count of credits outstanding at every fall of ``sw<k>_ready`` (at every
core reset) and grant its pool afresh after the next rise (design review,
R5).

Power and IR
------------

.. list-table::
   :header-rows: 1

   * - figure
     - block (``gmpd_top``)
     - each partition
   * - power at TT, sustained workload (116.8 µs), estimate: typical-only
       SRAM view
     - 193.3 mW, of which 187.6 mW in macros (the four partitions at their own
       run's 43.8 mW and three SRAMs), 1.7 mW clock
     - 43.8 mW, of which 32.3 mW in SRAM macros, 2.4 mW clock
   * - static IR drop, VDD, estimate: typical-only SRAM view
     - 1.55%, 10.8 mV, at a top register (132.44, 189.27); limit 2%
     - 0.76%, 5.34 mV, at a FIFO macro; limit 1%
   * - static IR drop, VSS, estimate: typical-only SRAM view
     - 1.08%, 7.56 mV, at ``u_port3`` (81.97, 36.60)
     - 0.76%, 5.33 mV

The drops are from the M9 straps to every cell; the chip's own drop up to the
straps is outside the block's 3% (2% top, 1% partition). At 0.70 V the
workload draws about 276 mA on average. Glitch power is left out, because the
activity comes from a simulation without cell delays.

Resets
------

All resets are active low and asynchronous, and may be asserted alone, in
any order and in mid-traffic; there is no required order. Each is
synchronized in every domain it clears. Minimum low times (specification,
Minimum reset lengths):

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - ready after release
   * - ``core_rst_n``
     - 9.16 ns (8 cycles of the line clocks at -20 ppm, longer than 8 core
       cycles)
     - APB access to core-side registers after 4 + 128 core cycles
       (126.0 ns), once the three SRAMs are cleared. ``sw<k>_ready`` three
       core cycles later, on the 135th core edge (128.8 ns)
   * - ``line<k>_rst_n``
     - 9.16 ns (8 line cycles and 8 core cycles)
     - port k searches for frame alignment again
   * - ``apb_rst_n``
     - 40 ns (8 APB cycles)
     - ``apb_pready`` rises; the configuration is kept

A core reset clears the configuration and sets ``STATUS.core_reset``. Hold
every reset high during scan shift. On the final netlists of run |run| the
four-state reset simulation saw no unknown control output over 1,500 core
cycles after the last release, and each of the six runs with one reset held
off failed as required (``sims/reset_x``).

Scan
----

Thirteen chains, each in one clock domain; there is no scan clock, the tester
drives every clock pin. Lengths are scan flops as stitched
(``gmpd_<level>/reports/scan_chains.txt``) and as shifted by the scan
simulation (``sims/scan_top``: 13 chains, 2,641 cycles at 10 ns, pass).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - path, ``scan_in[c]`` to ``scan_out[c]``
     - flops
     - lockup latches
     - polarity at ``scan_out``
   * - 0 to 7
     - ``core_clk``
     - top head segment, ``u_port0`` to ``u_port3``, top tail segment
     - 2,380 (chain 0), 2,381 (2 and 5), 2,385 (others)
     - 6: end of head and tail, end of each partition segment
     - chain 0 true, 1 to 7 inverted
   * - 8 to 11
     - ``line<k>_clk``, k = c - 8
     - chain 8 of ``u_port<k>`` alone
     - 81
     - 1, end of the segment
     - inverted
   * - 12
     - ``apb_clk``
     - the top's APB flops
     - 87
     - 1, end of the chain
     - inverted

Lockup latches are ``DLLx1_ASAP7_75t_R`` on the segment's launching clock and
pass the last bit at the falling edge. Reset synchronizers are not on chains.
Shift: ``scan_en`` = 1 holds every clock gate open, every clock at 10 ns (100
MHz at most) with 300 ps of setup uncertainty, ``scan_in`` valid 6,000 ps (60%)
after the reference and held 0 ps, ``scan_out`` 1,000 ps (10%) before the
next, the reference being the mean register arrival for chains 0 to 7 and
12 and the clock port's edge for chains 8 to 11. Worst slack in ``shift``
(*hand-off*, ``checks/gmpd_top_timing_shift.txt``): ``scan_in`` setup
+3,392.2 and hold +31.0, ``scan_out`` +3,176.6 and +5,141.3. The whole block in
shift: setup +173.6, hold +9.1.

Which SDC
---------

.. list-table::
   :header-rows: 1

   * - mode
     - ``gmpd_top``
     - ``gmpd_port`` (hierarchical or partition-level timing)
   * - mission (``scan_en`` = 0)
     - ``gmpd_top/gmpd_top_func.sdc``
     - ``gmpd_port/gmpd_port_func.sdc``
   * - scan shift (``scan_en`` = 1)
     - ``gmpd_top/gmpd_top_shift.sdc``
     - ``gmpd_port/gmpd_port_shift.sdc``

Each file fixes its mode and needs no variable, helper script or
environment. It is written for the routed netlist with its SPEF and
propagated clocks (it ends in ``set_propagated_clock [all_clocks]``); read
against other netlists, the ``-reference_pin`` registers and the
``get_pins``/``get_cells`` patterns must still exist. In ``func`` the scan
ports and the partitions' scan pins keep a 5 ns bound in place of their
shift budgets. The port groups' slack above was timed on these views (``doc/handoff.rst``,
Checks).

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - goal
     - run |run|
   * - Liberty model of ``gmpd_top``
     - none set
     - not written by the flow; time the block from netlist, SPEF and SDC
   * - SRAM views
     - none set
     - typical only, so SRAM timing, power and the IR drop that includes them
       are estimates; no GDS inside the 23 SRAMs
   * - DRC
     - clean
     - clean on the windows the deck ran on, 36 of 119 in the partition and
       113 of 561 in the top
   * - LVS
     - clean
     - metal and vias traced to the cells' pins with no device extracted,
       because the kit has no LVS deck
   * - top netlist against the RTL
     - proved equal
     - 7 of 9,478 compare points, products of the loop filter, not proved;
       64 random runs of 20,000 cycles showed no difference
