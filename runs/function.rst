Bench and mutants on the RTL
============================

``signoff run signoff/gmpd_top.toml --only lock,design,bench,mutants`` was run
three times as the testbench grew. The bench has four runs: ``workload``,
``model``, ``traffic_events`` and ``resets``.

First run
---------

The bench passed, but ``traffic_events`` had been failing before it, on two
faults:

* A tributary on slots 1 to 7 and 80 received byte 7 as zero. The bench had
  mapped a second tributary onto slot 80 of the same port, so the first was left
  with seven slots, which the specification forbids. The bench's map was
  corrected (slots 64 to 78 for the second tributary).
* One misplaced frame start dropped lock. ``line_write`` and the reference
  model both carried the misplaced start into the next frame's verdict, where
  the specification counts one bad frame. Both now judge each frame at its own
  expected start.

Mutants then gave::

    FAIL  mutants      1 of 2 items passed, 759 s
            fail all: 70 % (at least 85), 21 of 30 caught (3 others proved equivalent)

Most survivors were in ports 1 to 3, where the bench had few of port 0's hard
cases, or behind settings that no run changed (CM_GAIN bits, credit counts
above 32, an unmapped counter row, a register write during the SRAM walk).

Second run
----------

The bench was extended: every port carries a wrapping tributary and an
alternating pair, every tributary has its own Cm, paced rates are checked
against the filter formula after CM_GAIN and CND_GAIN steps, every error
counter is read back against the bench's own count, credit pools reach 255,
and writes during the SRAM walk must be refused. The same command gave::

    PASS  bench        12 of 12 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 483 s

with 27 of 30 caught over all modules and 19 of 20 in control logic. The
survivors left are a low bit of a 32-bit phase increment, which moves no beat in
a run of practical length, and three whose change does not reach a pin
(``response_error`` in the counter-wait state, ``starved`` in the due-count
clear, ``held_cm`` loaded every cycle). The CI run of the landing repeated the
result (``PASS mutants 2 of 2 items passed, 436 s``).

Figures from the workload run: ``bench_port_gbps`` 60.22 (the lowest port,
six ODU2), ``bench_cycles`` 98,938. All four runs take about 37 s of Verilator
time together, against signoff's aim of 40 s.

Not run: coverage, gate-level simulation and every check that needs a routed
database.
