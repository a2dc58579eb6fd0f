Derivative top's power grid (t10-pdn-1)
=======================================

The derivative's top was rebuilt from run t10-pass-1's floorplan with the pdn
stage of commit ``1e853e4``, and then placed, given its clock tree, routed,
repaired by the post-route ECO and written out, each stage by the flow's own
script at four threads on t10-pass-1's partition views. Release 1.x's pdn
stage was rerun on run clean-7's top floorplan, and the derivative
partition's on t10-pass-1's partition floorplan.

IR drop on the top region's edge rows
-------------------------------------

In t10-pass-1 the region's M5 straps stop short of its outermost rails. The
north row's VDD rail at y = 210.87 µm and the south row's VSS rail at y =
171.18 µm each had two M2 to M5 via stacks, at the west and east strips,
against 65 on every other rail. The region's straps read (DEF units)::

    VDD M5 2172 171427 2292 210353 STRIPE
    VSS M5 1980 171697 2100 210623 STRIPE

pdngen keeps the core's straps and their vias out of a partition's halo. The
halo is one row tall, and the partitions sit 0.012 µm above a row boundary,
so ``u_port1``'s halo begins 0.012 µm above the north rail. ``u_port2``'s
ends 0.054 µm below the south rail, and the first via stack is still held
off it. Each rail carried a full row of cells over 190 µm of 18 nm M1 and M2
fed from its two ends. Release 1.x has the same unfed VDD rail beside its
``u_port1`` (y = 189.27 µm, two stacks), which holds its worst node at 1.55%.

The pdn stage now drops the partitions' halo on their pin edge for the grid
alone, when ``PARTITION_PIN_EDGE_HALO`` is set. Only the derivative's top sets
it. pdngen reads the halo in the master's frame, where the pin edge is the
south side for the R0 and MX copies alike. The straps then reach both rails::

    VDD M5 2172 171427 2292 210893 STRIPE
    VSS M5 1980 171157 2100 210623 STRIPE

The north rail gets 65 stacks. The south rail gets 43, because pdngen holds
22 VSS straps off ``u_port2``'s pins where a pin lies within 0.1 µm of the
strap. On the north side it does not, and 22 of ``u_port1``'s pins now lie
0.259 µm above a VDD strap end, where the gap was 0.8 µm.

The drops below are estimates from OpenROAD's ``analyze_power_grid``, run in
a session outside the flow. It feeds each net at the top's M9 pins, uses the
database's layer resistances with M8 and M9 at 0.401 Ω/□, and takes each
instance's power from t10-signoff-2's power report. The partitions draw 49.09
mW each and the SRAMs 1.2 mW more than their report. Instances absent from
the report take the mean cell power of 0.19 µW. On t10-pass-1's final layout
it gives sign-off's figures exactly, so the third row keeps that layout and
its powers and changes only the grid.

.. list-table:: Static drop at 0.70 V, at most 2% at the top
   :header-rows: 1

   * - layout
     - grid
     - by
     - VDD
     - VSS
   * - t10-pass-1, final
     - t10-pass-1
     - sign-off ir (t10-signoff-2)
     - 4.84%
     - 3.09%
   * - t10-pass-1, final
     - t10-pass-1
     - estimate
     - 4.84%
     - 3.09%
   * - t10-pass-1, final, signal wires removed
     - ``1e853e4``
     - estimate
     - 1.21%
     - 1.15%
   * - t10-pass-1, placement
     - t10-pass-1
     - estimate
     - 2.20%
     - 1.15%
   * - t10-pdn-1, placement
     - ``1e853e4``
     - estimate
     - 1.21%
     - 1.15%
   * - t10-pdn-1, detailed route
     - ``1e853e4``
     - estimate
     - 1.21%
     - 1.15%
   * - t10-pdn-1, final
     - ``1e853e4``
     - sign-off ir, 214.52 mW
     - 1.21%, 8.48 mV
     - 1.14%, 8.01 mV

With the new grid the worst nodes are the partitions' supply pins
(``u_port2`` VDD at (95.89, 128.74), ``u_port1`` VSS). The two edge rails'
worst nodes read 0.96 mV and 0.89 mV after detailed route. The partition's
pdn stage is unchanged, and its DEF at ten equals t10-pass-1's, so its own
0.76% stands.

