Ennadai-GMPD integration notes
==============================

Ennadai-GMPD (``gmpd_top``) is a hard block of 144.99 x 288.63 µm in ASAP7.
It takes four deframed ODU4 streams from the coherent DSPs on its west edge and
hands their ODU2 tributaries to the ODU switch on its east edge. APB and scan
enter on the south edge. Inside, four copies of one hardened partition
(``gmpd_port``) are stacked north to south in port order around a top region
that holds the loop filter for the tributaries of all four ports, the counters and the APB
slave. Behaviour is given in the Ennadai-GMPD specification, ports and
registers in the Ennadai-GMPD interface, and floorplan, clocks and budgets in
the Ennadai-GMPD implementation plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - frequency
     - period timed
     - setup uncertainty
   * - ``core_clk``
     - system PLL
     - 1.048 GHz
     - 954.2 ps
     - 28.6 ps
   * - ``line<k>_clk``
     - recovered clock of the DSP of port k
     - 873.5 MHz +/-20 ppm
     - 1144.79 ps, the period at +20 ppm
     - 34.3 ps
   * - ``apb_clk``
     - system
     - 200 MHz
     - 5.0 ns
     - 150 ps
   * - every clock pin in shift
     - tester
     - 100 MHz at most
     - 10 ns
     - 300 ps

The three functional domains are asynchronous to one another, and the block
needs no phase relation between them. The setup uncertainty of 3% of each
period is all the margin held for the source's jitter, and a source with more
needs a new timing run. The views are timed with every input, clocks included,
driven by ``BUFx4_ASAP7_75t_R`` and with 5 fF on every output.

The core clock reaches the block's registers about 450 ps after the edge at the
``core_clk`` pin (estimate), within the limit of 595 ps. The Liberty view
carries this delay in its arcs, so chip timing needs no separate figure.

Resets
------

Every reset input is active low and asynchronous, and may be asserted alone, in
any order and in mid-traffic. The behaviour during each reset and the minimum
lengths in cycles are given in the specification (Ennadai-GMPD specification,
Clocks, modes and resets, and Minimum reset lengths). At the timed clocks the
minimum lengths are the following.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - set by
     - ready after release
   * - ``core_rst_n``
     - 9.16 ns
     - 8 cycles of the line clocks (8 x 1144.84 ps at -20 ppm), longer than 8
       core cycles (7.63 ns)
     - ``sw<k>_ready`` and APB access to core-side registers after 4 + 128 core
       cycles, 126.0 ns
   * - ``line<k>_rst_n``
     - 9.16 ns
     - 8 cycles of line clock k
     - port k searches for frame alignment again
   * - ``apb_rst_n``
     - 40 ns
     - 8 APB cycles
     - ``apb_pready`` rises. The configuration is kept

A core reset clears the configuration and sets ``STATUS.core_reset``, after
which software must write the configuration again. Reset inputs are held high
during scan shift.

Switch interface
----------------

Each switch port (``sw<k>_``) sends one 128-bit beat a cycle on ``core_clk``
with credit return (Ennadai-GMPD interface, Switch protocol). The switch holds a
pool of credits for each tributary and grants it after ``sw<k>_ready`` rises,
at most 255 credits a tributary. ``sw<k>_ready`` falls at every core reset, on
all four ports at once, and credits presented while it is low are ignored. The
switch must therefore drop its count of credits outstanding at every fall of
``sw<k>_ready`` and grant the pool afresh after the next rise. A switch that
carries its old count across a core reset can stall a tributary for good
(Ennadai-GMPD design review, R5).

Switch inputs and outputs have 45% of the core period, 429.4 ps, outside the
block, counted from the mean arrival of the core clock at the block's
registers.

Line interface
--------------

The line bus of each port is timed from the edge at the ``line<k>_clk`` pin,
since the block has no line-domain register at its top level.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - window at the block's pins
   * - ``line<k>_data``, ``line<k>_valid``, ``line<k>_sof``
     - in
     - valid from 744.1 ps (65%) after an edge of ``line<k>_clk`` until the
       next edge, and unchanged before that edge
   * - ``line<k>_lock``, ``line<k>_slip``
     - out
     - changed no earlier than an edge of ``line<k>_clk`` and valid at most
       400.7 ps after it, which leaves the DSP 744.1 ps
   * - ``line<k>_clk``
     - in
     - the reference for both rows

