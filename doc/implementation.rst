Ennadai-GMPD implementation plan
================================

Ennadai-GMPD is built in ASAP7 as two levels. The port partition ``gmpd_port``
is hardened once and placed four times in the top ``gmpd_top``, which adds the
loop filter that serves the tributaries of all four ports (24 at six a port), the counters, the APB slave and
three SRAMs. Inside each partition the data flows from west to east. Line beats
enter at the west edge on the line clock, cross to the core clock in the FIFO
macros, are demapped and buffered in the middle and east of the partition, and
leave at the east edge toward the switch. Behaviour is given in the
Ennadai-GMPD specification, and ports and registers in the Ennadai-GMPD
interface.

A figure marked (estimate) rests on the cell-count estimates, on delays read
from the kit's Liberty tables at a typical slew and load, or on the
typical-only SRAM views. Each is replaced by the measured figure, with the name
of the run that measured it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - orientation
     - sign-off configuration
   * - port partition
     - ``gmpd_port``
     - ``u_port0`` to ``u_port3``
     - R0 for ports 0 and 1, MX for ports 2 and 3
     - ``gmpd_port``
   * - top
     - ``gmpd_top``
     - the die
     - R0
     - ``gmpd_top``

The partition is instantiated with no parameter override, so the four copies
share one layout, one abstract and one set of boundary budgets. Those budgets
are taken from the worst copy (see Timing budgets).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
     - setup uncertainty
     - hold uncertainty
     - insertion delay
     - skew
   * - ``core_clk``
     - ``core_clk`` pin, system PLL
     - 954.2 ps
     - 28.6 ps
     - 8 ps
     - at most 595 ps
     - at most 100 ps
   * - ``line0_clk`` to ``line3_clk`` (``line_clk`` in the partition)
     - ``line<k>_clk`` pin, DSP of port k
     - 1144.79 ps
     - 34.3 ps
     - 8 ps
     - at most 350 ps
     - at most 80 ps
   * - ``apb_clk``
     - ``apb_clk`` pin
     - 5.0 ns
     - 150 ps
     - 8 ps
     - no limit
     - no limit
   * - every clock in ``shift``
     - tester, at every clock pin
     - 10 ns
     - 300 ps
     - 8 ps
     - as in ``func``
     - as in ``func``

Setup uncertainty is 3% of each period. Two modes are timed. In ``func`` the
clocks run at the periods above and ``scan_en`` is 0 by case analysis. In
``shift`` ``scan_en`` is 1 by case analysis and the tester drives every clock
port at 100 MHz. There is no scan clock and no clock multiplexer, and every
chain stays inside one clock domain. Both modes are timed at SS 0.63 V 100 °C
with maximum RC and at FF with minimum RC. Cells and nets take a 5% derate,
early and late. The SRAM macros take 10%, because their Liberty is typical
only.

Crossings
~~~~~~~~~

The three domains are asynchronous and no clock groups are declared. Each
crossing keeps a bound by ``set_max_delay -ignore_clock_latency``, and its hold
check is removed by ``set_false_path -hold`` on the same paths. A Gray pointer
bus is bound by the shorter of its source and destination periods, and every
other crossing by one destination period.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - bound
   * - FIFO write pointer (Gray, 6 bits)
     - ``line_clk``
     - ``core_clk``
     - 954.2 ps
   * - FIFO read pointer (Gray, 6 bits)
     - ``core_clk``
     - ``line_clk``
     - 954.2 ps
   * - line lock to ``PORT_STATUS``
     - ``line_clk``
     - ``core_clk``
     - 954.2 ps
   * - APB request, address and write data
     - ``apb_clk``
     - ``core_clk``
     - 954.2 ps
   * - APB acknowledge and read data, ``apb_irq``
     - ``core_clk``
     - ``apb_clk``
     - 5.0 ns
   * - raw reset inputs to their synchronizers, the FIFO clear among them
     - asynchronous
     - the synchronizer's clock
     - one period of that clock

Floorplan
---------

Sizes
~~~~~

Utilization is 52% at each level. At the partition it is the partition's cells
and macros over its core area. At the top it is the top's own cells and macros
over its core area less the four partition outlines. The cell estimates are
about 0.14 µm² a cell, 26,000 cells a partition and 14,000 at the top. Macro
sizes are those of the kit's LEF views: ``fakeregfile_32x46`` 6.08 x 16.8 µm,
``fakeregfile_128x64`` 8.36 x 33.6 µm and ``fakeram7_128x64`` 16.72 x 21.6 µm.
Every size in this section is an estimate until the first synthesis of each
level, and is then recomputed by the same rule.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - standard cells
     - 26,000 x 0.14 = 3,640.0 µm²
     - 14,000 x 0.14 = 1,960.0 µm²
   * - macros
     - 3 x 102.14 + 2 x 280.90 = 868.2 µm²
     - 3 x 361.15 = 1,083.5 µm²
   * - cells and macros
     - 4,508.2 µm²
     - 3,043.5 µm²
   * - area needed at 52%
     - 8,669.7 µm²
     - 5,852.8 µm²
   * - area provided
     - core 139.59 x 62.10 = 8,668.5 µm²
     - 41,381.3 - 4 x 8,887.53 = 5,831.2 µm²
   * - utilization
     - 52.0%
     - 52.2%

The partition core is 230 rows (62.10 µm) by 2,585 sites (139.59 µm). The even
row count puts the same supply rail on the north and south edges of the core,
so the R0 and MX copies present the same rail to their neighbours. The outline
adds 0.54 µm (two rows, ten sites) on every side to keep the cells of abutting
partitions apart, and measures 140.67 x 63.18 µm (8,887.5 µm²).

