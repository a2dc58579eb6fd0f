Runs
====

Each row is one run of the flow or of ``signoff`` that decided something.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, the
specification's uncertainty, estimated wires and ideal clocks, since no level
has a clock tree yet. Overflow is the total of a global route made for the
congestion estimate and not kept. No run has reached detailed routing, so there
is no DRC count and no hold figure after repair. Cell counts exclude taps and
macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS core / line / APB (ps)
     - TNS (ps)
     - overflow
     - cells
     - area (um2)
     - record
   * - sizing
     - partition
     - synthesis at 6, 7, 8, 10 tributaries
     -
     -
     -
     - 39,563 to 59,081
     - 4,379 to 6,481
     - ``sizing.rst``
   * - port-t10
     - partition, 10 tributaries
     - detailed placement
     - 0.0 / 0.0
     - 0
     - not measured
     - 58,077
     - 6,842
     - ``placement-trial.rst``
   * - port-t6-a
     - partition
     - detailed placement
     - +103.8 / +16.5
     - 0
     - not measured
     - 39,188
     - 4,637
     - ``placement-trial.rst``
   * - port-band
     - partition
     - failed in legalization (DPL-0033)
     -
     -
     -
     -
     -
     - ``placement-trial.rst``
   * - port-t6-b
     - partition
     - detailed placement
     - +92.3 / +8.8
     - 0
     - 5,840
     - 39,235
     - 4,641
     - ``placement-trial.rst``
   * - port-t6-c
     - partition
     - detailed placement
     - +90.3 / +9.7
     - 0
     - 0
     - 39,190
     - 4,636
     - ``placement-trial.rst``
   * - top-a
     - top
     - failed in legalization (DPL-0036)
     -
     -
     -
     -
     -
     - ``placement-trial.rst``
   * - top-b
     - top
     - detailed placement
     - -401.7 / +59.3 / +1571.8
     - -58,896
     - 0
     - 35,416
     - 3,740
     - ``placement-trial.rst``
   * - top-c
     - top
     - failed in legalization (DPL-0036)
     -
     -
     -
     -
     -
     - ``placement-trial.rst``
   * - top-d
     - top
     - detailed placement
     - -4.0 / +66.8 / +1413.5
     - -6.5
     - 0
     - 35,393
     - 3,730
     - ``placement-trial.rst``
   * - function
     - top (RTL)
     - bench and mutants
     -
     -
     -
     -
     -
     - ``function.rst``
