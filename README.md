# Ennadai-GMPD

Ennadai-GMPD is a four-port ODU4 demapper with digital clock recovery for a
400G OTN muxponder. Each port takes one deframed ODU4 at 128 bits a cycle on
its own recovered line clock, demaps its ODU2 tributaries by the Generic
Mapping Procedure, and hands each tributary to the ODU switch as a smooth,
credit-paced stream of 16-byte beats. A loop filter shared by all tributaries
recovers each tributary's clock from its Cm, CnD and phase error. The design
is built in ASAP7 at a 1.048 GHz core clock as two levels: the port partition
`gmpd_port`, hardened once and placed four times, and the top `gmpd_top`,
which holds the loop filter, the counters and the APB registers.

One checkout builds three releases. Release 1.0 carries six tributaries a
port (60.2 Gb/s), release 1.1 is release 1.0 with ECO 1 (error counters that
stop at 0xFFFF), and release 2.0 carries ten a port (100.4 Gb/s, all 80 ODU4
slots) with release 1.1's counters, in a larger outline (`flow/t10.mk`).

![Routed top of release 2.0](runs/gmpd_top_t10_clean-8.png)

**Every level is signed off on the partition RTL of commit 127d6aa**, which
rides through single line errors without corrupting data (specification,
Frame alignment and lock, Justification control). `signoff run` gives
SIGNOFF PASS on `gmpd_port_t10` and `gmpd_top_t10` (release 2.0, run
clean-8, flow of commit 2338f61) and on `gmpd_port`, `gmpd_top` and
`gmpd_top_eco1` (releases 1.0 and 1.1, run clean-9, flow of commit 950a97b),
and every project check passes on those runs. Release
2.0's figures come from run clean-8 (`runs/clean-8.rst`) and release 1.x's
from run clean-9 (`runs/clean-9.rst`); figures elsewhere in this file name
their run. The picture is the routed top of release 2.0: the four partitions
drawn as their abstracts, and the top's cells and its three SRAMs in the
region between ports 1 and 2.

## Release 2.0 (ten tributaries)

| figure | target | partition | top | where |
|---|---|---|---|---|
| setup at SS, func | 0 ps | +5.7 ps | +11.3 ps | sign-off |
| hold at FF | 0 ps | +3.5 ps | +8.5 ps | sign-off |
| flat setup at SS, hold at FF, both modes | 0 ps | +6 ps, +4 ps | | own check `flat_timing` |
| core insertion, skew (flat, SS) | 595 ps, 100 ps | 512.0 ps, 65.9 ps (333.6 ps, 53.0 ps at FF) | | own check `clock_tree` |
| partition register skew, insertion (SS) | 60 ps share | 63.2 ps, 303.4 ps | | sign-off `clock_skew_ns`, `clock_latency_ns` |
| die area (goal) | at most 16,000 µm², 74,000 µm² | 15,685 µm² | 72,571 µm² | sign-off `goals` |
| outline, utilization | 2:1, 52% | 186.19 x 84.24 µm, 53.1% | 190.90 x 380.16 µm, 53.4% | own check `level_area` |
| hold buffers | under 10% | 2.06% of cell area: cross-domain 0.50, macro 0.32, scan 1.06, other 0.17 | | own check `hold_buffers` |
| SLVT share | at most 32% of cells | 0.39% | | own check `level_area` |
| static IR drop (estimate) | 1%, 2% | 0.76% | 1.22% | sign-off |
| power at TT (estimate) | | 49.4 mW | 215.5 mW with four partitions | sign-off |
| routing, DRC, LVS | clean | clean | clean | sign-off |
| throughput a port | at least 100 Gb/s | 100.37 Gb/s | 100.37 Gb/s | bench `workload` |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 | `signoff run` |

The partition's register skew of 63.2 ps is above its 60 ps share of the
plan, and the flat skew over all five instances is met.

## Releases 1.0 and 1.1 (six tributaries)

