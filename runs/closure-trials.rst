Closure trials: core clock, outline and hold references
========================================================

These trials ran the changed stages by hand on copies of run clean-4's build
folder, ahead of run clean-5, and decided the flow of commit 1539dcc. Clock
arrivals are late rising arrivals at SS with the 5% derate, read by OpenSTA
on the stage's own database: placement estimates after the clock tree stage,
the global route's estimate after it, and extracted wires after the ECO
stage. Partition windows count every core register, gated ones included.

Partition clock tree
--------------------

On run clean-4 the partition's registers spread from 287 to 433 ps. The
probe of its stages showed the cause of the late odd tributaries: the
clock gates are the tree builder's macro sinks, clustered at its default
diameter of 67 um, and the macros' clock buffers were hung on the same leaf
nets. The leaf ``clknet_leaf_2`` fed the assembly gates of tributaries 1, 3
and 5 and the elastic-buffer macros 21 um away, and arrived 59 ps later at
global route than on the placement's estimate; ``clknet_leaf_1`` fed gates at
x = 38 and x = 103 um. Tributaries 1, 3 and 5 sit at the east end of the
elastic buffer, tributaries 0, 2 and 4 at its west end, so only the odd ones
shared those leaves.

.. list-table::
   :header-rows: 1

   * - trial
     - gated branches
     - partition window at global route
   * - clean-4 (reference)
     - gates moved by 20 ps or more toward the mean; macros on gate leaves
     - 298 to 422 ps (124 ps)
   * - cts-trial-1
     - gates clustered within 20 um; macros off gate nets; gates moved to the
       tap nearest the mean of every register, register-tree nets included
     - 271 to 340 ps (68 ps); the register tree alone 285 to 339 ps, since
       gates hung on its upper nets slowed whole branches
   * - cts-trial-2
     - as 1, gates moved only among gate nets, and early gates behind a
       ``BUFx2`` or ``BUFx4`` delay buffer, toward the register tree's mean
     - 298 to 395 ps (98 ps); each delay buffer read 17 ps on the placement's
       estimate and up to 67 ps at global route, and gates moved onto other
       gates' delay nets came out late
   * - cts-trial-3
     - as 1, with no gate moved: the tree builder's own balance
     - 272 to 346 ps (74 ps); after route and ECO, extracted, 260 to 323 ps
       (63 ps)

A fourth attempt, moving any leaf whose registers lay more than 6 ps from
the mean onto a tap on the global route's estimate, moved 35, 45 and 33
leaves in three passes without settling and ended with an inconsistent
parasitics state (EST-0104), so it was dropped. The flow keeps trial 3.

Top outline
-----------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - top-outline-1
     - die 165.168 x 328.32 um from the areas, strips 2.016 um
     - 763 cells found no legal site (DPL-0036): the partitions' 1.08 um
       halo left 0.4 um of row in the strips, and global placement had put
       flip-flops and port buffers there
   * - top-outline-2
     - target density 0.68
     - global placement diverged (overflow 0.82, HPWL from 1.6e5 to 7e6 um)
   * - top-outline-3
     - partitions' halo one site by one row (rows of 1.24 um in the strips),
       strips beside the partitions at 10% during global placement
     - legal placement; partition pins matched by ``BUFx2`` delay buffers on
       the placement's estimate came out 20 to 25 ps apart at global route,
       and 35 top registers below port 3 were reached at 567 to 585 ps,
       60 ps after the rest
   * - top-outline-4
     - the pins matched at global route by delay buffers
     - OpenROAD stopped on a floating point exception in the legalizer
       (``insert_buffer`` in the global route stage)
   * - top-outline-5
     - feed buffers of ports 1 and 2 at the far edge of the region, so that
       every feed has about one partition height of wire
     - partition pins at 180.1 to 188.1 ps at global route, 51.5 to 54.8 ps
       of slew at TT (from 39 ps apart and 76 ps)
   * - top-A
     - all strips, the one below port 3 too, at 1% during global placement;
       run to GDS on cts-trial-3's partition
     - legal, no global-route overflow; ECO stage setup +19.5 ps, hold
       +9.1 ps, no clock pin over 55 ps

Hold references
---------------

With the offsets in the constraints, the clock tree stage of top-outline-3
read 11.8 ps for ``core_clk`` and 5.3 ps for ``apb_clk`` between the
register that the session constrains from and the earliest reference at FF;
top-A read 0.0 ps for both at every stage, and the partition 0.0 ps. The
delay cells on the APB and scan inputs were left out in both.

What was not tried
------------------

A deeper register tree for the top, whose own registers spread over about
70 ps at global route, and any change to the tree builder's balance of the
gated branches beyond leaving it alone.
