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

![Routed top](runs/gmpd_top_route.png)

The picture is the routed top of run top-route-3 (the four partitions drawn
as their abstracts, the top's cells and its three SRAMs between ports 1 and
2). The design is **not signed off**. Both levels are routed to GDS and have
had whole sign-off runs. The partition's run is open on one item, a 7.1 ps
hold miss at FF on its line inputs, and the top's on its VDD drop and on
the partition's open item (see the tables below and `signoff/pending`).

## Targets and results

Partition figures come from run port-route-2 (flow inputs of commit 24f2321)
and its whole `signoff run` (commit 348a200, `runs/signoff-partition.rst`).
Top figures come from run top-route-3 (flow inputs of commit 348a200) and its
whole `signoff run` (configuration of commit 0b6bf94, `runs/top-route-3.rst`). Flat figures
across both levels come from the project's own checks on those two runs'
sign-off netlists and parasitics (`make signoff`'s own checks,
`runs/own-checks.rst`). Function figures come from `signoff run` on the RTL.

| target | specification | measured | where |
|---|---|---|---|
| core and line clocks, partition | 954.2 ps and 1144.79 ps at SS, 5% OCV, hold at FF | setup +6.2 ps; hold -7.1 ps at FF on 10 line inputs to the FIFO macros: open | partition sign-off |
| all clocks, top | as above, APB 5 ns | setup -25.2 ps (2 scan inputs to SI in func), hold -2.1 ps at FF (APB reset synchronizer); switch, line and partition ports met: open | top sign-off |
| all clocks, flat over both levels | as above | core setup -187 ps, line -91 ps at SS, APB hold -2 ps at FF; the script's own constraints are at fault (`runs/own-checks.rst`): open | own check `flat_timing` |
| insertion delay, skew | core 595/100 ps, line 350/80 ps | core 608.0 ps and 192.1 ps at SS: open; line 105.7 ps and 6.0 ps | own check `clock_tree` |
| clock-pin slew | 60 ps at TT (sign-off's ASAP7 bar) | partition 51.2 ps, top 49.2 ps | sign-off |
| hold buffers | under 10% of cell area, all instances | 2.29% (525.1 µm²): cross-domain 0.51%, macro 0.49%, scan 0.81%, other 0.48% | own check `hold_buffers` |
| SLVT share | at most 32% of cells | 0.52% (978 of 186,784 cells) | own check `level_area` |
| utilization | 52% at each level; top channels at most 12 µm | partition 53.9%, top 43.2%: open; widest channel 3.29 µm | own check `level_area` |
| routing, DRC, LVS | clean | partition and top: no router violation, DRC and LVS (by tracing) pass | sign-off |
| static IR drop | 1% partition, 2% top | partition 0.76% (5.3 mV); top 2.14% (15.0 mV) on VDD: open | sign-off |
| power (workload at TT) | | partition 43.9 mW, top with partitions 193.9 mW | sign-off |
| throughput per port | at least 60 Gb/s | 60.2 Gb/s | bench `workload` |
| coverage | 90% of lines and branches | 99.84% lines, 99.77% branches (top draw) | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 27 of 30, 17 of 20; top 27 of 30, 18 of 20 | `signoff run` |
| scan | chains stitched, shift checked | partition's nine chains flush on the routed netlist of port-route (`make sims-scan-port`); not rerun on port-route-2, and the top's chains not yet shown | own simulations |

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
its own; whole sign-off runs of both levels; the project's own checks (flat
timing, flat insertion and skew, utilization and channel width, SLVT share,
hold-buffer split, four-state reset simulation, scan shift simulation), each
with a fault run.

Open (each listed in `signoff/pending`):

- The partition's line inputs miss hold at FF by 7.1 ps at 10 FIFO write
  pins. Its line budget, 65% less 80 ps at SS against -60 ps at FF, leaves the
  ECO stage no setup to spend on delay (`runs/partition-route-2.rst`).
- The top's static drop on VDD is 2.16% against its 2% share at top-route-2
  and 2.14% at top-route-3. The partitions' M5 pins are fed only from the top's M6
  straps at a 10.8 µm pitch.
- The top's `levels` item stays open while the partition's run is open.
- The top's sign-off run on top-route-3 fails slack and electrical: its scan
  inputs miss setup by 25.2 ps in func (they need the 5 ns bound of the other
  scan routes), the APB reset synchronizer misses hold by 2.1 ps at FF, and
  an APB delay cell that the ECO stage adds after its slew repair drives
  29.3 fF with 709 ps of slew downstream (`runs/top-route-3.rst`).
- Flat over both levels, the core clock reaches 608 ps of insertion and 192
  ps of skew, because the partitions' own tree is 299 ps and the top delays
  its tree to their mean. The flat timing script's constraints are wrong for
  the line budgets and one scan bound, and leave 7,688 clock pins untimed in
  shift (`runs/own-checks.rst`).
- The four-state reset simulation's fault run no longer fails on the final
  netlists.
- The top's utilization is 43.2% against 52% (own check `level_area`).
- The partition has 39,152 cells against its planned 26,000 at the smallest
  allowed size of six tributaries (`runs/sizing.rst`).

Built but not rebuilt: the partition's database comes from the flow of commit
24f2321. Later commits change `flow/cts.tcl`, `flow/pdn.tcl` and `flow/eco.tcl`
in parts that run at the top alone, except that the ECO stage now reads the
constraints again after its clock buffers, which a clean rebuild of the
partition would also do; that rebuild was not run. `make signoff` has not been
run from a clean checkout in one piece: its stages and checks were run in
turn on one build folder, whose stamps follow the content of each stage's
inputs.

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
prints the figures (`scripts/figures.py`). It takes hours. `make final` and
`make handoff` build the GDS and the hand-off views (GDS, LEF, Liberty,
netlist, SPEF, SDC) under `build/`, which should be a link to a folder outside
the checkout.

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
| `scripts/` | the project's own checks and the figures summary |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, implementation plan, integration notes, design review |
| `runs/` | run records, report excerpts and layout pictures |
