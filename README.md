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

![Routed top](runs/gmpd_top_clean-4.png)

The picture is the routed top of run clean-4 (the four partitions drawn as
their abstracts, the top's cells and its three SRAMs between ports 1 and 2).
The partition is signed off: `signoff run` gives SIGNOFF PASS on it (27
checks) on run clean-4, the flow of commit d425c72. **The top is OPEN on its
outline**: the locked limits now carry a goal on the die area of each level
(at most 11,430 µm² for the partition, met at 11,138 µm²; at most 54,600 µm²
for the top, 52% of its own area), and the top's die of run clean-4 is
56,496 µm². Its other 29 checks passed on run clean-4, before the goal was
added. Flat timing over both levels is met in both modes and corners. Two of
the project's own checks stay open on that run: flat core clock skew (171.5
ps against 100 ps) and the top's utilization (43.4% against 52%); see the
tables below and `signoff/pending`.

## Targets and results

Sign-off figures of both levels, and the flat figures across both levels
from the project's own checks on the same sign-off netlists and parasitics,
come from run clean-4 (`make signoff` on commit d425c72, `runs/clean-4.rst`,
worst paths in `runs/clean-4-paths.txt`).
Function figures come from `signoff run` on the RTL, which is part of every
level's sign-off run.

| target | specification | measured | where |
|---|---|---|---|
| core and line clocks, partition | 954.2 ps and 1144.79 ps at SS, 5% OCV, hold at FF | setup +6.4 ps (`line_lock` budget), hold +5.4 ps at FF (`line_data` to a FIFO macro) | partition sign-off |
| all clocks, top | as above, APB 5 ns | setup +23.1 ps, hold +5.9 ps at FF (+23.7 ps at SS) | top sign-off |
| all clocks, flat over both levels | as above | setup +10 ps (core), +25 ps (line) at SS; hold +5 ps at FF, +24 ps at SS, in func and shift | own check `flat_timing` |
| insertion delay, skew | core 595/100 ps, line 350/80 ps | core 566.7 ps (met) and 171.5 ps at SS (open); line 101.8 ps and 5.9 ps | own check `clock_tree` |
| clock-pin slew | 60 ps at TT (sign-off's ASAP7 bar) | partition 44.5 ps, top 53.9 ps | sign-off |
| hold buffers | under 10% of cell area, all instances | 2.51% (569.9 µm²): cross-domain 0.70%, macro 0.56%, scan 0.87%, other 0.38% | own check `hold_buffers` |
| SLVT share | at most 32% of cells | 0.43% (794 of 186,252 cells) | own check `level_area` |
| die area (goal) | partition at most 11,430 µm², top at most 54,600 µm² | partition 11,138 µm² (met), top 56,496 µm² (open) | sign-off goals |
| utilization | 52% at each level; top channels at most 12 µm | partition 53.4%, top 43.4%: open; widest channel 3.29 µm | own check `level_area` |
| routing, DRC, LVS | clean | partition and top: no router violation, DRC and LVS (by tracing) pass | sign-off |
| static IR drop | 1% partition, 2% top | partition 0.76% (5.34 mV); top 1.22% (8.53 mV) | sign-off |
| power (workload at TT) | | partition 43.8 mW, top with partitions 193.5 mW | sign-off |
| throughput per port | at least 60 Gb/s | 60.2 Gb/s | bench `workload` |
| coverage | 90% of lines and branches | 99.84% lines, 99.77% branches (top draw) | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 27 of 30, 17 of 20; top 27 of 30, 18 of 20 | `signoff run` |
| scan | chains stitched, shift checked | 13 chains of the linked routed netlists and the partition's 9 flush (`make sims-scan`, `make sims-scan-port`) | own simulations |
| reset (R3) | no control output unknown after reset | none over 1,500 core cycles; each of six runs with one reset held off fails | own simulation |

## Status

Closed: the specification, interface reference, implementation plan,
integration notes and design-review table (`doc/`); the reference model
(`model/`); the RTL, frozen at commit cc2e0b9 with one later assertion-only
change (`runs/rtl-freeze.rst`); the self-checking testbench, whose runs pass on
the RTL and, in both levels' sign-off runs, on the synthesized and final
netlists; coverage and mutants in CI; constraints of both levels and modes;
the flow from synthesis through scan stitching, clock tree, global and
detailed route, a scripted ECO stage, fill and GDS at both levels, with the
partition's LEF and one Liberty view per corner, each written in a session of
its own; `make signoff` from an empty build folder in one piece (run
clean-2, 1 hour 57 minutes); sign-off of both levels (runs clean-3 and
clean-4); flat timing over both levels (run clean-4); the
project's own checks (flat timing, flat insertion and skew, utilization and
channel width, SLVT share, hold-buffer split, four-state reset simulation,
scan shift simulation), each with a fault run that fails as required.

Open (the first three are listed in `signoff/pending`):

- The top's die is 56,496 µm² against its goal of at most 54,600 µm².
- Flat core clock skew is 171.5 ps at SS against 100 ps. Inside the
  partition, the assembly clock gates' branches of tributaries 1, 3 and 5
  arrive 50 to 80 ps after the other registers, and the ECO stage's
  clock-slew buffers add up to 55 ps more on 26 sinks; the top's clock tree
  stage feeds ports 0 and 3 about 39 ps after ports 1 and 2
  (`runs/clean-2.rst`).
- The top's utilization is 43.4% against 52%.
- The partition has 39,005 cells against its planned 26,000 at the smallest
  allowed size of six tributaries (`runs/sizing.rst`).
- Weaknesses seen in the layout and not judged by sign-off: the top feeds
  the clock pins of ports 0 and 3 over about 97 µm from buffers midway
  between the partitions, at 76 and 72 ps of slew at TT by the ECO stage's
  own extraction (read on run clean-2's top with the ECO stage of commit
  798dc0a); sign-off reads those pins through the partition's views. The
  top's worst register clock-pin slew is 53.9 ps against 60 ps.
- Runs clean-3 and clean-4 were `make signoff` on copies of the previous
  run's build folder, which the stage stamps redo from the first stage whose
  inputs changed; the one run from an empty build folder is clean-2, on
  commit c244bbb, whose top failed the clock-pin slew item that commit
  798dc0a then fixed.

The lock comparison of `signoff run` is not applicable in the runs above,
whose checkouts stood outside the project's workspace; `signoff run --only
lock` passes for both levels from the workspace, and `signoff/` holds the
locked limits unchanged.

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
took 1 hour 57 minutes at eight threads a stage on a 15-core machine (run
clean-2); `make signoff NUM_THREADS=8` repeats a run exactly. `make final`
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
