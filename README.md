# Ennadai-GMPD

Ennadai-GMPD is a four-port ODU4 demapper with digital clock recovery for a
400G OTN muxponder. Each port takes one deframed ODU4 at 128 bits a cycle on
its own recovered line clock, demaps six ODU2 tributaries by the Generic Mapping
Procedure, and hands each tributary to the ODU switch as a smooth, credit-paced
stream of 16-byte beats. A loop filter shared by all 24 tributaries recovers
each tributary's clock from its Cm, CnD and phase error. The design is built in
ASAP7 at a 1.048 GHz core clock as two levels: the port partition `gmpd_port`,
hardened once and placed four times, and the top `gmpd_top`, which holds the
loop filter, the counters and the APB registers.

![Routed top after ECO 1](runs/gmpd_top_clean-6.png)

**Release 1.1. Every level is signed off.** Release 1.1 is release 1.0
with ECO 1, after which the four 16-bit error counters of a tributary row
stop at 0xFFFF instead of wrapping (specification, Counters). The ECO is a
patch of the RTL and of the testbench (`eco/`), which make applies to a copy,
and a script on release 1.0's routed top (`eco/eco1.tcl`), which adds 200
cells, moves and removes none, and keeps the clock tree. On run clean-6,
`make signoff` from an empty build folder in the project's own checkout on
commit 92fc138, `signoff run` gives SIGNOFF PASS on the partition, on the
release 1.0 top and on the ECO's top, with the lock comparison judged, and
`signoff run --release` passes on the ECO's configuration. Every project
check passes on both tops. Release 1.1's figures are in the first table, and
release 1.0's in the second, which run clean-6 repeated exactly. The picture
is the routed top of release 1.1 (the four partitions drawn as their
abstracts, the top's cells and its three SRAMs in the region between ports 1
and 2); `runs/eco1.rst` has a picture of the changed region.

## Release 1.1 (ECO 1)

| figure | release 1.0, top | release 1.1, top | where |
|---|---|---|---|
| setup at SS, func / shift | +19.5 ps / +173.6 ps | +18.3 ps / +169.1 ps | top sign-off |
| hold at FF / SS | +9.1 ps / +29.7 ps | +9.4 ps / +29.6 ps | top sign-off |
| flat setup at SS, hold at FF, both levels | +9 ps, +4 ps | +9 ps, +4 ps | own check `flat_timing` |
| core insertion delay, skew (flat, SS) | 471.6 ps, 67.9 ps | 472.5 ps, 67.9 ps | own check `clock_tree` |
| cells added, moved, removed, resized | | 200, 0, 0, 15 (goals: at most 200, 0, 0, 30) | sign-off `frozen`, `goals` |
| nets routed again | | 367 (goal: at most 400) | sign-off `frozen`, `goals` |
| placed cells, cell area | 30,270, 3,676.1 µm² | 30,470, 3,691.6 µm² | top sign-off |
| utilization, hold buffers | 53.9%, 2.12% | 54.0%, 2.12% | own checks |
| power at TT, static IR drop (estimates: typical-only SRAM view) | 193.3 mW, 1.55% | 193.3 mW, 1.55% | top sign-off |
| mutants | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | `signoff run` |

Every figure of release 1.1 comes from run clean-6 (`runs/eco1.rst`,
`runs/clean-6.rst`). The ECO's sign-off reports carry the same notes as 1.0's
(below), with 10 of the 9,478 RTL compare points left to random runs where
1.0 had 7.

## Derivative with ten tributaries (release 2.0): both levels signed off

