Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, after which the error counters
saturate at 0xFFFF (``runs/eco1.rst``). Its layout is the ECO's top of run
clean-6 (``make signoff`` from an empty build folder in the project's
checkout, flow of commit 92fc138, ``runs/clean-6.rst``), on release 1.0's
partition of the same run. ``signoff run --release`` then ran on the ECO's
configuration on that build folder, with its own output folder.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - ``gmpd_top_eco1``
     - SIGNOFF PASS
     - 31 passed; lock, frozen, levels (the partition's report of the same
       run), goals and record among them; not applicable: antenna, rebuilt,
       faults

The partition of release 1.1 is release 1.0's, whose sign-off run passed on
the same build (``runs/clean-6.rst``). The notes of the ECO's sign-off
reports are those of 1.0's top, listed in ``runs/eco1.rst`` (What was not
checked): DRC on a sample of windows, LVS traced without device extraction,
10 of 9,478 RTL compare points left to random runs, no glitch power, and
typical-only SRAM views, so power, IR drop and SRAM timing are estimates.

``make handoff`` on the same build folder wrote release 1.1's top views
beside 1.0's (``doc/handoff.rst``) in 11 minutes, beside the release run. The
views of the ECO's top read back as those of 1.0's: GDS and LEF match the
die, and the port groups' slack on the views is within 9.1 ps of 1.0's (APB
inputs, +1,713.3 against +1,722.4 ps at SS), with the same hold-buffer split.
