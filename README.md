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

![Routed partition](runs/gmpd_port_route.png)

The picture is the routed partition (cells and macros; wires are not drawn)
from run port-route. The design is **not signed off**. The partition is
routed to GDS and its whole sign-off run passes every check but two slew
items and its mutant draw; the top is routed, but has had no whole sign-off run yet.

## Targets and results

Partition figures come from run port-route (`runs/partition-route.rst`, flow
inputs of commit d1a9b40) and from `signoff run signoff/gmpd_port.toml` on its
database (`runs/signoff-partition.rst`). Top figures come from its first
routed run (`runs/top-route.rst`), whose timing is the flow's own at global
route. Function figures come from `signoff run` on the RTL.

| target | specification | measured | where |
|---|---|---|---|
| core clock, partition | 1.048 GHz (954.2 ps), SS, 5% OCV | setup +5.7 ps, hold +5.4 ps (all modes and corners) | partition sign-off, extracted |
| line clock, partition | 873.5 MHz (1144.79 ps) | included in the figures above | partition sign-off |
| top, all clocks | as above, APB 200 MHz | core setup -33.2 ps, hold -9.6 ps; line setup -28.9 ps: open | top global route, flow's own |
| insertion delay, skew | core 595/100 ps, line 350/80 ps | partition core 297.4 ps, line 95.1 ps at SS, skew 63.2 ps (sign-off's); flat figures across both levels not yet measured | partition sign-off |
| hold buffers | under 10% of cell area, all instances | partition 2.53% (120.8 µm²), top 0.73% at global route; split by class not yet run | flow reports |
| SLVT share | at most 32% of cells | partition 12 cells (0.0%), top 865 (2.9%) at global route | flow reports |
| utilization | 52% | partition 51.7% at placement; top 42.3%: open | placement reports |
| routing, DRC, LVS | clean | partition: routing, DRC and LVS pass; top: no router violation | partition sign-off, top route |
| static IR drop | 1% partition, 2% top | partition 0.76% (5.3 mV) at 44.1 mW; top not run | partition sign-off |
| throughput per port | at least 60 Gb/s | 60.22 Gb/s | bench `workload` |
| coverage | 90% of lines and branches | 99.84% lines, 99.77% branches | `signoff run --only coverage` |
| mutants | the configuration's bars | top draw 27 of 30, 19 of 20; partition draw 22 of 30 (73.3% against 85%): open | `signoff run` |
| scan | chains stitched, shift checked | 9 partition chains of 525, 526 and 81 flops flush in simulation | `make sims-scan-port` on the routed netlist |

## Status

Closed: the specification, interface reference, implementation plan,
integration notes and design-review table (`doc/`); the reference model
(`model/`); the RTL, frozen at commit cc2e0b9 (`runs/rtl-freeze.rst`); the
self-checking testbench with coverage in CI; constraints of both levels and
modes; the flow from synthesis through scan stitching, clock tree, global and
detailed route, a scripted ECO stage, fill and GDS at both levels, with the
partition's LEF and one Liberty view per corner, each written in a session of
its own; the project's own checks (flat timing, flat insertion and skew,
utilization and channel width, SLVT share, hold-buffer split, four-state reset
simulation, scan shift simulation), each with a fault run.

Open (each listed in `signoff/pending`): the partition's 27 data pins over the
320 ps transition limit and one clock pin at 65 ps against 60 ps at typical;
the partition's mutant draw, 22 of 30 caught against 85%; the top's whole
sign-off run, and with it the flat timing, flat clock and hold-buffer split
scripts, which read the sign-off runs' netlists and parasitics. At the top's global route the partitions'
`core_clk` pins hang on the root net, which their long wires slow to 280 ps,
so the switch outputs miss by 33 ps. The line inputs miss by 29 ps because
the partition's line budget assumed a 150 ps line tree and the built one is
95 ps. Both are diagnosed in `runs/top-route.rst` and are the next work. The
top's utilization is 42.3% against 52%. The partition has 38,615 cells against
its planned 26,000 at the smallest allowed size of six tributaries
(`runs/sizing.rst`).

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