The derivative is the same design at ten tributaries a port, all 80 ODU4
slots and 100.4 Gb/s a port, with release 1.1's saturating counters. It is
built from the same sources: the package reads `GMPD_TRIBUTARIES`, six by
default, and `make` builds `gmpd_port_t10` and `gmpd_top_t10` from a copy of
`rtl/` and `tb/` with ECO 1's patches and the count set to ten
(`flow/t10.mk`). Its RTL is frozen at commit 3fc77ef
(`runs/t10-rtl-freeze.rst`). Run t10-pass-2 rebuilt both levels on the flow
of commit 125ee88 and `signoff run` gives SIGNOFF PASS on both, die-area
goals included (`runs/t10-pass-2.rst`, pictures and worst paths there). The
first pass's four misses were closed as recorded in `runs/t10-clock-1.rst`
(core clock tree), `runs/t10-hold-1.rst` (line-bus hold) and
`runs/t10-pdn-1.rst` (the top's grid: M6 short and static drop).

| figure | target | partition | top | where |
|---|---|---|---|---|
| setup at SS, func | 0 ps | +1.5 ps | +14.4 ps | sign-off |
| hold at FF | 0 ps | +2.8 ps | +5.7 ps | sign-off |
| flat setup at SS, hold at FF, both modes | 0 ps | +1 ps, +2 ps | | own check `flat_timing` |
| core insertion, skew (flat, SS) | 595 ps, 100 ps | 563.5 ps, 64.1 ps (364.5 ps, 50.6 ps at FF) | | own check `clock_tree` |
| partition register skew, insertion (SS) | 60 ps share | 55.4 ps, 341.0 ps | | sign-off `clock_skew_ns`, `clock_latency_ns` |
| die area (goal) | at most 16,000 µm², 74,000 µm² | 15,685 µm² | 72,571 µm² | sign-off `goals` |
| outline, utilization | 2:1, 52% | 186.19 x 84.24 µm, 53.4% | 190.90 x 380.16 µm, 53.5% | own check `level_area` |
| hold buffers | under 10% | 2.13% of cell area: cross-domain 0.50, macro 0.27, scan 1.16, other 0.20 | | own check `hold_buffers` |
| static IR drop (estimate) | 1%, 2% | 0.76% | 1.24% | sign-off |
| power at TT (estimate) | | 50.4 mW | 219.9 mW with four partitions | sign-off |
| routing, DRC, LVS | clean | clean | clean | sign-off |
| throughput a port | at least 100 Gb/s | 100.37 Gb/s | 100.37 Gb/s | bench `workload` |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 | `signoff run` |

The scan shift simulations (13 chains) and the four-state reset simulation
pass on both final netlists. Release 1.x's flow takes none of the
derivative's steps: each is started by a setting in the derivative's stage
environments (`flow/t10.mk`). On copies of run clean-7's routed 1.x
partition and top, the global-route, detailed-route, ECO and final stages of
this flow wrote final netlists byte-equal to run clean-6's; release 1.x was
not rebuilt whole and not signed off again in this pass.

## Release 1.0: targets and results

Release 1.0 is the layout of run clean-5, `make signoff` from an empty build
folder in the project's own checkout on commit 1539dcc (`runs/clean-5.rst`,
`runs/release-1.0.rst`, worst paths in `runs/clean-5-paths.txt`). Both levels
gave SIGNOFF PASS there and with `--release`. Commit 042058a later folded a
repeated loop of the testbench and of the `clock_tree` script into one helper
each, with the same results. Run clean-6 rebuilt both levels with equal
netlists and the same sign-off figures.

Sign-off figures come from each level's `signoff run`, flat figures from the
project's own checks on the same sign-off netlists and parasitics. Function
figures come from `signoff run` on the RTL, part of every level's run.

