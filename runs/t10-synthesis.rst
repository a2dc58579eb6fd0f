Derivative synthesis (t10-synth-1)
==================================

Both levels of the ten-tributary derivative were synthesized with ``make
t10-synth`` on commit ``99c5ec6``: the project's synthesis script on the
patched copy under ``build/t10`` (release 1.1's saturating counters) with
``GMPD_TRIBUTARIES`` at 10. The counts include flip-flops, clock gates and tie
cells and exclude the macros, as in the sizing study (``runs/sizing.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - clock gates
     - cell area (µm²)
   * - partition at six (run clean-6)
     - 39,606
     - 4,302
     - 22
     - 4,370.3
   * - partition at ten, planned (sizing study)
     - 59,081
     - 6,096
     -
     - 6,480.8
   * - partition at ten
     - 59,034
     - 6,096
     - 34
     - 6,471.9
   * - top at six, release 1.1 (run clean-6)
     - 28,133
     - 2,346
     - 0
     - 3,258.5
   * - top at ten
     - 28,440
     - 2,346
     - 0
     - 3,287.9

The partition is 47 cells under the sizing study's count, whose RTL predates
the ECO and a few 1.0 fixes. It grows 1.49 times from six, as planned. The
top's own logic grows by only 307 cells (0.9 µm² short of 30 µm²): its filter
state and counters live in the SRAMs, so only the row decode and the
tributary-indexed comparisons widen, and no register is added. The locked
estimate of 32,000 top cells is not approached. Both levels lie far under the
cell counts in their locked limits (118,000 and 64,000).

The placed partition and the die outline follow from these areas
(``runs/t10-placement.rst``).

The write-bound stamps of the frozen RTL (commit ``3fc77ef``) leave no cell in
the netlist, since only assertions read them, but they change the order in
which the cells reach ABC. The partition then synthesized to 59,154 cells and
6,481.0 µm² (flip-flops and clock gates unchanged), and the top to the same
28,440 cells. Those are the netlists of run t10-pass-1.
