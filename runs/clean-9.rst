Release 1.x with padded clock branches (clean-9)
================================================

Run clean-8 (``runs/clean-8.rst``) signed off every level on the partition RTL
of commit ``127d6aa``, but release 1.x's flat core skew over every register
at SS was 111.3 ps against 100 ps. On the partition alone its ungated
registers arrived at 237 to 250 ps and the registers behind the holding and
assembly gates of tributaries 1, 3 and 5 at 305 to 344 ps. Commit
``950a97b`` gives release 1.x's partition the derivative's balancing of
branches on routed wires (``CLOCK_BRANCH_WINDOW=45`` in its global-route and
post-route ECO stages; ``doc/implementation.rst``, Core clock tree).

Release 1.x was built again in a copy of clean-8's folder, six threads a
stage, by ``make abstract final eco1-final``: the partition from global route
on, and the top and ECO 1 from floorplan on, since the partition's views
changed. Release 2.0's levels and their sign-off are clean-8's, linked into
the same folder. Sign-off ran as ``signoff run signoff/NAME.toml -j 5
--record`` on the bench of commit ``903759a``, the own checks as the recipes
of ``make own-checks-layout``, ``own-checks``, ``own-checks-layout-eco1`` and
``own-checks-eco1``.

Padding
-------

At global route the partition's clock tree was routed on its own and 152
BUFx4 delay buffers went ahead of branches more than 45 ps ahead of the
latest (``clock: core_clk registers from 242.8 to 333.8 ps on 142
branches``); the post-route ECO added 147 more on the extracted wires
(``eco: core_clk registers from 293.1 to 341.9 ps``) and delayed the five
macro clock pins, which then stood 53 to 71 ps ahead of the registers' new
mean, by one or two buffers each. The ECO's clock-slew repair again split
leaves of tributary 5's holding gate, and its detailed routing met no
DRT-1231.

Results
-------

Every level gives SIGNOFF PASS and every own check passes, their fault runs
included. Pictures: ``gmpd_port_clean-9.png`` and ``gmpd_top_clean-9.png``;
worst paths: ``clean-9-paths.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, clean-8
     - partition, clean-9
     - top, clean-8
     - top, clean-9
     - ECO 1's top, clean-9
   * - verdict
     - PASS (28)
     - PASS (28)
     - PASS (29)
     - PASS (29)
     - PASS (30)
   * - setup at SS, func (ps)
     - +6.9
     - +6.7
     - +19.0
     - +15.5
     - +7.1
   * - hold at FF (ps)
     - +4.6
     - +4.6
     - +7.8
     - +7.5
     - +7.5
   * - partition register skew, mean latency at SS (sign-off, ps)
     - 97.7, 251.5
     - 44.0, 290.7
     -
     -
     -
   * - flat core skew, insertion at SS (own check, ps)
     -
     -
     - 111.3, 508.4
     - 59.3, 503.2
     - 59.3, 503.5
   * - macros against the registers' mean at SS (ps)
     -
     -
     - 16.5 ahead
     - 30.6 ahead
     -
   * - clock-pin slew at TT (ps)
     - 51.1
     - 42.8
     - 30.5
     - 31.3
     - 31.3
   * - placed cells, cell area (µm²)
     - 38,718, 4,783.3
     - 39,136, 4,826.3
     - 30,263, 3,674.9
     - 30,266, 3,675.8
     - 30,466, 3,691.3
   * - static IR drop, power at TT (estimates)
     - 0.76%, 43.8 mW
     - 0.76%, 44.5 mW
     - 1.28%, 193.2 mW
     - 1.39%, 196.3 mW
     - 1.39%, 196.3 mW
   * - hold cells (own check)
     -
     -
     - 1.94%
     - 2.13%
     - 2.12%

The padding cost the partition 418 cells, 43 µm² and 0.8 mW, nearly all of it
in the clock. ECO 1 added 200 cells, moved and removed none, resized 18 and
routed 382 nets again (goals 200, 0, 0, 30, 400); its top's setup slack of
+7.1 ps is on the error SRAM's write data that the ECO lengthens. Flat
timing: +15 ps of setup at SS and +4 ps of hold at FF on release 1.0's top,
+7 ps and +4 ps on release 1.1's. Hold cells by class on release 1.0's top:
cross-domain 0.70%, macro 0.23%, scan 1.01%, other 0.19%, of which the
``hold_pin`` endpoint cells are 1,580 (four BUFx2 among them).

The mutant survivors are those of ``runs/function.rst``: 6, 8, 101 and 107 of
the partition's draw (arguments A, B, C and D, with 108 now numbered 107),
and 10, 26 and 94 of the tops' (arguments E, F and G). ``make
netlists-1x-record RUN=clean-9 COMMIT=950a97b`` wrote
``runs/clean-9-netlists.sha256``; the tops' synthesized netlists are byte-equal
to run clean-6's.

Not checked here: the hand-off views, ``signoff run --release``, and one
``make signoff`` through every release from an empty folder.