| target | specification | measured on run clean-5 | where |
|---|---|---|---|
| core and line clocks, partition | 954.2 ps and 1144.79 ps at SS, 5% OCV, hold at FF | setup +5.4 ps (`line_lock` budget), hold +4.9 ps at FF (`line_data` into a FIFO SRAM, estimate: typical-only SRAM view) | partition sign-off |
| all clocks, top | as above, APB 5 ns | setup +19.5 ps, hold +9.1 ps at FF | top sign-off |
| all clocks, flat over both levels | as above | setup +9 ps at SS; hold +4 ps at FF, +30 ps at SS, in func and shift | own check `flat_timing` |
| core insertion delay, skew | 595 ps, 100 ps at SS | 471.6 ps and 67.9 ps (295.4 and 52.1 ps at FF); late against early 121.0 ps | own check `clock_tree` |
| line insertion delay, skew | 350 ps, 80 ps | 102.8 ps and 6.0 ps | own check `clock_tree` |
| clock-pin slew | 60 ps at TT (sign-off's ASAP7 bar) | partition 54.7 ps, top 28.6 ps | sign-off |
| die area (goal) | partition at most 11,430 µm², top at most 54,600 µm² | 11,138 µm² and 54,228 µm² (165.168 x 328.32 µm, 1.988 to 1) | sign-off goals, own check `level_area` |
| utilization | 52% +/- 4% at each level; top channels at most 12 µm | partition 53.3%, top 53.9%; widest channel 2.04 µm; top region 49.27 µm | own check `level_area` |
| hold buffers | under 10% of cell area, all instances | 2.12% (479.9 µm²): cross-domain 0.70%, macro 0.50%, scan 0.67%, other 0.25%; top 0.06% | own check `hold_buffers` |
| SLVT share | at most 32% of cells | 0.46% (859 of 185,550 cells) | own check `level_area` |
| routing, DRC, LVS | clean | no router violation, no global-route overflow, DRC (sampled windows) and LVS (traced, no device extraction) pass at both levels | sign-off |
| static IR drop | 1% partition, 2% top | partition 0.76% (5.34 mV); top 1.55% (10.8 mV); estimate: typical-only SRAM view | sign-off |
| power (workload at TT) | | partition 43.8 mW, top with partitions 193.3 mW; estimate: typical-only SRAM view, no glitch power | sign-off |
| throughput per port | at least 60 Gb/s | 60.2 Gb/s | bench `workload` |
| coverage | 90% of lines and branches | partition 100%, 99.64%; top 99.84%, 99.77% | `signoff run` |
| mutants | 85% of 30, 70% of 20 in control | partition 28 of 30, 18 of 20; top 28 of 30, 19 of 20 | `signoff run` |
| scan | chains stitched, shift checked | 13 chains of the linked routed netlists and the partition's 9 flush | own simulations |
| reset (R3) | no control output unknown after reset | none over 1,500 core cycles; each of six runs with one reset held off fails | own simulation |

Sign-off passed with these things left out or estimated, as its reports of
run clean-5 note (the full list is in the run record of clean-5, What was not
checked):

- DRC ran on a sample of windows, 36 of 119 at the partition and 113 of 561 at
  the top.
- LVS traced metal and vias to the cells' pins and extracted no device,
  because the kit has no LVS deck. The SRAMs have no layout and count as their
  LEF pins in DRC and LVS.
- The top's RTL comparison left 7 of 9,478 compare points, products of the
  loop filter, unproved. They rest on 64 random runs of 20,000 cycles, which
  showed no difference.
- Power leaves out glitch power, because the activity comes from a simulation
  without cell delays. The top counts each partition at its own run's power.
- SRAM timing, power and IR drop rest on typical-only views, because the kit's
  SRAM macros have only a typical Liberty. The flow and sign-off derate their
  cell delays by 10%.

## Status

Closed: the specification, interface reference, implementation plan,
integration notes, hand-off views and design-review table (`doc/`); the
reference model (`model/`); the RTL, frozen at commit cc2e0b9 with one later
assertion-only change (`runs/rtl-freeze.rst`); the self-checking testbench,
whose runs pass on the RTL and, in both levels' sign-off runs, on the
synthesized and final netlists; coverage and mutants; constraints of both
levels and modes; the flow from synthesis to GDS at both levels with a
scripted ECO stage, the partition's LEF and one Liberty view a corner; the
closure of the core clock, the top's outline and the hold references
(`runs/closure-trials.rst`, `runs/clean-5.rst`); sign-off of both levels and
the release runs; the project's own checks, each with a fault run that fails
as required; `make handoff` (`doc/handoff.rst`); ECO 1 (release 1.1), with
its RTL and test patches, layout script, sign-off configuration, own checks
and hand-off views (`runs/eco1.rst`, `runs/eco1-function.rst`).

Closed for the derivative (release 2.0): its RTL, bench, coverage and
mutants (`runs/t10-function.rst`, `runs/t10-mutants.rst`), and the closure of
both levels to SIGNOFF PASS with every own check passing on run t10-pass-2
(`runs/t10-pass-2.rst`). Open for the derivative: its hand-off views
(`make handoff` at ten, with the hand-off SDC of each mode), the single
`make signoff` run through releases 1.0, 1.1 and 2.0 from an empty build
folder, and `signoff run --release` on both derivative levels. At six
tributaries the write-bound check still counts from the load; mutant 109 of
the partition's draw at ten survives (status records of disabled
tributaries); `counter_saturation` at ten saturates six tributaries a port;
mutant 13's catch rests on one seed. At the top's clock tree stage the
partitions' pins read 157 to 188 ps on the placement's estimate (ports 1 and
2 early, 0 and 3 late), against a 15 ps share; the flat skew is met with the
partition's own spread below its share. The macros' clock pins stand 17 to
36 ps ahead of the registers' mean at SS, short of the hold plan's 60 ps,
because bank 0's write data missed setup at 44 ps ahead. Two `make`
invocations in one build folder at once can race on the derivative's
patched-copy stamp (`build/t10/sources.sha`), and one then stops.

Open for release 1.x, none of which is a sign-off item:

- Mutant 108 of the partition's control draw survives. It changes only when
  another port's increment reaches the loop filter, by up to two cycles,
  which the specification does not define, so no test was written
  (`runs/function.rst`). Six other survivors are argued equivalent there.
- The specification had to follow the frozen RTL in one corner of lock
  acquisition: when lock is regained on the beat right after the one that
  ends it, no beat carries column index 255.
- The clock-slew repair of the flow's post-route ECO stage (`flow/eco.tcl`,
  sizing up or splitting a leaf) had no slow clock pin to repair on runs
  clean-5 and clean-6. It has run on the derivative's partition only (split
  leaves of tributaries 3 and 9 on runs t10-pass-1 and t10-pass-2).