The die is 144.99 µm wide, the partition outline plus a 2.16 µm strip on the
west and east sides. Its height stacks a 2.16 µm strip at the south, four
partition outlines (4 x 63.18 = 252.72 µm), the top region and the top's 0.54
µm core margin at the north: 2.16 + 252.72 + 33.21 + 0.54 = 288.63 µm. The
partition's row count and the height of the top region are the two free
choices. With 230 rows the die is 1.99 times as tall as it is wide, and a top
region of 123 rows (33.21 µm) brings the top to 52.2%. The top's core is the
die less a 0.54 µm margin, 143.91 x 287.55 µm.

.. list-table:: Top area outside the partitions
   :header-rows: 1

   * - part
     - size
     - area
   * - top region
     - 140.67 x 33.21 µm
     - 4,671.65 µm²
   * - west and east strips (rows only)
     - 2 x 1.62 x 287.55 µm
     - 931.66 µm²
   * - south strip (rows only)
     - 140.67 x 1.62 µm
     - 227.89 µm²
   * - total
     -
     - 5,831.20 µm²

The strips hold only port buffers and routing. A strip's 1.62 µm of rows takes
four ``BUFx4_ASAP7_75t_R`` (seven sites each) side by side, which gives 936
places along each partition for its 134 line or 139 switch buffers. The 1,206
port buffers take 123.1 µm² (estimate), and the rest of the top's cells
(1,836.9 µm²) stand in the top region. There they fill 55% of the area beside
the SRAMs and their halos (4,671.7 - 3 x 448.6 = 3,325.9 µm²), above the level's
figure because the strips stay nearly empty. The top region is therefore the
densest area of the design. If it congests it grows by whole rows, each of
which adds 38.0 µm² and lowers the top's utilization by about 0.35 points.

The strips are the top's only channels, 2.16 µm wide against the limit of 12
µm. The top region holds the top's logic and SRAMs and is not a channel.
Partitions abut in pairs (ports 0 and 1, ports 2 and 3) with no channel
between them.

Partition
~~~~~~~~~

Coordinates below are in the partition's own frame (R0), from the south-west
corner of its outline, and give each macro's lower-left corner. The core spans
x = 0.54 to 140.13 µm and y = 0.54 to 62.64 µm. Every macro has a placement
halo of 1.08 µm on each side.

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - orientation
     - x
     - y
   * - ``fakeregfile_32x46``
     - crossing FIFO, three in a column
     - R0
     - 5.00 µm
     - 2.49, 23.19 and 43.89 µm
   * - ``fakeregfile_128x64``
     - elastic buffer, bank 0
     - R0
     - 95.00 µm
     - 29.04 µm
   * - ``fakeregfile_128x64``
     - elastic buffer, bank 1
     - R0
     - 113.36 µm
     - 0.54 µm

All signal pins of the three macro types lie on one edge (x = 0 in the LEF) on
M4, and the macros obstruct M1 to M4. The partition has no horizontal layer
above M4, so no signal can cross a macro from west to east.

The FIFO macros are placed R0 so that their pins face the line pins across a
gap of 10.08 µm from the outline. Each line bit then runs straight from its pin
through its port buffer and delay cells to the macro, and nothing else stands
in the way of the line bus, which has about 400 ps at SS (see Line bus). The
pins of the bits that a macro stores are placed level with that macro. The
macros are spread evenly over the core height, each centred in its third. The
gap holds the line port buffers, the line delay cells, ``line_write`` with the
``line_lock`` and ``line_slip`` flops, the line side's synchronizers and the
FIFO read-address flops, which stand at the macro pins. The first gap of
5.00 µm held them at placement, but with the delay cells of the clock tree
stage (787 cells) global route overflowed there by 134, every overflow west
of x = 20 µm (run record ``runs/clock-tree-and-hold.rst``), so the gap was
doubled.

The FIFO read bus (138 bits) leaves each macro westward into the same gap and
turns east through the gaps between the macros and around the ends of the
column. It has 954.2 - 28.6 - 240.0 - 25 = 660.6 ps for that detour, where
240.0 ps is the macro's clock-to-output of 218 ps with the 10% derate and 25 ps
is allowed for the setup of the beat register (16 ps in the kit's Liberty at
SS).

``frame_track``, ``overhead``, ``slot_calendar``, ``sigma_delta``,
``byte_steer`` and ``eb_write`` follow the FIFO column eastward.
``port_status`` and the configuration registers stand along the south edge,
beside the ``st_``, ``inc_``, ``ev_`` and ``cfg_`` pins. The elastic-buffer
banks stand in the east half with their pins facing ``eb_write``. Bank 0 lies
against the north edge of the core and bank 1 against the south edge, 10 µm
east of bank 0. Only 5.1 µm of bank 1's pin edge (y = 29.04 to 34.14 µm) faces
the back of bank 0, and the 10 µm gap carries those signals and the read data
of both banks. The read data turn east north of bank 1 to ``readout`` and
``phase_acc``, which fill the 17.3 µm between bank 1 and the east edge beside
the switch pins, and the rows north of bank 1. The banks' position splits the
rows between the logic west of them, about three quarters of the partition's
cells, and the logic east of them, about a quarter. The west part then has
5,077 µm² of rows at about 54% and the east part about 1,790 µm² at about 51%
(estimate).

