ECO 1: saturating error counters
================================

ECO 1 makes the four 16-bit error fields of each counter row stop at 0xFFFF
(release 1.1) where release 1.0 let them wrap. It is done as a change after
freeze. Release 1.0's ``rtl/``, ``tb/``, ``constraints/`` and stage scripts
are unchanged, so ``make`` still builds the 1.0 database. The RTL change
(``eco/eco1_rtl.patch``) and the test change (``eco/eco1_tb.patch``) are
applied by make to a copy under ``build/eco1/``. The layout change is
``eco/eco1.tcl`` on the top's final routed database of 1.0
(``gmpd_top/6_final.odb``), followed by fill, views, extraction and GDS by
the flow's own ``flow/final.tcl``. The partition is not touched, and its 1.0
views and sign-off run serve the ECO's top. Sign-off of the ECO's top is
``signoff/gmpd_top_eco1.toml``: the same locked limits, the resynthesized
patched RTL for equivalence, and a ``[frozen]`` table that keeps ports, pins,
pin order, outline, placement and clock tree of 1.0's routed top.

The change
----------

In the RTL each error field's sum gets a carry out of bit 15, and a carry
writes 0xFFFF. In the layout this became logic ahead of the 64 write-data
registers of the error SRAM (``u_counters.ram_write_data[64]`` to ``[127]``).
For each field the carry of the low byte comes from a ripple of seven
majority gates on the stage-3 count and data, the high byte is tested for all
ones, and the field's event kind is decoded. Their AND with the error
write-back (valid stage 3 on the error SRAM, outside reset and the clear walk)
forces every bit of the field to one through an OR gate at the register's D
input. Before any change the script checks that each of these registers
reaches the same bit of the error SRAM's write data.

Trials
------

The first trial (eco1-trial-1) read the registers' QN outputs directly. An
SDFHx1 drives QN weakly, and ``u_counters.count3[1]`` gained four loads and
long wires to the four fields' logic::

    6   14.8  237.5  182.9  624.3 ^ u_counters.count3[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    1    0.5   14.4   43.7 1450.3 v eco1_write_data_21/Y (OR2x2_ASAP7_75t_R)
                            -117.7   slack (VIOLATED)

The sum's own carry path into the register, which had 29.7 ps of setup slack
at SS in 1.0 (flow extraction), missed by up to 117.7 ps, with 69 endpoints
failing (TNS -3.0 ns). The SPEF reader also dropped the parasitics of new
nets that had the name of the cell driving them (STA-1652).

The script that followed (eco1-trial-2, the committed one) puts an inverter
beside every register that the new logic reads, so that each register sees
one small load, and builds the logic on those true values. The OR gates are
SLVT, and nets take a suffix of their own. After routing and extraction, the
write-data paths of both SRAMs that end under 10 ps of setup slack get SLVT
cells in place (same footprint and pins, so no wire changes): one path, 15
cells. The flow's own extraction then read +18.3 ps of core setup at SS,
+9.4 ps of hold at FF and +31.4 ps at the worst write-data endpoint.

Its first sign-off run failed on three items, each mended in the
configuration: a filler exception in ``[frozen]`` matched no change (fill is
not counted as a change), the bound of 343 nets routed again was too low by
the 24 neighbours that the detailed router ripped up to clear its spacing
violations, and ``runs/signoff.csv`` had no rows for the ECO's top. The rows
are that run's figures, and the goal is now 400.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (clean-5, top)
     - ECO 1 (eco1-trial-2 and clean-6, top)
   * - setup, func, SS
     - +19.5 ps
     - +18.3 ps
   * - setup, shift, SS
     - +173.6 ps
     - +169.1 ps
   * - setup, func, FF
     - +176.1 ps
     - +176.1 ps
   * - hold, func and shift, FF
     - +9.1 ps
     - +9.4 ps
   * - hold, func and shift, SS
     - +29.7 ps
     - +29.6 ps
   * - flat setup (SS) and hold (FF), both levels
     - +9 ps, +4 ps
     - +9 ps, +4 ps
   * - core insertion and skew, flat, SS
     - 471.6 ps, 67.9 ps
     - 472.5 ps, 67.9 ps
   * - placed cells, cell area
     - 30,270, 3,676.1 µm²
     - 30,470, 3,691.6 µm²
   * - utilization (own check)
     - 53.9%
     - 54.0%
   * - hold buffers (own check)
     - 2.12%
     - 2.12%
   * - power at TT (estimate: typical-only SRAM view)
     - 193.32 mW
     - 193.32 mW
   * - static IR drop (estimate: typical-only SRAM view)
     - 1.55%
     - 1.55%

Run clean-6 rebuilt the ECO from an empty build folder (``clean-6.rst``):
its final netlist and DEF are equal byte for byte to eco1-trial-2's, and its
sign-off passed (31 checks, ``frozen`` and the goals included), as did
``--release``. Sign-off's frozen figures: 200 cells added (79 register taps, 5 shared
gates, 13 gates a field, 64 OR gates), none moved or removed, 15 resized
(the SLVT swaps), 367 nets routed again. Ports, pins, pin order, outline,
placement and the clock tree are unchanged. Equivalence with the
resynthesized patched RTL passes with every point proved.

.. image:: gmpd_top_eco1_region.png

The picture (``eco/eco1_image.py``) shows the changed region, 54 x 48 µm
between the error SRAM (left) and the traffic SRAM (right): the new cells in
red, the other cells as outlines, fill left out. The OR gates lie beside the
write-data registers next to the error SRAM, the four fields' gates in
clusters in the middle, and the taps beside the stage-3 registers to their
right and below.

What was not checked
--------------------

The ECO's sign-off reports carry the same notes as 1.0's. DRC ran on 113 of
the die's 561 windows, and 153,017 markers in 19 rules that stock blocks also
break were not judged. LVS traced metal and vias to the cells' pins and
extracted no device (the kit has no LVS deck). The RTL comparison left 10 of
9,478 compare points, products of the loop filter, to 64 random runs of 20,000
cycles (7 in 1.0). Glitch power is left out, and SRAM timing, power and IR
drop rest on typical-only views. The mutant draw on the patched RTL has no
mutant in the saturation lines. Eight mutants of those lines made by hand were
all caught by the new bench run (``runs/eco1-function.rst``), but they are not
part of any sign-off run.

The script has no hold repair, since the new paths start at registers of the
same clock and pass through at least five cells, and sign-off's hold at FF
came out 0.2 ps better than 1.0's.