| figure | target | partition | 1.0 top | 1.1 top (ECO 1) | where |
|---|---|---|---|---|---|
| setup at SS, func | 0 ps | +6.7 ps | +15.5 ps | +7.1 ps | sign-off |
| hold at FF | 0 ps | +4.6 ps | +7.5 ps | +7.5 ps | sign-off |
| flat setup at SS, hold at FF, both modes | 0 ps | | +15 ps, +4 ps | +7 ps, +4 ps | own check `flat_timing` |
| core insertion, skew (flat, SS) | 595 ps, 100 ps | | 503.2 ps, 59.3 ps (329.1 ps, 57.8 ps at FF) | 503.5 ps, 59.3 ps | own check `clock_tree` |
| line insertion, skew (flat, SS) | 350 ps, 80 ps | | 105.8 ps, 5.5 ps | | own check `clock_tree` |
| partition register skew, insertion (SS) | 60 ps share | 44.0 ps, 290.7 ps | | | sign-off `clock_skew_ns`, `clock_latency_ns` |
| die area (goal) | at most 11,430 µm², 54,600 µm² | 11,138 µm² | 54,228 µm² (165.168 x 328.32 µm) | the same | sign-off `goals` |
| utilization, widest top channel | 52%, 12 µm | 54.0% | 53.8%, 2.04 µm | | own check `level_area` |
| hold buffers | under 10% | | 2.13% of cell area: cross-domain 0.70, macro 0.23, scan 1.01, other 0.19 | 2.12% | own check `hold_buffers` |
| SLVT share | at most 32% of cells | | 0.45% | | own check `level_area` |
| ECO 1: cells added, moved, removed, resized; nets routed again | 200, 0, 0, 30; 400 | | | 200, 0, 0, 18; 382 | sign-off `frozen`, `goals` |
| static IR drop (estimate) | 1%, 2% | 0.76% | 1.39% | 1.39% | sign-off |
| power at TT (estimate) | | 44.5 mW | 196.3 mW with four partitions | 196.3 mW | sign-off |
| clock-pin slew at TT | 60 ps | 42.8 ps | 31.3 ps | 31.3 ps | sign-off |
| routing, DRC, LVS | clean | clean | clean | clean | sign-off |
| throughput a port | at least 60 Gb/s | 60.2 Gb/s | 60.2 Gb/s | | bench `workload` |
| coverage, lines and branches | 90% | 100%, 99.65% | 99.84%, 99.77% | | `signoff run` |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | `signoff run` |

The scan shift simulations (13 chains on the linked netlists, the
partition's 9 alone) and the four-state reset simulation pass on every final
netlist of both runs. The netlists of releases 1.0 and 1.1 are recorded in
`runs/clean-9-netlists.sha256`; the tops' synthesized netlists equal run
clean-6's, since the top's RTL did not change.

Sign-off passed with these things left out or estimated, as its reports note
on runs clean-8 and clean-9:

- DRC ran on a sample of windows: 36 of 119 at the 1.x partition, 36 of 171
  at the 2.0 partition, 113 of 561 at the 1.x tops and 156 of 780 at the 2.0
  top.
- LVS traced metal and vias to the cells' pins and extracted no device,
  because the kit has no LVS deck. The SRAMs have no layout and count as their
  LEF pins in DRC and LVS.
- The tops' RTL comparison left 9 or 10 of 9,478 compare points, products of the loop
  filter, to 20,000 random cycles each.
- Power leaves out glitch power, because the activity comes from a simulation
  without cell delays. A top counts each partition at its own run's power.
- SRAM timing, power and IR drop rest on typical-only views, because the
  kit's SRAM macros have only a typical Liberty. The flow and sign-off derate
  their cell delays by 10%.

## Status

Closed: the specification, interface reference, implementation plan,
integration notes and design-review table (`doc/`); the reference model and
its self-test (`model/`); the RTL; the self-checking testbench, whose runs
pass on the RTL and, in every level's sign-off run, on the synthesized and
final netlists; coverage and mutants; constraints of both levels and modes;
the flow from synthesis to GDS at both levels with a scripted ECO stage;
sign-off of every level of releases 1.0, 1.1 and 2.0 on the mended partition
(runs clean-8 and clean-9); the project's own checks, each with a fault run
that fails as required; ECO 1 with its patches, layout script and sign-off
configuration.

Open:

- `make handoff` ran on run clean-9's release 1.x and passed its read-back
  in 14 minutes at eight threads; its hold-buffer split equals the own
  check's (2.13%, and 2.12% for ECO 1's top). The figures of the integration
  notes, and `doc/handoff_run.txt`, which names the run they describe and
  which heads the views, are still run clean-6's, the layout before the
  partition RTL of commit 127d6aa. The derivative has no hand-off views yet. No single `make signoff` has run through every release
  from an empty build folder, and `signoff run --release` has not run on these
  layouts.
