Partition mutants at ten tributaries (t10-mut-3, t10-cov-3)
============================================================

The partition's sign-off at ten drew 30 mutants over all modules and 20 in
control logic, and the bench caught 25 of the 30, one under the bar of 26.
Two of the five survivors change the pins within the specification. Mutant 13
upsets bit 18 of tributary 8's next phase, so the accumulator restarts from
2^18 rather than zero and its bit 18 flips every cycle. Mutant 23 lets the
credit count of tributary 8 wrap from 255 to 0, where the specification
saturates it. No run gave a port more than 255 credits, and no run paced a
tributary from an increment whose carries land close enough to a multiple of
2^32 for a 2^18 offset to move one.

The new run ``restart`` (ten only) covers both. Tributary 8 of port 0 runs
alone from Cm 14651 with ``CM_GAIN`` 0x55B086 and no loop gains, so its
increment is 321392004. Four of its carries in the first 600 cycles after the
restart come less than 2^18 units past a multiple of 2^32, on both parities,
and the exact pacing check must hold over 3000 cycles. The switch grants a
pool of 255 and one more credit, and the port must hold 255: the tributary
must send, and a credit audit at the end must find exactly the bench's count.
The switch model now stops its count at 255, as the port does. At six no
count ever reached 255 plus one, so the six-tributary runs are unchanged.

Each mutant was first run by hand against the new bench, built on the sign-off
draw's mutated netlist:

.. code-block:: text

   mutant 13: restart: port 0 tributary 8 beats lie 17323 to 17325 cycles after the carries of increment 321392004
   mutant 23: restart: port 0 tributary 8 sent 0 beats in 3000 cycles
              port 0 tributary 8 stops with 255 credits unused

A first choice of gain (0x55B081) passed mutant 13. Its carries suited an
accumulator that only restarts from 2^18, but the mutant also flips bit 18 in
every cycle, which leaves the carries in place for one of the two restart
values. The gain in use was then chosen by modelling both restart values on
both parities of the bank's turn.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - mutants, all modules
     - 25 of 30 (83.3%), 1 equivalent
     - 27 of 30 (90%), 1 equivalent (t10-mut-3, 324 s)
   * - mutants, control logic
     - 18 of 20 (90%), 1 equivalent
     - 18 of 20 (90%), 1 equivalent
   * - bench at ten, seven runs
     - 33.4 s, six runs (t10-cov-1)
     - 34.9 s, ``restart`` 0.86 s (t10-cov-3)
   * - coverage at ten, lines
     - 99.84%
     - 99.84% (1245 of 1247)
   * - coverage at ten, branches
     - 99.77%
     - 99.77% (436 of 437)

The mutant run was ``signoff run signoff/gmpd_port_t10.toml --only mutants -j
4`` and the bench run ``signoff run signoff/gmpd_top_t10.toml --only
bench,coverage -j 4``, both on commit 9071610 after ``make t10-sources``, with
the same draw as before. The bench time was taken with the mutant run on the
machine.

The six-tributary bench (``signoff run signoff/gmpd_top.toml --only bench -j
4``) ran on commit c32e109 and on 9071610. Both print the same lines, and the
logs differ only in Verilator's wall times:

.. code-block:: text

   workload        FIGURE window_start_ns 67314, window_end_ns 76857, port_gbps 60.20, cycles 122429
   model           FIGURE cycles 52522
   traffic_events  FIGURE cycles 150646
   resets          FIGURE cycles 140829

The other three survivors of the draw over all modules (9, 12, 25) and the two
in control logic (101, 109) are listed in the Ennadai-GMPD testbench (Ten tributaries).
Mutants 9, 12, 25 and 101 change no output within the specification. Mutant
109 sends records of disabled tributaries, which can change the increment that
a re-enabled tributary starts with. Its effect is left open because the bench
does not resolve the first 100 cycles of pacing after a re-enable. Not run
here: gatesim of ``restart`` and the ECO 1 bench (``signoff/gmpd_top_eco1.toml``),
whose runs this change does not touch.