M6 straps at the pin edges
--------------------------

A partition's interface pins are a 0.3 µm deep band of M5 pins on its edge
toward the top region. The M6 straps run parallel to these edges. At the
2.0 µm offset a VDD strap lay 0.036 µm below ``u_port0``'s band, where the
router shorted ``port_scan_in[14]`` in t10-pass-1, and another crossed
``u_port2``'s. The pdn stage now finds the bands from the placed partitions
and keeps the offset only when every M6 strap is at least 0.256 µm (four
tracks) from every band. Otherwise it takes the offset with the most room, and
it fails if the built grid is under that. The distances below are from M6
strap edge to pin band, measured on each 3_pdn database. A negative figure is
an overlap.

.. list-table:: Nearest M6 strap to each pin band (µm)
   :header-rows: 1

   * - partition, edge
     - ten, t10-pass-1 (2.0 µm)
     - ten, t10-pdn-1 (0.992 µm)
     - six, clean-7 and ``1e853e4`` (2.0 µm)
   * - ``u_port0``, south
     - 0.036
     - 1.044
     - 1.116
   * - ``u_port1``, south
     - 1.416
     - 0.408
     - 1.416
   * - ``u_port2``, north
     - -0.244
     - 0.408
     - 1.224
   * - ``u_port3``, north
     - 1.560
     - 1.044
     - 1.308

With the check forced onto the old offset, the stage stopped as intended::

    ERROR: an M6 strap (VDD 294.812-295.356) lies 0.036 um from the pins of u_port0, under 0.256 um
    ERROR: an M6 strap (VDD 170.612-171.156) lies -0.244 um from the pins of u_port2, under 0.256 um

The M7 straps cross these edges at right angles. On the west edges, where the
line pins are M4, a VSS M7 strap (x = 2.268 to 2.812 µm) lies over the pins
at both outlines, as in release 1.x. Those pins are reached on M4 through the
strip, below every strap layer, and the rule does not cover them.

At 0.992 µm one VDD strap lies over the north ends of ``u_port2``'s M5 supply
pins and one VSS strap over their south ends. pdngen drops the V5 vias there
for lack of enclosure (117 PDN-0195 warnings against 7 before), which takes
one VDD and one VSS strap of about 16 each off ``u_port2``. Its pins read
1.21% on VDD, against 1.03% before, and hold the top's worst node.

Release 1.x
-----------

At six tributaries the stage keeps the 2.0 µm offset (1.116 µm clear) and the
instance halo. Its 3_pdn database is byte-equal to clean-7's, so the later
stages of release 1.x read the same input. The netlists were not rebuilt
and compared with clean-6's here.

Routing
-------

Global route had no overflow (12.45% of the resources in use, against 12.46%
in t10-pass-1). Detailed route ended with no violation, where t10-pass-1's
had three shorts, and the post-route ECO, with 13 new or resized cells, also
ended with none. Slack after the ECO, extracted: core setup +2.1 ps and hold
+8.1 ps, line setup +37.0 ps and hold +25.1 ps, APB setup +1,665.3 ps and
hold +13.0 ps.

Sign-off
--------

The command ran on the final layout, in this build folder, beside copies of
t10-pass-1's partition views and of the partition's sign-off report, which
gives each partition its own run's 49.09 mW. Only some checks were run, each
with ``-j 4``, so none of these runs is a sign-off::

    signoff run signoff/gmpd_top_t10.toml --only routing,grid,power,ir -j 4
    signoff run signoff/gmpd_top_t10.toml --only power,ir -j 4
    signoff run signoff/gmpd_top_t10.toml --only lvs -j 4
    signoff run signoff/gmpd_top_t10.toml --only placement -j 4

Every item of placement (29,901 cells), grid, routing (no router violation,
no short and no open), power, ir and lvs passed. The only failures were the pending rows of
t10-pass-1's short and IR drop, under which nothing failed, and those rows
are removed. The first run's power had no partition report to read and
counted the partitions at 0 mW, so its ir result (0.44%) is not used. The
layout was not put through the other checks, nor through a whole run.
