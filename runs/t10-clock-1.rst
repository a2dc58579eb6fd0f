Derivative core clock tree (t10-clock-1)
========================================

The first full pass at ten tributaries (``runs/t10-pass-1.rst``) measured the
core clock's skew at 122.4 ps over every core register of the five instances
at SS, against 100 ps, with the partition's own registers at 91.3 ps
(sign-off's ``clock_skew_ns``) against their 60 ps share. This record reads
the partition's tree by group, gives the cause, and the trials that led to
the tree of the closing pass. The trials ran on the databases of t10-pass-1
(commit ``3fc77ef``), each in a scratch folder, at the slow corner with the
5% late derate, reading the late rising arrival at every register's clock
pin.

Latency by group
----------------

.. list-table:: Partition registers on core_clk, t10-pass-1 (ps at SS)
   :header-rows: 1

   * - group
     - registers
     - placement estimate after the tree, min / mean / max
     - routed and extracted, min / mean / max
   * - all
     - 6,020
     - 266.2 / 297.4 / 333.6
     - 265.3 / 294.5 / 362.5
   * - ungated, west of x = 40 µm (FIFO column)
     - 217
     - 284.3 / 322.2 / 333.6
     - 289.1 / 319.8 / 337.1
   * - ungated, x = 40 to 95 µm
     - 768
     - 283.3 / 296.3 / 328.1
     - 280.9 / 293.0 / 322.3
   * - ungated, north by the banks (x = 95 to 140 µm)
     - 114
     - 296.5 / 305.5 / 310.5
     - 289.0 / 297.4 / 302.6
   * - ungated, east of x = 140 µm (switch pins)
     - 1,651
     - 289.8 / 303.9 / 310.8
     - 279.9 / 293.2 / 300.6
   * - slot gate (``u_port_status``)
     - 642
     - 266.2 / 274.6 / 277.7
     - 265.3 / 274.0 / 277.7
   * - phase accumulator gates
     - 320
     - 291.0 / 299.0 / 306.9
     - 288.6 / 297.5 / 306.3
   * - leaves split by the post-route ECO
     - 43
     -
     - 300.0 / 336.9 / 362.5

The elastic-buffer writer's 20 gates (assembly and holding word of each
tributary) came out in two sets on the routed wires. The even tributaries'
branches, west of the banks, lay between 272.8 and 303.5 ps (branch means).
The odd tributaries' branches, whose 64 registers each spread over about
45 x 66 µm round the two banks, lay between 290.5 and 340.1 ps, 10 to 35 ps
later than on the placement's estimate. The macro clock pins stood at 289 to
297 ps (FIFO read clocks and both banks), near the registers' mean rather
than 60 ps ahead of it. The latest register (362.5 ps) sat on a leaf of
tributary 9's holding gate that the post-route ECO had split for clock-pin
slew.

Cause
-----

The tree builder balances its branches on the placement's estimate, where the
spread was 54 ps straight after the builder and 67 ps once the stage had hung
the macros and repaired timing. The builder's H-tree joined the leaf buffers
west of x = 40 µm through buffers 20 to 30 µm away, 40 ps later than the
middle of the strip even on the estimate (the leaf inputs of
``clkbuf_leaf_27`` and ``clkbuf_leaf_14`` at 288.1 and 248.4 ps). On the
global route the west branches and the odd tributaries' gated branches, which
the router takes round the FIFO column and the banks, came out later still.
Read again on t10-pass-1's global route, the registers spread from 284.8 to
390.1 ps, and the global route's estimate followed the extracted arrivals
register by register with a standard deviation of 6.4 ps, against 8.8 ps for
the placement's estimate. At six tributaries the strip was narrower and the
banks served three tributaries each, so the same builder gave 62.6 ps.

Trials
------

.. list-table:: Trials (registers' range at SS, ps)
   :header-rows: 1

   * - trial
     - where judged
     - result
   * - tree builder as in release 1.x
     - placement estimate, builder's tree alone
     - 271.1 to 325.4 (54.3)
   * - same, ``-obstruction_aware``
     - same
     - unchanged
   * - same, ``-no_insertion_delay``
     - same
     - 229.6 to 392.2 (162.6): the gated branches lose their allowance
   * - builder's default gate clustering in place of 4 gates within 20 µm
     - same
     - 295.0 to 339.1 (44.1), mean 24 ps later
   * - same, through the global-route stage
     - global route
     - 311.1 to 416.9 (105.8), mean 339.1
   * - clock gates cloned by location (20 µm and 14 µm cells) before the tree
     - placement estimate
     - 313.3 to 370.5 and 290.0 to 340.1, mean 23 to 47 ps later
   * - early branches padded at global route, four rounds with a full global
       route between rounds
     - global route
     - 276.7 to 399.0, then 310.5 to 404.0, 330.1 to 435.6 and 354.1 to
       415.0: the latest moved by up to 31 ps from one route to the next,
       and the stage then stopped on EST-0104
   * - early branches padded once, on a global route of their own
     - global route of the stage that follows
     - 339.5 to 407.3 in the padding session; 302.4 to 427.9 on a later,
       independent global route
   * - early branches padded on the extracted wires of t10-pass-1's routed
       partition, one pass
     - extracted
     - 265.3 to 356.3 before, 297.9 to 356.1 after (203 buffers), latest
       unchanged

None of the builder's settings reached the 60 ps share, and cloning the gates
made the gates' own tree deeper. The global route moves branches by 10 to
30 ps from one route to the next, so padding judged on one global route does
not hold on the next, while padding judged on the extracted wires of the
routed partition does. The resizer's ``insert_buffer`` stopped with a
floating-point exception in the legalizer when called in the global-route
stage before any legalization, so the delay buffers are made in the
database.

Tree of the closing pass
------------------------

The closing pass keeps release 1.x's tree builder and pads early branches
twice: once on a global route of their own ahead of the global-route stage,
which takes the bulk and lets the stage's repair see the new arrivals, and
once on the extracted wires in the post-route ECO, ahead of its timing
repair. A branch is the set of registers behind one clock gate, or behind one
leaf buffer that drives registers only. Each branch whose earliest register
lies more than 45 ps ahead of the latest gets one BUFx4 for each 30 ps that
it is short, as long as its own latest register stays behind the tree's
latest. The structure and budget are in the implementation plan (Release
2.0, Core clock tree). Release 1.x's partition takes neither step: the
settings that start them are in the derivative's stage environments alone
(``flow/t10.mk``).
