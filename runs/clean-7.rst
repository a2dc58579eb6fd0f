Release 1.x again, beside the derivative (clean-7)
==================================================

Release 1.0's and 1.1's levels were rebuilt from an empty build folder in the
project's own checkout, eight threads a stage, with the sign-off targets of
``make signoff`` for those levels (``signoff-port``, ``signoff-top``,
``signoff-eco1``, their own checks and simulations, ``netlists-1x`` and
``netlists-1x-fault``), started on commit ``3fc77ef``. That commit carries the
derivative's changes to shared files: the package's ``GMPD_TRIBUTARIES``
define, the level environment of the stage scripts, the top SDC's case
analysis at six only, the post-route ECO's net lookup and the write-bound
stamps built above six. The bench runs read the ``tb/`` of commit ``78be44a``,
merged while the levels were building, which changes nothing at six. The
derivative's pass (run t10-pass-1) ran beside it.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS / hold at FF
     - figures against clean-6
   * - ``gmpd_port``
     - SIGNOFF PASS, 29 checks
     - +5.4 ps / +4.9 ps
     - equal
   * - ``gmpd_top`` (release 1.0)
     - SIGNOFF PASS, 30 checks
     - +19.5 ps / +9.1 ps
     - equal
   * - ``gmpd_top_eco1`` (release 1.1)
     - SIGNOFF PASS, 31 checks, frozen included
     - +18.3 ps / +9.4 ps
     - equal

``make netlists-1x`` found the synthesized and final netlists of the three
levels byte-equal to run clean-6's (``runs/clean-6-netlists.sha256``), and
``netlists-1x-fault`` saw the comparison fail on a copy with one changed
character (``gmpd_top/6_final.v: FAILED``). Every own check passed on both
tops as in clean-6: flat timing, clock tree (core insertion 471.6 ps, skew
67.9 ps at SS), level area (53.3% and 53.9%), hold buffers (2.12%), scan
shift and four-state reset. The record check held every figure to
``runs/signoff.csv``.

Later commits change ``flow/layout_image.py`` (the partition's folder for the
top's picture) and files that release 1.x does not read. The picture script
is part of the placement stage's inputs, so ``make`` on this build folder
would redo placement and every later stage of both levels, although no
netlist reads the picture.
