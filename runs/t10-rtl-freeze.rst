Derivative RTL freeze
=====================

The derivative's RTL is frozen at commit ``3fc77ef``, the merge that brought
the last change to ``rtl/`` (``745c902``, the write-bound stamps at ten). It is
``rtl/`` with ECO 1's RTL patch, built with ``GMPD_TRIBUTARIES`` at 10. Later
changes to it need a reason from a report, a review or a failing test, and are
recorded below with it. Release 1.x keeps its own freeze (``runs/rtl-freeze.rst``).

The RTL changed twice for the derivative, and both changes are chosen by the
tributary count, so that release 1.x's synthesized and final netlists stay
those of run clean-6 (``make netlists-1x``):

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``99c5ec6``
     - ``gmpd_pkg`` reads ``GMPD_TRIBUTARIES``, six by default
     - one RTL for both counts (review finding R19)
   * - ``745c902``
     - a cycle stamp taken at each FIFO read rides with the beat into
       ``eb_write``, whose write-bound check at ten counts each word's age
       from it and prints the worst age; read only by assertions, built above
       six
     - review finding R18

No report called for a change for timing. The trial placement of the
partition at ten (run t10-place-1) had +15.1 ps on its register paths and
-5.4 ps on its ports at SS with ideal clocks, within 5% of the core period,
and the steering fan-out was not among its worst paths
(``runs/t10-placement.rst``). No bench run at ten found an RTL fault: the
three runs that failed at first failed on the bench's own assumptions
(``runs/t10-function.rst``).

At the freeze the bench at ten passes all six runs, with 99.84% of lines and
99.77% of branches covered and 27 of 30 and 19 of 20 mutants caught (runs
t10-cov-2 and t10-mut-2). The first full pass of both levels (run t10-pass-1)
was built from this RTL.

Changes after the freeze
------------------------

None.
