Derivative closing pass (t10-pass-2)
====================================

Both levels of the ten-tributary derivative were built again from synthesis
to GDS in one empty build folder of the project's checkout, eight threads a
stage, with the three fixes of the first pass's misses: the clock tree
(``runs/t10-clock-1.rst``), the line-bus hold (``runs/t10-hold-1.rst``) and
the top's grid (``runs/t10-pdn-1.rst``). The folder was built by ``make`` as
those fixes landed, and each stage was redone when the content of its inputs
changed, so the partition's stages from placement onwards and every stage of
the top ran on the flow of commit ``125ee88``, which later commits do not
change. The RTL is the frozen RTL of commit ``3fc77ef``. Sign-off ran as
``signoff run signoff/gmpd_port_t10.toml -j 6 --record`` and ``signoff run
signoff/gmpd_top_t10.toml -j 8 --record``, the own checks as the recipes of
``make own-checks-layout-t10`` and ``own-checks-t10``. Layout pictures:
``gmpd_port_t10_pass-2.png`` and ``gmpd_top_t10_pass-2.png``; worst paths:
``t10-pass-2-paths.txt``.

Both levels give SIGNOFF PASS, die-area goals included, and every own check
of the derivative passes. ``signoff/pending`` holds no derivative row.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition, t10-pass-1
     - partition, t10-pass-2
     - top, t10-pass-1
     - top, t10-pass-2
   * - sign-off verdict
     - FAIL, then OPEN (hold)
     - PASS (28 checks)
     - FAIL, then OPEN (routing, lvs, ir, levels)
     - PASS (30 checks)
   * - setup at SS, func (ps)
     - +1.9
     - +1.5
     - +10.2
     - +14.4
   * - hold at FF, func and shift (ps)
     - -1.3
     - +2.8
     - +6.5
     - +5.7
   * - core register skew, mean latency at SS (sign-off, ps)
     - 91.3, 275.2
     - 55.4, 341.0
     - 
     - 83.3, 512.3 (top's own registers)
   * - clock-pin slew at TT (ps)
     - 
     - 45.3
     - 
     - 27.2
   * - placed cells, cell area (µm²)
     - 57,808, 7,048.3
     - 58,563, 7,125.9
     - 29,909, 3,665.0
     - 29,849, 3,661.1
   * - die area, goal (µm²)
     - 15,685
     - 15,685 (at most 16,000)
     - 72,571
     - 72,571 (at most 74,000)
   * - static IR drop (estimate)
     - 0.76%
     - 0.76%
     - 4.84% VDD, 3.09% VSS
     - 1.24%
   * - power at TT (estimate, ``power_mw``)
     - 49.1 mW
     - 50.4 mW
     - 214.5 mW
     - 219.9 mW
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 1 short
     - 0, pass, pass
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

.. list-table:: Own checks on the derivative, t10-pass-2
   :header-rows: 1

   * - check
     - t10-pass-1
     - t10-pass-2
   * - ``clock_tree``, core_clk over the five instances
     - FAIL at SS: insertion 556.3 ps, skew 122.4 ps
     - PASS: 563.5 ps and 64.1 ps at SS, 364.5 ps and 50.6 ps at FF, both
       modes; macro offset -27.4 ps at SS; late against early 127.0 ps
   * - ``clock_tree``, line clocks
     - 109.4 ps, 7.8 ps
     - 112.9 ps, 7.9 ps
   * - ``flat_timing``, both modes
     - PASS: +2 ps setup at SS, +4 ps hold at FF
     - PASS: +1 ps setup at SS (func), +2 ps hold at FF
   * - ``level_area``
     - PASS: 52.9%, 53.5%
     - PASS: partition 53.4%, top 53.5%, region 40.30 µm, widest channel
       2.38 µm, die 1.99 to 1, SLVT 0.42% of cells
   * - ``hold_buffers``
     - PASS: 1.86%
     - PASS: 2.13% (683.7 µm²): cross-domain 0.50, macro 0.27, scan 1.16,
       other 0.20; partition 2.38% of its own area, top 0.15%
   * - scan shift (13 chains) and four-state reset, Icarus
     - PASS
     - PASS

The flat figures are thin: setup at SS is +1 ps and hold at FF +2 ps, and the
partition's line-bus hold at FF is +2.8 ps in its own sign-off. Core
insertion delay stands 31.5 ps under its 595 ps limit, 7.2 ps more than on
the first pass. The padding leaves the latest register where the routed tree
puts it, and on this pass that register reads 392.6 ps inside the partition
against 362.5 ps on the first pass's routed tree.

Fixes in this pass
------------------

Clock tree. The partition keeps release 1.x's tree builder. Before the
global-route stage, the tree is routed globally on its own and each branch
more than 45 ps ahead of the latest register gets delay buffers (369 BUFx4
here; the registers spread from 276.7 to 399.0 ps on that route). The
post-route ECO reads the branches again on the extracted wires (317.9 to
393.8 ps) and pads 149 more, which left 343.3 to 393.9 ps. Sign-off's
``clock_skew_ns`` on the partition went from 91.3 to 55.4 ps, and its
``clock_latency_ns`` from 275.2 to 341.0 ps. Release 1.x's partition takes
neither step.

The padding moved the registers' mean 69 ps later and left the macros where
the tree stage had hung them. The first post-route ECO of this pass then
read bank 0 of the elastic buffer 44 ps ahead of the mean and setup at SS at
-4.5 ps from ``u_eb_write.pending[0]`` to that bank's ``wdata_in[27]``
(``reports/5_eco_paths.txt``)::

    371.72  371.72   clock network delay (propagated)
                     ^ u_eb_write.pending[0]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
            1179.67   data arrival time
    283.83  1238.03   clock network delay (propagated)
                     ^ u_elastic_buffer.g_bank[0].u_ram.u_macro/wclk
                -4.53   slack (VIOLATED)

The ECO now pads a core macro clock pin that stands more than 35 ps ahead
of the registers' new mean towards 20 ps ahead (commit ``125ee88``). In the
closing ECO the three FIFO read clocks (55.1, 57.2 and 66.7 ps ahead) and
both banks (37.7 and 51.6 ps ahead) took six buffers, and core setup at SS
came back to +1.5 ps. The macros' clock pins now stand 17 to 36 ps ahead of
the registers' mean, between the first pass (about 0 ps) and the hold plan's
60 ps. That first ECO and the partition views written from it were replaced;
the top's first build on those views was stopped during its placement.

Line-bus hold. The post-route ECO's new step placed an ``HB2xp67`` at the
``wen_in`` pins of FIFO macros 0 and 2, which read under 2 ps of hold at FF
after the repair rounds; sign-off reads hold at FF at +2.8 ps on the line
bus in both modes.

Top grid. The M6 pairs stand at the 0.992 µm offset, clear of the four pin
bands, and the straps reach the top region's outermost rails. The router
ended with no violation, LVS traced no short, and the static drop is within
2%.

Record. The partition's first sign-off on this layout failed only
``record``: power at TT read 50.43 mW against the 49.09 mW recorded from
t10-pass-1, beyond the 2% band, since the delay buffers add clock power.
Both levels were signed off again with ``--record``, and
``runs/signoff.csv`` holds the new figures.

Release 1.x
-----------

Release 1.x's levels take none of these steps; each is started by a setting
that only the derivative's stage environments carry (``flow/t10.mk``). The
flow's global-route, detailed-route, post-route ECO and final stages were run
on copies of run clean-7's routed 1.x databases, from their clock tree
stage, in a scratch folder: the partition on the flow of commit ``475f604``
and the top on that of ``125ee88`` (the partition's ECO differs only inside
the derivative's settings). Both ``6_final.v`` files have the SHA-256 of run
clean-6 (``runs/clean-6-netlists.sha256``). The pdn stage's databases at six
are byte-equal to clean-7's (``runs/t10-pdn-1.rst``). ECO 1's top was not
rerun, release 1.x was not rebuilt whole from an empty folder, and its three
configurations were not signed off again in this pass.

Not run
-------

``make handoff`` for the derivative and one ``make signoff`` through all
releases from an empty folder were not run; ``signoff run --release`` was
not run on the derivative. DRC ran on sampled windows (36 of 171 at the
partition, 156 of 780 at the top), LVS traced metal and vias to the cells'
pins, the SRAM views are typical-only, so power and IR drop are estimates,
and the top's RTL comparison left 7 of 9,478 compare points to random runs,
as the sign-off notes say.