Top
~~~

Coordinates below are die coordinates from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - outline, y range
     - edge with the interface pins
   * - ``u_port0``
     - R0
     - 224.91 to 288.09 µm
     - y = 224.91 µm, facing ``u_port1``
   * - ``u_port1``
     - R0
     - 161.73 to 224.91 µm
     - y = 161.73 µm, facing the top region
   * - top region
     -
     - 128.52 to 161.73 µm
     -
   * - ``u_port2``
     - MX
     - 65.34 to 128.52 µm
     - y = 128.52 µm, facing the top region
   * - ``u_port3``
     - MX
     - 2.16 to 65.34 µm
     - y = 65.34 µm, facing ``u_port2``

Every partition spans x = 2.16 to 142.83 µm. Placing ports 2 and 3 MX turns
their interface edge north, so the ``st_``, ``inc_``, ``ev_``, ``cfg_``,
``core_clk`` and ``scan_`` pins of every partition lie on the edge toward the
top region. Those of ports 0 and 3 cannot reach it directly. Their buses and
``core_clk`` cross the neighbouring partition on M6 and M7 with no repeater,
63.18 µm further than those of ports 1 and 2, and up to about 75 µm in all to
the register that takes them. The top registers each partition bus at the edge
of the top region where it arrives.

.. list-table::
   :header-rows: 1

   * - SRAM
     - orientation
     - x
     - y
     - pins face
   * - filter state
     - MY
     - 24.00 µm
     - 134.33 µm
     - the loop filter, east of it
   * - error counters
     - MY
     - 80.00 µm
     - 134.33 µm
     - the counter logic, east of it
   * - traffic counters
     - R0
     - 118.00 µm
     - 134.33 µm
     - the counter logic, west of it

The SRAMs are centred in the height of the top region, which leaves bands of
5.8 µm above and below them for the registers that take the partition buses.
The loop filter and the core clock root stand between the filter-state and
error-counter SRAMs, with the root at x = 72.5 µm in the middle of the
region's height, equally far from ports 1 and 2. The counter read-modify-write
logic stands between the two counter SRAMs, and the APB slave and its bridge
at the west end of the region beside ``core_clk`` and ``core_rst_n``. The top
routes over the SRAMs on M5 to M7.

Pins
~~~~

.. list-table:: Partition pins, own frame
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
   * - west
     - M4
     - ``line_`` pins, ``line_clk`` at the middle of the edge
     - 134
   * - east
     - M4
     - ``sw_`` pins
     - 139
   * - south
     - M5
     - ``st_``, ``inc_``, ``ev_``, ``cfg_``, ``scan_`` pins, ``core_clk`` at
       the middle of the edge, ``core_rst_n``
     - 195
   * - north
     -
     - none
     - 0

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
   * - west
     - M4
     - ``line<k>_`` pins beside ``u_port<k>``, each level with the partition
       pin it feeds. ``core_clk`` and ``core_rst_n`` at the top region
     - 538
   * - east
     - M4
     - ``sw<k>_`` pins beside ``u_port<k>``, each level with the partition pin
       it feeds
     - 556
   * - south
     - M5
     - ``apb_`` pins in the west half, ``scan_`` pins in the east half
     - 112
   * - north
     -
     - none
     - 0

The line ports are therefore stacked on the west edge in port order from the
north. The partition's ``core_clk`` pin lies at x = 72.5 µm in die coordinates,
below or above the clock root.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clocks
     - power
     - supply pins
   * - partition
     - M2 to M5
     - M4 and M5
     - M1 and M2 rails, M5 straps
     - M5 straps
   * - top
     - M2 to M7, only M6 and M7 over the partitions
     - M6 and M7 trunks, M4 and M5 leaves
     - M1 and M2 rails, M5 straps, M8 and M9 mesh, V5 to V7 stacks
     - M9 straps

The partition's abstract obstructs M1 to M5 over its whole outline.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width
     - pitch
   * - both
     - M1, M2
     - rails along every row
     - 0.018 µm
     - 0.54 µm for each net
   * - both
     - M5
     - vertical straps in VDD and VSS pairs 0.072 µm apart, also over the
       macros
     - 0.12 µm
     - 2.976 µm
   * - top
     - M6
     - horizontal straps, also over the partitions, where they meet the
       partitions' M5 pins
     - 0.544 µm
     - 5.4 µm
   * - top
     - M7
     - vertical straps
     - 0.544 µm
     - 5.4 µm
   * - top
     - M8
     - horizontal straps
     - 1.6 µm
     - 10.8 µm
   * - top
     - M9
     - vertical straps, the top's supply pins
     - 1.6 µm
     - 10.8 µm

The M5 straps are the partition's supply pins. The macros bring their supply
out as M4 stripes across their full width, and the M5 straps join them with V4
vias. A 6.08 µm FIFO macro has 5.89 µm between the ends of its stripes and
always catches one whole strap pair (0.312 µm wide at a 2.976 µm pitch). The
top's M6 and M7 straps take about 20% of those layers' tracks, which the
buses that cross the partitions share. At a 10.8 µm pitch the partitions' M5
pins, which only the M6 straps feed, read 2.14% of static drop on VDD at
``u_port2`` in the top's run top-route-3, over the top's 2% share, so the M6
and M7 pitch is half that of M8 and M9. A first top grid joined M8 straight to
M5 through via stacks alone, and the kit's deck failed its M6 pads, as tall as
the M8 strap, against the 640 nm M6 width limit (708 markers) and its M7 pads,
as narrow as the M5 strap, against the V7 enclosure (135 markers).