The DSP launches the line bus late from its FEC correction stage. The 65%
budget gives it 744.1 ps, which leaves the block 400.7 ps from its pins to its
FIFO macros. Inside the partition, after the strip buffer and with the line
clock tree, the macro setup and the uncertainty counted, about 401 ps remain
(Ennadai-GMPD implementation plan, Line bus). Any skew between
``line<k>_clk`` and its data in the chip's wiring counts against the DSP's
744.1 ps and must never move data ahead of the clock edge. The DSP captures
``line<k>_lock`` and ``line<k>_slip`` on the next edge and has 744.1 ps for its
own wiring and setup. The block holds 34.3 ps of uncertainty inside its 400.7
ps, so its own path is timed to 366.3 ps. Both outputs are driven from
flip-flops at the partition's west edge, early in a line clock tree of about
150 ps (estimate).

The line port has no back pressure. A beat that cannot be written is dropped
and marked by ``line<k>_slip`` (Ennadai-GMPD specification, Crossing FIFO).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in die coordinates from the south-west corner
   * - west
     - M4
     - ``line0_`` at y = 224.91 to 288.09 µm, ``line1_`` at 161.73 to 224.91
       µm, ``core_clk`` and ``core_rst_n`` at 128.52 to 161.73 µm, ``line2_``
       at 65.34 to 128.52 µm, ``line3_`` at 2.16 to 65.34 µm
   * - east
     - M4
     - ``sw0_`` to ``sw3_`` at the same heights as ``line0_`` to ``line3_``
   * - south
     - M5
     - ``apb_`` in the west half, ``scan_en``, ``scan_in`` and ``scan_out`` in
       the east half
   * - north
     -
     - none

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - ``gmpd_top``
     - ``gmpd_port`` (partition abstract)
   * - GDS
     - the die, partitions included
     - the partition
   * - LEF
     - outline, signal pins, M9 supply pins, obstruction of M1 to M9
     - outline, signal pins on M4 and M5, M5 supply pins, obstruction of M1
       to M5
   * - Liberty
     - timing model, one file for each of SS and FF
     - timing model, one file for each of SS and FF
   * - netlist
     - Verilog, with ``gmpd_port`` as four instances
     - Verilog
   * - SPEF
     - one for each corner
     - one for each corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Each Liberty view is written in a session with one corner, from an SDC that
sets no driving cell on the clock ports. Otherwise the driver's delay (about 25
ps) is counted into every arc. The kit ships no GDS for its SRAM macros, so the
GDS has no layout inside the 23 SRAMs. The netlists name the kit's cells and
SRAM macros. The RTL reaches each SRAM through a wrapper with its own
simulation model, because the kit's models have the wrong ports or none.

Supply
------

``VDD`` and ``VSS`` are brought out as M9 straps, 0.48 µm wide at a 10.8 µm
pitch, across the whole die. The block holds its static IR drop to 3% of the
supply from those straps to every cell (2% in the top, 1% in each partition).
The chip's own drop up to the M9 straps is outside that budget. The SRAM
macros are taken at 0.8 mW for each ``fakeregfile_32x46`` and 1.2 mW for each
``fakeregfile_128x64`` and ``fakeram7_128x64``, 22.8 mW for all 23. The block's
total power has not yet been measured. It comes from the sign-off power run on
the sustained workload.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - path
   * - 0 to 7
     - ``core_clk``
     - through the top region and all four partitions
   * - 8 to 11
     - ``line0_clk`` to ``line3_clk``
     - inside partition 0 to 3
   * - 12
     - ``apb_clk``
     - inside the top region

``scan_en`` is 1 during shift and 0 otherwise, and holds every clock gate open
while it is 1. There is no scan clock. The tester drives every clock pin at up
to 100 MHz, and each chain stays in one clock domain. Every chain segment that
leaves a level ends in a lockup latch on its launching clock. The reset
synchronizers are not on chains. Chain lengths are measured after scan
insertion.

Estimates
---------

The SRAM views of the kit are typical only. Every figure that rests on them is
an estimate: timing at the SRAM pins, which is derated by 10%, the SRAM power
above, and the IR drop that includes it. Until the first synthesis and layout
runs of each level, the sizes, insertion delays and power in these notes are
the implementation plan's estimates. Each is replaced by the measured figure,
with the name of the run that made it.
