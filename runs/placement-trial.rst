Trial placement of both levels
==============================

Both levels were taken from RTL to detailed placement with ``make place``.
Flip-flops are swapped to their scan twins (SDFH) before global placement, with
``scan_en`` on SE and SI tied low, so chains are not stitched yet. Timing is
read at the slow corner with ideal clocks and estimated wires, after
``repair_design`` and setup repair.

Partition
---------

The first placement (port-t10) was made at ``TRIBUTARIES`` = 10: 58,077 cells
on a 181.9 x 86.4 um die. ``TRIBUTARIES`` was then set to 6 (``sizing.rst``),
and port-t6-a placed 39,188 cells on 156.8 x 71.3 um with positive slack on
both clocks.

A 6 um band at half density west of each elastic-buffer bank had been added to
the floorplan, to keep cells off the banks' 200 M4 pins. Legalization then
failed (port-band)::

    [WARNING DPL-0004] Placed in rows check failed (303).
     PHY_EDGE_ROW_100_2_Right_477
     TAP_TAPCELL_ROW_124_2_1738
    [ERROR DPL-0033] detailed placement checks failed.

Every failing instance was an end cap or tap inside one of the bands. The band
is now created for global placement only and removed before the database is
written.

Port-t6-b placed, with slack of +92.3 ps on the core clock and +8.8 ps on the
line clock, but its congestion estimate overflowed::

    M2   258179   152149   58.93%   16 /  2 / 1855
    M3   338706   184741   54.54%    2 / 16 / 2649
    M4   266459    66457   24.94%    9 /  1 /  696
    M5   245972    27074   11.01%    0 /  8 /  640

The two banks stood staggered, one against the north edge and one against the
south edge. The macros block M2 to M4, and M2 and M4 are the partition's only
horizontal layers, so no east-west track ran straight past both banks. They
now stand side by side on the north edge and leave the south half open.
Port-t6-c then routed globally without overflow::

    M2   258051   139461   54.04%    0 /  0 /  0
    M3   338706   146437   43.23%    0 /  0 /  0
    Total 1109324 372116  33.54%    0 /  0 /  0

with +90.3 ps on the core clock and +9.7 ps on the line clock. The worst line
paths are the lock and slip outputs (``line_lock`` +9.7 ps) and the write
enable from ``line_valid`` into the FIFO macros (+74.6 ps), which is the
hazard of the late DSP bus. The worst core paths are in ``slot_calendar``
(15 levels, +92 ps).

Top
---

The top is placed with the four partitions as abstracts from port-t6-c.

Top-a failed to legalize 17 cells of the loop filter and the edge registers
(DPL-0036). The top region was 39.4 um tall, sized with the edge strips counted
at 52%, which left the region itself at 54% before repair buffers. The region
is now sized from the top's own cells and macros at 52% alone, 56.7 um, and the
level's utilization over the die less the partitions falls to about 42%,
because the strips along the west, east and south edges hold port buffers only.
This is a miss against the specification's 52% and is listed as open.

Top-b placed with the core clock failing by 401.7 ps on 190 endpoints::

    -401.7   6 u_apb_slave.request_invalid/QN -> edge_cfg_wdata[126]/D
    -349.8  10 u_apb_slave.request_invalid/QN -> u_apb_slave.response_error/D

The held APB request's decode flags (``request_invalid``, ``request_top``,
``request_counter``, ``request_port``) had been left out of the crossing bound,
so they were timed as core paths from an APB edge. They are read only after
the request toggle has passed its synchronizer, like the address and data, and
now share their bound of one core period with no hold check.

Top-c failed to legalize the two flip-flops of the APB reset synchronizer,
which global placement had left over a partition, beyond the legalizer's
default reach of about 27 um. The reach is now 60 um across and 80 um up and
down, more than a partition's height.

Top-d placed 35,393 cells on the 167.7 x 337.0 um die (2.01:1) with no
overflow. The core clock misses by 4.0 ps on two endpoints, both in the loop
filter's partial products (21 and 17 levels)::

    -4.0  21 u_loop_filter.cm_pair3[8]/QN -> u_loop_filter.cm_term4[23]/D
    -2.6  17 u_apb_slave.loop_ki[1]/QN -> u_loop_filter.ki_part2[19]/D

which is within the trial's allowance of about 5% of the period. The line
clocks have +66.8 ps and the APB clock +1413.5 ps. SLVT cells are 2 of 35,393.
The same command rebuilt the partition with identical figures before the top
(port-t6-c above).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization
     - WNS core / line / APB (ps)
     - cells
     - LVT / SLVT
   * - partition
     - 161.1 x 69.1
     - 51.7%
     - +90.3 / +9.7 / -
     - 39,190
     - 7.6% / 0.0%
   * - top
     - 167.7 x 337.0
     - 42.3% (top region 51.0%)
     - -4.0 / +66.8 / +1413.5
     - 35,393
     - 21.1% / 0.0%

The pictures are ``gmpd_port_place.png`` and ``gmpd_top_place.png`` in this
folder.

Not done at this stage: clock trees, hold repair, scan stitching, routing,
power and IR drop, and all sign-off checks that need them.