The M6 straps run parallel to the partitions' pin edges. A strap along a pin
band leaves the router no M6 track from which to drop onto the pins, and at an
edge that abuts the next partition there is no other way in. Every M6 strap is
therefore kept at least 0.256 µm (four M6 tracks) from each partition's pin
band, the 0.3 µm deep row of M5 pins on its edge toward the top region. The
pdn stage finds the bands from the placed partitions. It keeps the 2.0 µm
offset of the M6 pairs when that clears every band, and otherwise takes the
offset that leaves the most room. The clearance of each band is written to
the stage's strap report, and the stage fails below 0.256 µm. Release 1.x
keeps the 2.0 µm offset, with 1.116 µm at its tightest band (``u_port0``).

The static IR-drop limit of 3% for each rail is divided between the levels,
since their drops add. The sign-off power corner is the typical one at 0.70 V.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.70 V
     - from
     - to
   * - partition
     - 1%
     - 7 mV
     - its M5 supply pins
     - every cell and macro supply pin
   * - top
     - 2%
     - 14 mV
     - its M9 supply pins
     - the partitions' M5 pins and every top cell and SRAM supply pin

Each macro is taken at the specification's power: ``fakeregfile_32x46`` 0.8 mW
(1.14 mA), ``fakeregfile_128x64`` 1.2 mW (1.71 mA) and ``fakeram7_128x64`` 1.2
mW (1.71 mA). A partition's macros draw 3 x 0.8 + 2 x 1.2 = 4.8 mW and the
top's 3 x 1.2 = 3.6 mW, 22.8 mW over the die. Cell power is not known before
the first power run. At an assumed 25 mW of cell power a partition (estimate),
the cells draw 4.8 µA/µm² over the 7,447 µm² left beside the macros and their
halos. The drop along the M1 and M2 rails midway between straps is then 0.26
mV and the drop in the V2 to V4 stack at each strap crossing about 0.65 mV,
under 1 mV of the partition's 7 mV (estimate, from the kit's layer and via
resistances). The top's drop is first measured by the sign-off IR check.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - clock
     - limit, insertion and skew
     - top part
     - partition part
     - total at SS
   * - ``core_clk``
     - 595 ps, 100 ps
     - pin to partition pins, at most 200 ps (170 ps, estimate)
     - at most 330 ps (280 ps, estimate)
     - 450 ps (estimate)
   * - ``line<k>_clk``
     - 350 ps, 80 ps
     - one strip buffer, 40 ps (estimate)
     - 110 ps to the FIFO macros and the ``line_lock`` and ``line_slip``
       flops (estimate)
     - about 150 ps to those sinks
   * - ``apb_clk``
     - none
     - south pin to the APB slave
     -
     - about 150 ps (estimate)

Core clock. ``core_clk`` enters on the west edge at the middle of the top
region and runs 72.5 µm on M6 and M7 to the root at the centre of the region.
From the root the branches reach the partitions' ``core_clk`` pins 16.6 µm
away for ports 1 and 2 and 79.8 µm away for ports 0 and 3. The top's tree hangs each partition's
``core_clk`` pin at the latency that brings the partition's registers to the
mean of the top's own registers (see below). Without that match the
switch ports would lose the difference between the top's and the partitions'
insertion delays, about 250 ps (estimate), from their 45% budget. The skew
limit of 100 ps is divided into 50 ps among the registers of a partition, 20
ps between the four partition pins, and 30 ps between the top's registers and
the partitions' mean.

Macro clock pins are taken off the tree before it is built and hung on it
afterwards by latency. Each macro joins the ungated tap whose latency at SS is
nearest to 85 ps ahead of the mean of its clock's registers, counting 0.5 ps
for each µm from the pin, and the macros on one tap get a ``BUFx8`` of their
own at their pins, which puts them about 60 ps ahead of the registers. A macro
never hangs behind a clock gate. The FIFO macros' write clocks hang on the
``line_clk`` port's own net in this way. The skew limit applies to registers,
and the macros' lead is reported apart. See Hold for its derivation.

A partition's registers lie about 300 ps behind its ``core_clk`` pin (the
partition's routed run writes its mean to ``reports/register_latency.txt``),
which is as long as the top's whole tree. The top therefore feeds each
partition pin from the clock port through a ``BUFx12`` of its own, placed
between the partitions at their pins' x, and delays its own tree at the root
by a chain of ``BUFx12`` until the top registers' mean at SS comes within 12
ps of the partitions' mean. In run top-route-2 the partition pins were reached
at 124 ps (ports 1 and 2) and 166 ps (ports 0 and 3) with wires estimated
from placement, the partitions' registers at 444 ps, and seven delay buffers
brought the top's mean from 286 to 441 ps. The first routed top had hung the
four pins on the root buffer's net, whose long routes slowed it to 280 ps.

Line clock. The only line-domain cell of the top is one buffer in the west
strip between ``line<k>_clk`` and the partition's ``line_clk`` pin, which
stands at the middle of the partition's west edge. Inside the partition the
tree builder gives the line registers two levels of buffers, and the FIFO
macros' write clocks have their own buffer on the port's net. The registers'
mean is about 85 ps at SS, well under the 350 ps limit and the 150 ps that the
partition's line budgets allow for, because every picosecond of it adds to
hold at the FIFO macros and to the lock and slip output path.

APB clock. ``apb_clk`` enters on the south edge and crosses ports 3 and 2 on M7
to the APB slave at the west end of the top region.