- The top has no timing view of its own; the hand-off gives its netlist, SPEF
  and SDC.
- The mutant draw on release 1.1's RTL has no mutant in the new saturation
  lines. Eight hand-made mutants of them were caught by the new bench run,
  outside sign-off (`runs/eco1-function.rst`).
- ECO 1's saturated fields are reached by a backdoor preset of the counter
  SRAM's model, not by counting up from zero, and each CRC flush in the test
  carries a count of 1.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, each with its
own output folder under `build/ci/`:

- `signoff run signoff/gmpd_top.toml --only lock,design,bench,coverage` and
  then `--only mutants`, on the RTL;
- `signoff run signoff/gmpd_top_eco1.toml --only lock,design,bench` on the
  copy of the RTL and testbench with ECO 1's patches (`make eco1-sources`);
- on the derivative's copy (`make t10-sources`), `--only lock,design,bench`
  of `signoff/gmpd_port_t10.toml`, `--only lock,design,bench,coverage` and
  then `--only mutants` of `signoff/gmpd_top_t10.toml`, and `--early` on both
  of its synthesized levels;
- the flow through global placement of the partition (`make ci-place`), which
  fails on an unconstrained endpoint, a constraint that matches nothing, an
  illegal macro or an unconnected supply;
- `signoff run --early` on the placed partition and on the top's netlist;
- `scripts/check_floorplan.tcl` on the placed partition, and on a copy with a
  mirrored FIFO macro, where it must fail.

On a clean clone of commit d2d597e with an empty HOME, `.ci/run` passed in
21 minutes 45 seconds at eight threads.

`make signoff` builds both levels from the checkout to GDS, then ECO 1 on
the top's routed database (`eco/eco1.mk`) and both levels of the derivative
(`flow/t10.mk`), runs `signoff run` on every level, runs the project's own
checks and simulations on every top (`flow/signoff.mk`, `flow/sims.mk`) with
their fault runs, compares release 1.x's netlists with run clean-6's
(`make netlists-1x`, with its fault run), and prints the figures
(`scripts/figures.py`). Release 1.x alone took 1 hour 42 minutes from an empty
build folder at eight threads a stage on a 15-core machine (run clean-6); the
derivative's levels took about 70 minutes more to GDS beside it and about an
hour of sign-off (run t10-pass-1), and no single run of the whole target
has been made yet. `make signoff NUM_THREADS=8` repeats a run exactly. `make final`
builds the GDS of both levels under `build/`, which should be a link to a
folder outside the checkout.

`make handoff`, after `make signoff`, builds the hand-off views under
`build/handoff/` (`flow/handoff.mk`, `doc/handoff.rst`): the partition's
abstract (LEF, Liberty at SS, TT and FF), both GDS, both final netlists, one
SPEF a level for all corners (the kit's RC rules hold one model), a plain SDC
for each mode and level generated from `constraints/` by
`flow/handoff_sdc.tcl` and read back against the committed SDC, and the
hold-buffer split by class, level and instance; the ECO's top gets the same
top views and split under `build/handoff/gmpd_top_eco1/`. It then reads the
views back:
GDS and LEF against the die, and OpenSTA on the views for the slack of each
port group in each mode. Each view depends on its inputs and generator, so a
second run does nothing; the full run took 11 minutes at
`NUM_THREADS=8` (run clean-6). The run the views come from is named once, in
`doc/handoff_run.txt`. `doc/integration.rst` gives the figures of that run
for chip integration.

Tools: the machine's `signoff` command (the project's sign-off, which the
project neither wraps nor copies), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3,
GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, used in place.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's own models of the kit's SRAM macros |
| `tb/` | the top-level testbench, the four-state reset bench and the scan shift bench |
| `model/` | the Python reference model, its self-test and the vector generator |
| `tests/cases/` | vectors generated by `model/make_vectors.py` |
| `constraints/` | one SDC per level, serving the `func` and `shift` modes |
| `eco/` | ECO 1: RTL and testbench patches, the layout script, its make rules and the picture script; the derivative's patch of ECO 1's test |
| `designs/` | design files of the partition, of ECO 1's top and of the derivative's two levels, for sign-off |
| `flow/` | one script per stage: synthesis, floorplan, power grid, placement with scan stitching, clock tree, route, ECO, extraction, final and GDS, abstract; make rules of the derivative (`flow/t10.mk`) |
| `scripts/` | the project's own checks, the figures summary, the worst-path excerpt and the congestion map for run records |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, implementation plan, integration notes, hand-off views, design review |
| `runs/` | run records, report excerpts and layout pictures |
