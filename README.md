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

![Routed top](runs/gmpd_top_clean-5.png)

**Release 1.0. Both levels are signed off.** On run clean-5, `make signoff`
from an empty build folder in the project's own checkout on commit 1539dcc,
`signoff run` gives SIGNOFF PASS on the partition (29 checks) and on the top
(30 checks, the locked die-area goal included), with the lock comparison
judged, and `signoff run --release` passes at both levels on the same build.
Every project check passes on that run: flat timing over both levels in both
modes and corners, flat core clock insertion and skew, utilization, channels
and outline, the hold-buffer split, scan shift, and the four-state reset
simulation with its fault runs. Every figure below comes from run clean-5
(`runs/clean-5.rst`, worst paths in `runs/clean-5-paths.txt`); later commits
change records and documents, and commit 042058a folds a repeated loop of the
testbench and of the `clock_tree` script into one helper each, after which
both levels' bench runs and the four `clock_tree` sessions on run clean-5's
netlists give the same results. The picture is the routed top of that run
(the four partitions drawn as their abstracts, the top's cells and its three
SRAMs in the region between ports 1 and 2).

## Targets and results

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
as required; `make handoff` (`doc/handoff.rst`).

Open, none of which is a sign-off item:

- Mutant 108 of the partition's control draw survives. It changes only when
  another port's increment reaches the loop filter, by up to two cycles,
  which the specification does not define, so no test was written
  (`runs/function.rst`). Six other survivors are argued equivalent there.
- The specification had to follow the frozen RTL in one corner of lock
  acquisition: when lock is regained on the beat right after the one that
  ends it, no beat carries column index 255.
- The ECO stage's clock-slew repair (sizing up or splitting a leaf) had no
  slow clock pin to repair on run clean-5, so that path has not run on a
  design.
- The top has no timing view of its own; the hand-off gives its netlist, SPEF
  and SDC.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, each with its
own output folder under `build/ci/`:

- `signoff run signoff/gmpd_top.toml --only lock,design,bench,coverage` and
  then `--only mutants`, on the RTL;
- the flow through global placement of the partition (`make ci-place`), which
  fails on an unconstrained endpoint, a constraint that matches nothing, an
  illegal macro or an unconnected supply;
- `signoff run --early` on the placed partition and on the top's netlist;
- `scripts/check_floorplan.tcl` on the placed partition, and on a copy with a
  mirrored FIFO macro, where it must fail.

`make signoff` builds both levels from the checkout to GDS, runs `signoff run`
on the partition and then on the top, runs the project's own checks and
simulations (`flow/signoff.mk`, `flow/sims.mk`) with their fault runs, and
prints the figures (`scripts/figures.py`). From an empty build folder it
took 1 hour 45 minutes at eight threads a stage on a 15-core machine (run
clean-5); `make signoff NUM_THREADS=8` repeats a run exactly. `make final`
builds the GDS of both levels under `build/`, which should be a link to a
folder outside the checkout.

`make handoff`, after `make signoff`, builds the hand-off views under
`build/handoff/` (`flow/handoff.mk`, `doc/handoff.rst`): the partition's
abstract (LEF, Liberty at SS, TT and FF), both GDS, both final netlists, one
SPEF a level for all corners (the kit's RC rules hold one model), a plain SDC
for each mode and level generated from `constraints/` by
`flow/handoff_sdc.tcl` and read back against the committed SDC, and the
hold-buffer split by class, level and instance. It then reads the views back:
GDS and LEF against the die, and OpenSTA on the views for the slack of each
port group in each mode. Each view depends on its inputs and generator, so a
second run does nothing; the full run takes about 8 minutes at
`NUM_THREADS=4`. The run the views come from is named once, in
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
| `flow/` | one script per stage: synthesis, floorplan, power grid, placement with scan stitching, clock tree, route, ECO, extraction, final and GDS, abstract |
| `scripts/` | the project's own checks, the figures summary and the worst-path excerpt for run records |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, implementation plan, integration notes, hand-off views, design review |
| `runs/` | run records, report excerpts and layout pictures |