In ``shift`` the same trees carry the tester's clocks. Clock gates are held
open by ``scan_en``.

Timing budgets
--------------

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - counted from
     - input delay, max and min
     - output delay, max and min
   * - ``line<k>_data``, ``line<k>_valid``, ``line<k>_sof``
     - ``line<k>_clk``
     - the edge at the ``line<k>_clk`` pin
     - 0.65 x 1144.79 = 744.1 ps, 0 ps
     -
   * - ``line<k>_lock``, ``line<k>_slip``
     - ``line<k>_clk``
     - the edge at the ``line<k>_clk`` pin
     -
     - 744.1 ps, 0 ps
   * - ``sw<k>_`` ports
     - ``core_clk``
     - the mean arrival at the top's core registers
     - 0.45 x 954.2 = 429.4 ps, 0 ps
     - 429.4 ps, 0 ps
   * - ``apb_`` ports but ``apb_clk`` and ``apb_rst_n``
     - ``apb_clk``
     - the mean arrival at the APB registers
     - 0.50 x 5.0 ns = 2.5 ns, 0 ps
     - 2.5 ns, 0 ps
   * - ``scan_in``, ``scan_out`` (``shift``)
     - the clock of each chain
     - the mean arrival at that clock's registers
     - 0.50 x 10 ns = 5.0 ns, 0 ps
     - 5.0 ns, 0 ps
   * - ``core_rst_n``, ``line<k>_rst_n``, ``apb_rst_n``
     - asynchronous
     -
     - bound of one period of each clock that takes them
     -

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every
output carries 5 fF.

The top has no line-domain register, so its line budgets count from the edge at
the clock pin and the partition's line insertion delay is spent inside them.
The ``line<k>_lock`` and ``line<k>_slip`` outputs must reach their pins
1144.79 - 744.11 - 34.34 = 366.34 ps after that edge. With the late derate, the
planned path takes 42 ps in the strip's clock buffer, 115.5 ps in the
partition's line tree, 91.4 ps in the flop's clock-to-output and 42 ps in each
of the partition's and the strip's output buffers. That is 332.9 ps, which
leaves 33.4 ps (estimate).

The switch ports have no register at the top either. Because the top's
registers match the partitions' leaves, the mean arrival at the top's core
registers is also the partitions' mean, within the 30 ps allowed above.

Line bus
~~~~~~~~

A line input may arrive 744.1 ps after the edge at the ``line<k>_clk`` pin,
which leaves 1144.79 - 744.11 = 400.68 ps to the FIFO macros before the clock
tree is counted. At SS the tree to the macros (150 ps, 142.5 ps with the early
derate) adds time, and the macro setup (50 ps, 55 ps with the 10% derate) and
the uncertainty (34.34 ps) take it away. The line bus may therefore take
400.68 + 142.5 - 55 - 34.34 = 453.84 ps with the late derate, or 432.2 ps at
nominal SS delays, from the top's pin to the macro pin.

At FF the same path must outlast the tree to the macros (75 ps at FF, 78.8 ps
with the late derate, estimate), the macro hold (55 ps) and the hold
uncertainty (8 ps), 141.8 ps with the early derate or 149.2 ps nominal. With
no tree the need would be 63 ps. A longer tree gives setup 0.95 ps for each
picosecond it adds at SS, but the delay cells that cover its added hold at FF
cost about 1.22 ps at SS, so the window shrinks by about a quarter of any delay
added to the tree.

The plan below gave each line bit the strip's port buffer, the partition's
input buffer, two ``HB4xp67_ASAP7_75t_R`` and one ``HB1xp67_ASAP7_75t_R``. At FF that is
20 + 22 + 2 x 51.5 + 23 = 168 ps, 159.6 ps with the early derate, 17.8 ps over
the need. At SS it is 40 + 40 + 2 x 106 + 44 + 3 = 339 ps, 356.0 ps with the
late derate, 97.8 ps inside the limit (estimate, kit Liberty at 20 ps slew and
2 fF). The hold cells ``HB1xp67`` to ``HB4xp67`` are taken off the flow's
don't-use list for these delay cells and for hold repair. Synthesis never uses
them.

On the routed partition of run port-route-2 the window proved narrower. The
line input may arrive 60 ps ahead of the partition's reference register at FF,
the FIFO macros' clock is hung ahead of the register tree, and the routed
chain of RVT cells took the whole setup slack at SS (+6.2 ps) while still
7.1 ps short of hold at FF. What counts in such a window is the ratio of a
cell's slower delay at SS to its faster delay at FF. From the kit's Liberty at
5 ps input slew and 1.44 fF it is:

.. list-table::
   :header-rows: 1

   * - cell
     - RVT
     - LVT
   * - ``HB4xp67``
     - 2.73
     - 2.39
   * - ``HB2xp67``
     - 2.47
     - 2.19
   * - ``BUFx2``
     - 2.16
     - 1.92

The delay cells placed at endpoints (FIFO write pins and hold misses that
repair leaves) are therefore the LVT ``HB4xp67``, ``HB2xp67`` and ``BUFx2``,
each only where the pin's setup slack at SS exceeds 120, 60 or 35 ps. Hold
repair itself still picks from every hold cell.

Hold repair times the nets that it tries on its own estimates, so on routed
wires it can leave an endpoint short. After its last round, the post-route
ECO stage therefore gives every endpoint still under 2 ps of hold at FF on
the extracted wires one such cell at its pin, placed, routed and extracted
in the same stage. On the derivative's partition this took the FIFO macros'
``wen_in`` from -1.3 ps to at least +14.1 ps at sign-off (run t10-hold-1).

