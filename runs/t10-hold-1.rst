Derivative partition line-bus hold (t10-hold-1)
===============================================

The post-route ECO stage was run again on the derivative partition's routed
database of run t10-pass-1 with the new hold step, at four threads, followed
by ``flow/final.tcl``. The result was judged by ``signoff run
signoff/gmpd_port_t10.toml --only slack -j 4`` and by a second ``--only`` run
of the layout groups (listed below). Release 1.x's partition and top ECO
stages were run the same way on clean-7's routed databases, without the
derivative's settings, to compare their final netlists with run clean-6's.

Cause
-----

The line input ``line_valid`` reaches each FIFO macro's ``wen_in`` through
its port buffer, two gates, a placement buffer and one ``HB4xp67_ASAP7_75t_L``
delay cell at the pin, which drives the 5 fF macro pin. On sign-off's
parasitics at FF the path to the first macro reads:

.. code-block:: text

   -60.00  -11.05 ^ input external delay
    13.98    3.46 ^ input6647/Y (BUFx2_ASAP7_75t_L)
    17.40   45.01 ^ place4441/Y (BUFx2_ASAP7_75t_L)
    48.43   94.52 ^ hold_pin7230/Y (HB4xp67_ASAP7_75t_L)
    38.58   38.58   clock network delay (propagated)   [wclk]
    50.00   96.58   library hold time

The same pins had +92.0 ps (first macro) and +85.0 ps (the other two) of
setup slack at SS, so a further cell fits. Only the shared nets ahead of
them are tight (+43.0 ps at SS on ``input6647/Y``).

At global route this endpoint read +6.1 ps, above the 2 ps under which the
global-route step places an endpoint delay cell. The routed and extracted
wires made the reference register's clock 7.1 ps earlier, the data path
4.2 ps faster and the macro clock 4.0 ps earlier, which gave -1.26 ps ahead
of the ECO stage. The ECO's second round ran (12 endpoints under 2 ps), but
its ``repair_timing -hold`` ended reading -0.374 ps at the third macro's
``wen_in`` (RSZ-0064), and its own routing left the endpoints at -1.3 ps.
The stage had no step after that routing. A probe of ``repair_timing -hold
-hold_margin 5`` on the ECO's final database with its extracted parasitics
made no change at all, yet afterwards read the first macro's pin at
+1.65 ps in place of -1.33 ps. This suggests that the nets it tries are
then timed on its own estimates, not the extracted wires, so it takes such an
endpoint for met. The suggestion was not traced further in the tool. The input hold
references were not the cause: the ECO stage printed the line inputs against
53.3 ps at FF with no offset, and read the same -1.3 ps as sign-off.

Fix
---

After its rounds, the ECO stage now gives every endpoint still under 2 ps
of hold at FF on the extracted wires a delay cell at its pin, chosen by its
setup slack at SS from the same cell table as at global route. The stage
places, routes and extracts these cells, then checks again, with two passes
at most. Here one pass placed an ``HB2xp67_ASAP7_75t_L`` at each of the three
``wen_in`` pins (largest legalization move 1.3 µm, no router violation), and
the second check found no endpoint under 2 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - t10-pass-1
     - t10-hold-1
   * - hold at FF, sign-off, both modes (ps)
     - -1.3 (2 endpoints)
     - +3.7
   * - hold at FF on the ``wen_in`` pins, sign-off parasitics (ps)
     - -1.7, -0.3, -1.5
     - +14.1, +17.1, +14.3
   * - setup at SS on the ``wen_in`` pins, sign-off parasitics (ps)
     - +92.0, +85.0, +85.3
     - +53.6, +42.6, +46.2
   * - setup at SS, func, sign-off (ps)
     - +1.9
     - +1.9
   * - line setup at SS, flow (ps)
     - +7.0
     - +6.7
   * - hold cells, flow (count, µm², share of cell area)
     - 1,436, 146.5, 2.08%
     - 1,439, 146.7, 2.09%

The per-pin figures come from a one-corner OpenROAD session on sign-off's
database and SPEF. That session took a line reference register 0.35 ps
earlier than sign-off's, so its hold figures lie up to 0.4 ps below
sign-off's.

Sign-off of ``slack`` passed 42 of 44 items. The two that failed are the
pending rows of the line-bus hold, under which nothing fails any more, and
they were removed. The layout run (``--only placement,routing,drc,lvs,antenna,electrical,
clocks,parasitics,equiv,gatesim,size,macros -j 4``) passed all eleven that
apply, with 0 router and 0 DRC violations, 57,811 placed cells and
7,048.5 µm² of cell area. ``antenna`` is N/A, since the kit has no antenna
rules. The DRC deck ran on 36 of the die's 171 windows, as in every run.

Release 1.x. In both 1.x ECO runs the new step read ``eco: 0 endpoints under
2 ps of hold at FF after 0 delay-cell passes``, since their worst hold at FF
after the rounds is +4.8 ps (partition) and +9.1 ps (top). The final
netlists ``gmpd_port/6_final.v`` and ``gmpd_top/6_final.v`` have the SHA-256
of run clean-6. ECO 1's top was not rerun.

Not run or unchecked
--------------------

The partition was not signed off whole. ``power``, ``ir``, ``grid``,
``corners``, ``sdc``, ``constrained``, ``exceptions`` and the RTL and bench
groups were not run on the new layout, and the top was not rebuilt on the
new partition, so the top's ``levels`` row stays pending. The own checks
(``hold_buffers`` and ``flat_timing``) were not rerun. The hold-cell figures
above are the flow's stage report, not the own check. The step assumes, as
the global-route step does, that an endpoint pin faces west and places its
cell 1 µm west of the pin. On a mirrored macro the cell would be legalized
out of the macro, possibly far from the pin.
