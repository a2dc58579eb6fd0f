Release 1.0
===========

Release 1.0 is the layout of run clean-5 (``make signoff`` from an empty build
folder in the project's checkout, flow of commit 1539dcc, ``runs/clean-5.rst``).
``signoff run --release``, the release bars with nothing open, then ran on
that build folder at each level with its own output folder and four jobs.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - ``gmpd_port``
     - SIGNOFF PASS
     - 29 passed; lock, goals and record among them; not applicable: frozen,
       antenna, rebuilt, levels, faults
   * - ``gmpd_top``
     - SIGNOFF PASS
     - 30 passed; lock, levels (the partition's release report), goals and
       record among them; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off, and every project check passed on run clean-5.
The items not applicable are those that the configurations list nothing
for: no frozen design, no antenna rules in the kit's technology LEF, no
rebuilt view and no project fault. The open points that are not sign-off
items are listed in the README.

Run clean-5's sign-off reports note what passed with limits, listed in the run
record of clean-5 (What was not checked): DRC on a sample of windows, LVS
traced without device extraction, 7 of the top's 9,478 RTL compare points left
to random runs, no glitch power, and typical-only SRAM views, so power, IR
drop and SRAM timing are estimates.

``make handoff`` on the same build folder wrote the hand-off views
(``doc/handoff.rst``) in about 12 minutes, beside the top's release run.