Partition ports
~~~~~~~~~~~~~~~

The partition's budgets are derived from the top's and written in its own
sign-off configuration and in ``constraints/gmpd_port.sdc``. They count from
the mean clock arrival at the partition's registers. Line and switch ports
pass straight to the top's pins through one ``BUFx4_ASAP7_75t_R`` port buffer
each (45 ps at SS, 15 ps at FF), and the top's line clock passes a like buffer.
The top's mean core arrival may lie 50 ps from the partition's, half the 100 ps
skew limit. Setup budgets come from the worst copy for setup (ports 0 and 3,
with the long bus over the neighbouring partition) and hold budgets from the
worst copy for hold (ports 1 and 2, with the short bus).

.. list-table::
   :header-rows: 1

   * - ports
     - max (setup)
     - min (hold)
     - derivation
   * - ``line_data``, ``line_valid``, ``line_sof`` in
     - 664.1 ps
     - -60 ps
     - the top's 744.1 ps less 80 ps, which the top's budget from its clock
       pin already spends: the built line tree at SS (95 ps in run
       port-route) less 15 ps of mismatch between the strip's data and clock
       buffers. The min is the line tree at FF (about 50 ps) and 10 ps of
       that mismatch. The first routed top missed by 28 ps on an allowance of
       150 ps for the tree
   * - ``line_lock``, ``line_slip`` out
     - 984.1 ps
     - 0 ps
     - 744.1 ps plus the line tree at SS (150 ps) and the strip's clock and
       data buffers (45 ps each)
   * - ``sw_`` ports, in and out
     - 524.4 ps
     - -35 ps
     - 45% of 954.2 ps plus the strip buffer (45 ps) and 50 ps between the two
       levels' mean arrivals. The min is the strip's 15 ps less those 50 ps
   * - ``st_``, ``ev_``, ``cfg_rvalid``, ``cfg_rdata`` out
     - 100 ps
     - -60 ps
     - the top's wire over 80 µm of M6 and M7 (10 ps), its register's setup
       (35 ps) and 50 ps between the levels. The min covers 10 ps of register
       hold less those 50 ps
   * - ``inc_``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_live`` in
     - 190 ps
     - -20 ps
     - the top's register (65 ps), its ``BUFx4`` into the wire (65 ps), the
       wire (10 ps) and 50 ps between the levels. The min is 30 ps of
       clock-to-output at FF less those 50 ps
   * - ``scan_in`` in
     - 60% of the period
     - 0 ps
     - the previous segment ends in a lockup latch that changes at the falling
       edge
   * - ``scan_out`` out
     - 10% of the period
     - 0 ps
     - the next segment's route and setup
   * - ``core_rst_n``, ``line_rst_n``
     - asynchronous
     -
     - bound of one core period, the shorter of the two

Within these budgets the line bus has
1144.79 - 594.1 - 34.34 - 50 = 466.4 ps at SS from its pins to the FIFO macros,
less the amount by which the macros' write clock leads the registers' mean,
and must take at least 80 + 50 + 8 = 138 ps at FF, less that lead at FF. The
hold cells in front of the macros have to fit both, which needs a delay ratio
between SS and FF of about three or less, as the ``HB`` cells have.

Hold
----

Hold buffers are every cell added for hold, the planned line delay cells
included, counted over the four partition instances and the top. They must stay
under 10% of the standard-cell area of the five instances,
0.10 x (4 x 3,640 + 1,960) = 1,652 µm² at the estimates. The partition is held
to 9% of its own standard-cell area (327.6 µm², 1,310.4 µm² over four copies)
and the top to 10% of its own (196.0 µm²), together 1,506.4 µm² or 9.1%. The
partition's share is the tighter one because each square micron of it counts
four times. A script reports the hold-buffer area in three classes by endpoint,
with all other functional endpoints as a fourth line.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - cause
     - plan
   * - cross-domain
     - FIFO macro write pins, first stages of the synchronizers
     - the line bus may change at the clock pin's edge and reaches the macros
       behind the line tree, with 55 ps of macro hold
     - a short line tree and three delay cells on each of the 130 line inputs
       that reach the macros (see Line bus), 4 x 130 x 0.26244 = 136.5 µm²
       (estimate). Gray pointers and the other crossings take a bound and a
       false hold path, never buffers
   * - macro
     - elastic-buffer banks, FIFO read pins, top SRAMs
     - flop-to-macro paths at FF
     - macro clock pins on an earlier tap, launching flops at the macro pins
   * - scan
     - scan inputs of flops, lockup latches
     - chains through four partitions and many leaves
     - a lockup latch at every segment end that leaves a level, chains
       stitched by location and ordered along the tree's leaves
   * - other
     - all other functional endpoints
     -
     - long paths are fixed in the RTL, not by repair

The macro tap follows from the hold check at a macro pin at FF. A launching
flop placed at the pin gives 43 ps of clock-to-output, 41 ps with the early
derate. The macro needs 55 ps of hold and 8 ps of uncertainty, so its clock
must arrive 55 + 8 - 41 = 22 ps before the flop's, plus about 5 ps of derate on
the branches that the two do not share, about 30 ps in all. The flop-to-macro
setup paths lose the same amount at SS (about 60 ps) out of their 954.2 ps.

