Clock tree and hold at the partition
====================================

These runs took the stitched partition through the clock tree stage
(``flow/cts.tcl``) and global route. Figures are from each run's
``reports/5_cts_summary.txt`` and the tree latencies that the stage prints,
at SS for setup and FF for hold, with wires estimated from placement.

Line input budget counted the line tree twice
---------------------------------------------

The first tree run (cts-a) left 155 hold misses of up to -90.7 ps at the FIFO
macros, and the resizer stopped with ``RSZ-0064 Unable to repair all hold
checks within margin`` after one buffer::

    line_valid (in)  744.11 input external delay, after 156.68 clock network delay
    ...              6.89   slack (MET)    setup, u_cross_fifo.g_macro[1] wen_in

The partition's line inputs took the top's whole 65% budget (744.1 ps) from
the partition's mean register arrival, although the top counts it from its
clock pin and the line tree already lies inside it. The budget is now 65% less
the 150 ps line tree at SS (594.1 ps), which gave the setup window back.

Hold window at the FIFO macros
------------------------------

With the budget fixed (cts-b), the data bits still missed hold by 41 ps. The
window at a write pin is 1144.79 - 594.1 - 34.3 - 50 = 466.4 ps at SS, less
the macro clock's lead, and the hold need at FF was 100 + 50 + 8 = 158 ps less
that lead. Delay cells whose SS delay is about three times their FF delay do
not fit both. The -100 ps minimum assumed a 90 ps line tree at FF; the built
tree's registers average 71 ps there, so the minimum is now -80 ps (tree and
10 ps of buffer mismatch).

Macro taps and gated branches
-----------------------------

Hanging the macros on the parent of the nearest leaf buffer (cts-a) put the
elastic-buffer banks on the tree builder's delay nets and spread the core
registers from 266 to 387 ps. The tree as built, before any macro joins it,
spreads them from 255 to 301 ps (46 ps) and the line registers from 80 to
86 ps. The macros now join the ungated tap whose latency is nearest to 60 ps
ahead of the registers' mean, never a net behind a clock gate, and the gated
branches, whose means lie within 20 ps of the rest, stay where the tree
builder put them.

Hung straight on the line tree's root, the three FIFO macros moved the line
registers' mean from 83 to 137 ps (cts-c), which costs the top's line budget
from its clock pin the same 54 ps. Behind a buffer of their own on the root
(cts-d), the macros were clocked 41 ps after the registers at FF (84 against
43 ps), which adds to their hold need. The macros' buffer now hangs on the
clock port's own net where the target latency asks for it (cts-e), which left
the line registers' mean at 87 ps and one hold miss of 0.8 ps.

Repair stops at the first endpoint it cannot mend
-------------------------------------------------

``repair_timing -hold`` works on the worst endpoint first. The FIFO's
``wen_in`` shares its driver with the write pointer flops, whose setup has no
room, and the resizer gave up there (``RSZ-0064``) with 805 endpoints found and
2 to 30 buffers inserted. ``flow/hold_delays.tcl`` now places one delay cell
at each FIFO write pin with a hold miss, as long as the pin's own setup slack
pays for it, before the resizer runs, and again at every endpoint that the
resizer leaves.

.. list-table::
   :header-rows: 1

   * - run
     - line budget (max / min)
     - line mean SS / FF (ps)
     - line setup / hold WNS (ps)
     - core setup / hold WNS (ps)
     - hold cells
   * - cts-a
     - 744.1 / -100
     - 140 / 80
     - +6.9 / -90.7
     - +12.3 / +7.3
     - 522
   * - cts-b
     - 594.1 / -100
     - 137 / 71
     - +0.4 / -57.7
     - +13.0 / +6.3
     - 1,201
   * - cts-c
     - 594.1 / -80
     - 137 / 71
     - +0.4 / -37.7
     - +13.0 / +6.3
     - 1,190
   * - cts-d, delay cells at the pins
     - 594.1 / -80
     - 82 / 43
     - +0.4 / -11.2
     - +10.5 / +10.0
     - 1,666 (150.9 µm², 3.1% of cell area)
   * - cts-e, macro buffer on the clock port's net
     - 594.1 / -80
     - 87 / not printed
     - +0.3 / -0.8 (1 endpoint)
     - +10.9 / +10.0
     - 1,477 (138.0 µm², 2.9% of cell area)

The hold-cell count is every cell whose name the resizer or the flow gives to
hold cells (``hold*``). A trial of the same delay cells on the cts-b database
with the resizer's hold repair after them ended at -11.3 ps on
``line_slip``, whose input path has no setup room for a cell, and at -3.9 ps
of setup at one FIFO write pin. Neither trial is kept.

Global route beside the FIFO column
-----------------------------------

The first global route after cts-e failed::

    M2   216650   127661   58.92%   1 / 0 / 29
    Total 1086482 412504   37.97%   3 / 7 / 134
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 105 congested cells lay west of x = 20 µm, in the 5 µm gap
between the west edge and the FIFO column, which held the 141 line port
buffers, the 787 delay cells of the clock tree stage and the FIFO read bus on
its way round the column. With 0.5 on M2 and 0.3 above held back the overflow
was 649, with 0.35 and 0.2 it was 134. The column now stands 10.08 µm in. The
line registers' mean at FF after cts-e was 43 ps, so the line inputs' minimum
is now -60 ps (a 45 ps tree and 15 ps of buffer mismatch), which takes about
20 ps of FF delay off every line bit's delay cells.
