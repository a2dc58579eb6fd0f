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

Third run
---------

The last sign-off run left six survivors in the partition's draw and five in
the top's. The same draws were run again on commit f9d35bc (runs fn-mut-0,
partition and top) and left the same survivors. The bench then gained three
checks:

* ``model`` sets ``LOOP_KP`` and ``LOOP_KI`` to 0 and feed-forward gains that
  make the increments of its two tributaries exact and sensitive (tributary
  3's carries in cycles 695, 1390, 2085 and 2780 land just past a multiple of
  2^32, and tributary 4's increment is a multiple of 2^18 but not of 2^19).
  Every beat of the first 3000 cycles of each must leave a fixed time after
  its carry, or one cycle later for its bank's turn. The case now runs on
  tributaries 3 and 4 and ends with a lock loss, after which ``WORDS`` must
  equal the model's word count.
* ``workload`` sets ``CM_GAIN`` for one carry in about 140 cycles, longer than
  a tributary runs between its release at 12 words and its next overflow, and
  no tributary may then send a beat.
* ``resets`` ends with two frames of port 0 starting one beat late with their
  MFAS. Lock falls and returns at once, and the port must lose alignment
  without a flow event.

``signoff run signoff/gmpd_port.toml --only design,bench,mutants -j 4`` and the
same for ``gmpd_top`` (runs fn-mut-1) gave::

    gmpd_port  PASS  mutants  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                              90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    gmpd_top   PASS  mutants  93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
                              95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

.. list-table:: Survivors of the sign-off draw
   :header-rows: 1

   * - level, mutant
     - change
     - why it survived
     - verdict on fn-mut-1
   * - partition 6 (all)
     - byte 4 of tributary 0 always opens at a round end (``byte_open[4]`` stuck at 1)
     - The assembly byte takes the steered byte instead of zero at every round end.
     - Survives, equivalent under the slot-map rule (argument A).
   * - partition 8 (all)
     - the line reset does not clear the line side's copy of the FIFO read pointer
     - The core side clears the read pointer within a few cycles of the reset's fall.
     - Survives, equivalent for resets of the minimum length (argument B).
   * - partition 11 (all)
     - bit 18 of tributary 4's next phase inverted every cycle
     - The phase moves by 2^18 back and forth, so a carry moves only when it lands within 2^18 of a multiple of 2^32, about one in 1200.
     - Caught by ``model``: at an increment that is an odd multiple of 2^18 the inversion adds or takes 2^18 in every cycle, and tributary 4's beats move 3 cycles against its carries in 3000 cycles.
   * - partition 91 (control)
     - ``have_column`` set only after a beat with index 255
     - A column index that does not follow the previous one occurs only when lock is taken again on the beat after a loss, and no run had that.
     - Caught by ``resets``: after the two late starts port 0 stays aligned on indices one beat off, commits nothing and underflows, and ``FLOW_ERRORS`` changes.
   * - partition 101 (control)
     - the FIFO's read enable is not gated by the clear
     - In the first cycle of a clear the macros read a word and the slot calendar takes one step.
     - Survives, equivalent (argument C).
   * - partition 108 (control)
     - the records of tributaries 0 and 1 are sent when they are disabled
     - No run has another port send a record in the same status slot as a disabled tributary 0 or 1 of port 0.
     - Survives, not equivalent, no test (argument D).
   * - top 2 (all)
     - bit 3 of the increment of port 0's tributary 3 stuck at 0
     - An increment 8 units short moves a beat by a cycle only after some 10^4 cycles, and only if its carry lands that close.
     - Caught by ``model``: the carry in cycle 695 of tributary 3's increment lands 4,123 units past a multiple of 2^32, within 8 x 695, and the beats that move by a cycle leave up to 2 cycles away from the fixed offset.
   * - top 9 (all)
     - ``response_error`` cleared while the bridge waits for a counter
     - The value held in that state is never read.
     - Survives, equivalent (argument E).
   * - top 26 (all)
     - an underflow of port 2's tributary 3 does not clear its due count
     - The resynchronization that the underflow causes clears it two cycles later.
     - Survives, equivalent (argument F).
   * - top 94 (control)
     - the loop filter's held Cm of port 3 loaded in every cycle
     - A held record is taken before the port's ``st_cm`` changes.
     - Survives, equivalent given the partition's status timing (argument G).
   * - top 106 (control)
     - port 3's tributary 5 accumulates its phase while it is held
     - At the loop's increments the phase it gains while refilling moves the first beat after a resynchronization by less than a beat, which the fill bounds allow.
     - Caught by ``workload``: at the slow gains the phase gained while refilling brings a carry before the next overflow, and the tributary sends 13 beats in the window where none may leave. The log that sign-off kept of this run stops before the failure, and its command repeated by hand ends in that error and ``BENCH FAIL``.

The arguments, each from the RTL of the level and the specification's input
rules:

A. The specification requires every enabled tributary to hold eight slots with
   byte indices 0 to 7. In each round byte 4 of tributary 0 is therefore
   carried by exactly one lane. If that lane is in the opening half of the
   beat where the round ends, the byte opens there in both designs. If it is
   in the closing half, the byte goes from the lane to the holding word
   (``byte_close``), and the assembly byte is never loaded into it. Otherwise
   the lane comes in a later beat of the round and overwrites the assembly
   byte before the round ends. Words are data only from the first round of a
   multiframe seen while aligned, whose bytes all arrive while aligned, and a
   disabled tributary writes no word. Only a slot map without byte index 4,
   which the specification forbids, shows the stuck byte.
B. ``line_clear`` clears only ``read_pointer_line``, the line side's copy of
   the read pointer, which is used only to tell a full FIFO. A line reset
   asserts ``line_rst_core`` on the second core edge after the fall, which
   clears the core side's read pointer and Gray pointer on the third. The zero
   Gray pointer reaches the copy through its two-stage synchronizer and its
   register within three line edges, about 6.3 ns after the fall at the
   latest. A line reset of the minimum 9.16 ns releases the write side four
   line edges after the reset input rises, so the write side is still
   cleared, and ``line_write``'s reset branch holds ``line_slip`` and the
   discontinuity flag, while the copy is stale. From the release on, the core
   side reads nothing until the write pointer moves, so the copy is zero in
   both designs. The second run's record and the testbench's list of what is
   not covered state the same.
C. ``fifo_clear`` also clears ``frame_track`` and the FIFO's ``read_valid``,
   and holds both pointers at zero, so the ungated read enable can be high
   only in the first cycle of a clear, when the pointers still differ. The
   word that the macros read then is taken by neither beat register, whose
   clocks need ``read_valid``, and the next read replaces it. The slot
   calendar's extra step is undone at the first beat after the clear: the
   calendar reloads its position from every beat while the port is not
   aligned, and the clear has cleared the alignment. A core reset resets the
   calendar as well.
D. A disabled tributary is held, so the loop filter writes no state for its
   record, and the increment it returns goes to a tributary whose accumulator
   is held and cleared. Enabling the tributary resynchronizes it, and records
   every 48 cycles replace that increment long before 12 words can be
   buffered, which needs an accepted Cm and a multiframe start. What is left
   is the filter turn that the record takes. When another port sends a record
   in the same status slot, its increment can reach its partition up to two
   cycles later, and its accumulator adds the old increment for those cycles.
   In steady state the two differ by the proportional term's change, some
   10^4 of 2^32, which moves no beat that the bench can attribute. The
   specification gives no cycle-exact timing of increments at the pins, so
   no test is written.
E. The APB side reads ``response_error`` only while it waits and the
   synchronized acknowledge equals its request toggle. Every path that
   toggles the acknowledge writes ``response_error`` in the same core cycle,
   and the counter wait state toggles it only on the counter response or a
   core reset, both of which write the error. The value held in that state,
   which the mutant clears, is therefore never read. An APB reset of the
   specification's minimum length clears the APB side's wait and, through the
   bridge reset, returns the core side to idle, so no later request sees it.
F. An underflow in cycle c (``starved``) sets ``stopped`` and ``underflow`` at
   the end of c. ``port_status`` takes the underflow into ``resync`` at the
   end of c + 1, and the resynchronization clears the due count at the end of
   c + 2. In c + 1 and c + 2 the tributary is blocked by ``stopped``, and from
   c + 2 by ``hold``, which stays set until 12 words are buffered in a buffer
   the same resynchronization emptied. The due count reaches nothing but the
   pick, through ``due_ready``, which is masked while blocked, so from c + 3
   both designs are in the same state.
G. ``held_cm`` is read only when the record is taken. A partition changes
   ``st_cm`` only at the end of a status slot, every 8 cycles, and a record
   held at cycle T + 1 is taken by cycle T + 8 at the latest: one record a
   port can be held, the filter takes one on every other cycle, and its round
   robin serves a waiting port within four takes. Loading ``st_cm`` in every
   cycle therefore loads the record's own Cm until after it is taken.
   Sign-off's proof cuts the partitions out and so leaves their outputs free,
   which is why it could not decide this mutant.

Runs fn-mut-1 also repeat every run of the bench on the RTL (``PASS bench``).
Coverage of ``signoff run signoff/gmpd_top.toml --only design,bench,coverage``
and of the partition's configuration (runs fn-cov-1) is in the testbench's
coverage section. ``python3 -m unittest`` runs the model's 20 self-tests, and
they pass.

``make ci NUM_THREADS=4``, from an empty build folder outside the checkout (run
fn-ci-1), passed every step in 13 minutes 12 seconds, of which the top's
mutants took 413 s.

``signoff run --only gatesim -j 4`` at both levels on the synthesized and final
netlists of run clean-4, whose RTL is the frozen RTL of this bench (runs
fn-gate-1), passed 8 of 8 items at each level with the new checks.