Every segment of a scan chain that leaves a level ends in a lockup latch
(``DLLx1_ASAP7_75t_R``) on its launching clock. The latch passes the last bit
at the falling edge, so hold across a level boundary is met by half a shift
period, 5 ns.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - path
     - lockup latches
   * - c = 0 to 7
     - core
     - ``scan_in[c]``, top head segment, ``u_port0``, ``u_port1``, ``u_port2``,
       ``u_port3``, top tail segment, ``scan_out[c]``
     - at the end of the head segment, of each partition segment and of the
       tail segment
   * - c = 8 to 11
     - line of port k = c - 8
     - ``scan_in[c]``, chain 8 of ``u_port<k>``, ``scan_out[c]``
     - at the end of the partition segment
   * - c = 12
     - APB
     - ``scan_in[12]``, the top's APB flops, ``scan_out[12]``
     - at the end of the chain

Inside the partition chains 0 to 7 are pass-through segments of the core chains
and chain 8 is its line chain, on ``scan_in[8:0]`` and ``scan_out[8:0]``. The
partition's core flops are split into eight strips of equal flop count from
west to east, one segment each, and the top's core flops into the head and
tail segments of the eight chains. Within a strip the flops are ordered in a
serpentine over their places after global placement, starting near the
segment's input pin and ending near its output pin. The partitions follow the
order in which the RTL connects them, port 0 to port 3. At 100 MHz the length
of these routes is not a timing concern. The reset synchronizers are not on
chains, and no segment ends on the first stage of a synchronizer. Each level's
chain list is written to ``reports/scan_chains.txt`` by the placement stage,
and the scan shift simulation checks every chain against it.

Threshold voltages
------------------

Synthesis maps to RVT and LVT only. SLVT cells come only from timing repair
and stay at or under 32% of the cells of each level, which keeps them under
32% over the die. Port buffers are RVT. Hold repair's cells are mostly RVT,
and the delay cells at endpoints are LVT (see Line bus).

Estimates
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value used
     - replaced by the measured figure of
   * - cell area, cell counts
     - 0.14 µm² a cell, 26,000 and 14,000 cells
     - the first synthesis of each level
   * - every size in Floorplan
     - as derived there
     - the first synthesis of each level, by the same rule
   * - port buffers
     - 1,206 ``BUFx4_ASAP7_75t_R``, 123.1 µm²
     - the first top placement
   * - strip buffer delay
     - 42 ps at SS, 20 ps at FF
     - the first top timing run
   * - insertion delays
     - core 450 ps, line 150 ps, APB 150 ps
     - the first clock-tree run of each level
   * - line bit delay and hold need
     - 168 ps and 149.2 ps at FF, 339 ps at SS
     - the first partition clock-tree and timing run
   * - macro timing and power
     - the kit's typical Liberty, the specification's 0.8 and 1.2 mW
     - not replaced. Figures that rest on them stay estimates
   * - cell power
     - 25 mW a partition
     - the first power run

Release 2.0 (ten tributaries)
-----------------------------

The derivative is built by the same stage scripts as release 1.x. They find
macros, pins and partitions by query and take the outline from the
synthesized areas of the level being built, so no figure below is typed into
a script. The derivative's build folders and its tributary count reach the
scripts through the level's environment (``flow/t10.mk``).

Sizes and outline
~~~~~~~~~~~~~~~~~

The first synthesis at ten (``runs/t10-synthesis.rst``, with the write-bound
stamps that the final netlist carries) gave the partition 59,154 cells and
6,481.0 µm² and the top 28,440 cells and 3,287.9 µm². The floorplan counts each
flip-flop at its scan twin's area.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - cells, counted as scan flops
     - 6,924.8 µm²
     - 3,458.5 µm²
   * - macros
     - 868.2 µm²
     - 1,083.5 µm²
   * - area needed at 52%
     - 14,986.5 µm²
     - 8,734.6 µm², 9,520.7 µm² with the 9% allowance for growth
   * - area provided
     - core 184.03 x 82.08 = 15,105.3 µm²
     - 71,953.2 - 4 x 15,684.8 = 9,214.0 µm² of core less partitions
   * - utilization at the floorplan
     - 51.6%
     - 49.3%

The partition core is 304 rows (82.08 µm) by 3,408 sites (184.03 µm), an even
row count as in release 1.x, and its outline 186.19 x 84.24 µm. The width comes
from the same fixed point as before: the die is a 2:1 rectangle of four
partitions, the top region and strips of 3.264 µm, and the partition's height
follows from its core area at that width.

The die is 190.90 x 380.16 µm (1.99 to 1), the partition width plus strips of
2.352 µm on the west and east. Ports 0 and 1 stand north of the top region,
ports 2 and 3 south of it, and the region between them is 40.31 µm tall. At
the synthesized sizes the region is filled to 59.4% and the top as a whole to
49.3%. The top grows by about 9% from synthesis to the routed design (release
1.x), which brings it to about 52%. The strips and the region keep the channel
limit: no top channel is wider than 12 µm.

.. list-table:: Macros and partitions at ten, lower-left corners
   :header-rows: 1

   * - instance
     - orientation
     - x
     - y
   * - crossing FIFO macros (partition frame)
     - R0
     - 10.08 µm
     - 6.38, 33.74 and 61.10 µm
   * - elastic-buffer banks 0 and 1 (partition frame)
     - R0
     - 104.30 and 122.74 µm
     - 49.54 µm, against the north edge
   * - ``u_port0``, ``u_port1``
     - R0
     - 2.352 µm
     - 295.39 and 211.15 µm
   * - ``u_port2``, ``u_port3``
     - MX
     - 2.352 µm
     - 86.62 and 2.38 µm
   * - error, traffic and filter-state SRAMs
     - MY, R0, R0
     - 22.91, 80.18 and 133.63 µm
     - 180.19 µm

