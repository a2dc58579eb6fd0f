RTL freeze
==========

The RTL is frozen as it stands in ``rtl/`` at commit cc2e0b9, the last commit
that changed it. Later RTL changes need a reason from a report, a review or a
failing test, and are recorded here with it.

No report of the clock tree and routing runs called for an RTL change. The
top's only setup miss at placement, -4.0 ps in the loop filter's partial
products, closed at global route in the top's trial run (+0.5 ps at SS, with
a trial partition view).

Coverage of the RTL by the four bench runs, from
``signoff run signoff/gmpd_top.toml --only coverage``, with two exclusions
written in ``signoff/gmpd_top.toml``:

.. list-table::
   :header-rows: 1

   * - figure
     - before the new bench checks
     - at freeze
   * - lines
     - 98.46% (1,211 of 1,230)
     - 99.84% (1,223 of 1,225)
   * - branches
     - 97.93% (426 of 435)
     - 99.77% (430 of 431)

The one branch left is the saturation of the loop filter's integral, which
some input can reach but only after several hundred thousand core cycles at
the largest ``LOOP_KI``. CI runs the coverage check with the bench from this
freeze on. Mutants after the new checks: 27 of 30 caught over all modules and
19 of 20 in control logic, the same survivors as before.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 348a200
     - ``eb_write``: the two write-bound assertions are disabled until the
       synchronized reset has first been seen (a flag read only by the
       assertions)
     - failing test: the top's gate-level runs (``signoff run``, check
       gatesim, run top-route-2) start from random states, and the
       assertion fired at 0 ns in every run, before the reset had acted.
       The synthesized logic is unchanged, since synthesis drops the
       assertions and the flag with them