- Releases 1.x and 2.0 were built in two runs: release 2.0's levels and a
  first pass of release 1.x in one folder (clean-8), then release 1.x again
  from global route with its partition's clock branches padded (clean-9).
- The post-route ECO mends a router stop on a pin without access point
  (DRT-1231) by legalizing its new cells again with a site of padding and
  routing again every cell within a micron of them. It met this once, on
  run clean-8's 1.x partition, where the padding moved 81 cells and 1,371
  nets were routed again; the router's log names the pin only after the
  error has returned, so the retry cannot aim at it.
- A loss of alignment now drops each tributary's pending Cm, so a tributary
  resumes only after its next JC seen while aligned and the multiframe start
  that follows, up to about two multiframes after realignment. `line_errors`
  has no OMFI jump on port 1, whose slot map would hand random JC bytes to its
  tributary 2 in a frame read by the old sequence.
- The bench's run-time table at six in `tb/README.rst` is that of an earlier
  run (fn-mut-1), because ECO 1's test patch rewrites those lines. The eight
  runs at ten were estimated at about 40 s on a quiet machine, at the limit
  that sign-off asks of a bench, from a measurement on a loaded one.
- At six tributaries the write-bound check still counts from the load;
  mutant 109 of the partition's draw at ten survives (status records of
  disabled tributaries); `counter_saturation` at ten saturates six tributaries
  a port; mutant 13's catch rests on one seed. Mutant 108 of release 1.x's
  partition draw survives without a test (`runs/function.rst`).
- The macros' clock pins stand about 15 to 35 ps ahead of the registers' mean
  at SS, short of the hold plan's 60 ps, because bank 0's write data missed
  setup at 44 ps ahead. At the top's clock tree stage the partitions' pins
  read 157 to 188 ps on the placement's estimate against a 15 ps share; the
  flat skew is met through the partition's own spread.
- Two `make` invocations in one build folder at once can race on a patched
  copy's stamp (`build/t10/sources.sha`), and one then stops. A stage that
  starts while one of its scripts is being rewritten reads a cut copy.
- The top has no timing view of its own; the hand-off gives its netlist, SPEF
  and SDC. The mutant draw on release 1.1's RTL has no mutant in the
  saturation lines; ECO 1's saturated fields are reached by a backdoor preset
  of the counter SRAM's model (`runs/eco1-function.rst`).
- The specification follows the RTL in one corner of lock acquisition: when
  lock is regained on the beat right after the one that ends it, no beat
  carries column index 255.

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

On a clean clone of commit 30cdb75 with an empty HOME, `.ci/run` passed in
24 minutes at eight threads.

`make signoff` builds both levels from the checkout to GDS, then ECO 1 on
the top's routed database (`eco/eco1.mk`) and both levels of the derivative
(`flow/t10.mk`), runs `signoff run` on every level, runs the project's own
checks and simulations on every top (`flow/signoff.mk`, `flow/sims.mk`) with
their fault runs, compares release 1.x's netlists with those of run clean-9
(`make netlists-1x`, with its fault run; `runs/clean-9-netlists.sha256`,
written by `make netlists-1x-record`), and prints the figures
(`scripts/figures.py`). On run clean-8, two invocations side by side at seven
threads a stage took release 2.0's partition about 80 minutes to its abstract
and its top about 45 more, release 1.x about an hour to its partition's
abstract; each level's sign-off took 20 to 40 minutes at four or five
threads. No single run of the whole target has been made yet. `make signoff
NUM_THREADS=8` repeats a run exactly. `make final` builds the GDS of both
levels under `build/`, which should be a link to a folder outside the
checkout.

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
for chip integration; both are still run clean-6's (Status).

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