Routing layers, pin sides and the power grid's layers, widths and pitches are
those of release 1.x. The review of the derivative found the current density
about unchanged, since the cells grow with the partition's area and the
macros do not change. The grid pitch is therefore kept, and the static drop is
judged at each level by sign-off against the same split, 1% in a partition and
2% from the top's pins.

The top's grid differs from release 1.x's in two places. At the 2.0 µm offset
a VDD M6 strap ran 0.036 µm below ``u_port0``'s pins and another crossed
``u_port2``'s, so the M6 pairs move to a 0.992 µm offset, which leaves 0.408
µm beside the pin bands of ``u_port1`` and ``u_port2`` and 1.044 µm beside
the other two. The top region's outermost rows end 0.012 µm below
``u_port1``'s halo and begin 0.054 µm above ``u_port2``'s. pdngen keeps the
core's M5 straps and their vias out of a partition's halo, so the rails of
those rows (VDD at y = 210.87 µm, VSS at y = 171.18 µm) were fed only where
the strips' straps meet them at the die's west and east edges. For the grid
alone the halo is therefore dropped on the partitions' pin edges
(``PARTITION_PIN_EDGE_HALO=0`` in the top's level environment), and the
straps reach both rails. Placement keeps the whole halo. Release 1.x has the
same unfed VDD rail beside its ``u_port1`` (y = 189.27 µm), where its worst
node reads 1.55% in run clean-7, within the top's 2%. It keeps its grid,
since its layout must not change. Figures are in ``runs/t10-pdn-1.rst``.

Clock budget
~~~~~~~~~~~~

The core clock keeps release 1.x's split of the 100 ps skew: 60 ps among a
partition's registers, 15 ps between the four partition pins, 25 ps in hand.
The partition strip is 25.1 µm wider and 15.1 µm taller, and its tree spans
about 1.4 times as many registers. The first pass's figures are in
``runs/t10-pass-1.rst``.

Core clock tree
~~~~~~~~~~~~~~~

The partition's tree is built by the tree builder as in release 1.x: an
H-tree of LVT buffers to register clusters of at most 20 sinks within 20 µm,
the clock gates on a tree of their own, and the macros hung afterwards on a
tap about 60 ps ahead of the registers. At ten tributaries this left the
registers spread over 97 ps on the routed wires of the first pass, against
the partition's 60 ps share. The builder balances its branches on the
placement's estimate, where the spread was 54 ps. On the global route, the
branches that the router takes round the FIFO column (the ungated registers
west of x = 40 µm, 22 ps late) and the gated branches of the odd tributaries'
assembly and holding words, which spread over 45 x 66 µm around the
elastic-buffer banks (up to 45 ps late), came out later than the builder had
them, and the post-route repair of clock-pin slew split three of those
leaves, adding up to 25 ps more.

The partition's tree is therefore balanced on routed wires, from its latest
branch downwards, at both tributary counts. Release 1.x's partition takes the
same step since run clean-9, after its gated branches of tributaries 1, 3 and
5 came out 55 to 95 ps after its ungated registers on the routed wires of run
clean-8 (``runs/clean-8.rst``). A branch is the set of registers behind one clock gate, or
behind one leaf buffer that drives registers only. Before the global-route
stage, the tree is routed globally on its own (``flow/clock_pad.tcl``) and
every branch whose earliest register lies more than 45 ps ahead of the
latest register gets a chain of BUFx4 delay buffers ahead of its head, one
for each 30 ps that it is short, as long as the branch's own latest register
stays behind the tree's latest. The global-route stage then routes and
repairs the balanced tree afresh. After detailed routing, the post-route ECO
reads the branches again on the extracted wires and pads those still short
in the same way, ahead of its timing repair. Padding from the latest branch
leaves the insertion delay where that branch puts it, so the partition's
mean latency rises and its latest does not. The top's feed follows the
partition's mean, as in release 1.x, since its root delay is set from the
latency that the partition's routed run writes.

The padding leaves the macros where the tree stage hung them, while the
registers' mean moves later, so the post-route ECO then pads each core macro
clock pin that stands more than 35 ps ahead of the registers' new mean
towards 20 ps ahead. At 44 ps ahead, bank 0's write data from ``eb_write``
missed setup by 4.5 ps. The macros therefore stand about 15 to 35 ps ahead
of the registers at SS, not the 60 ps of the hold plan, and flop-to-macro
hold is met by the repair's delay cells where the offset does not cover it.
On run clean-8 the derivative partition's registers spread over 63.2 ps at
SS, above their 60 ps share, and the flat check reads 65.9 ps of skew and
512.0 ps of insertion over the five instances, with the macros 26.1 ps ahead
of the registers' mean (``runs/clean-8.rst``).

.. list-table:: Core clock budget at SS, ten tributaries
   :header-rows: 1

   * - part
     - budget
   * - spread of a partition's registers behind its ``core_clk`` pin
     - 60 ps; branches padded to within 45 ps of the latest
   * - spread of the four partition pins' arrivals
     - 15 ps
   * - top's own registers
     - inside the partitions' window
   * - margin
     - 25 ps
   * - insertion delay, all five instances
     - at most 595 ps; about 170 ps of feed and 390 ps to the partition's latest register
