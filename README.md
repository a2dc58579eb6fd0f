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

![Placed top level](runs/gmpd_top_place.png)

The picture is the placed top (four partitions as abstracts, the top region with
its three SRAMs between ports 1 and 2) from the placement run of this README's
commit. The design is **not signed off**: it has been taken to placement only.

## Targets and results

Figures come from `make place` on commit 0f4f304 (runs port-t6-c and top-d
in `runs/placement-trial.rst`) and from `signoff run` on the RTL of the same
commit (`runs/function.rst`). Slack at placement is
measured at the slow corner with ideal clocks and estimated wires; it is not a
sign-off figure.

| target | specification | measured | where |
|---|---|---|---|
| core clock | 1.048 GHz (954.2 ps) | partition WNS +90.3 ps, top WNS -4.0 ps (2 endpoints) | placement, slow corner |
| line clock | 873.5 MHz (1144.79 ps) | partition WNS +9.7 ps, top WNS +66.8 ps | placement, slow corner |
| APB clock | 200 MHz | top WNS +1413.5 ps | placement, slow corner |
| throughput per port | at least 60 Gb/s | 60.22 Gb/s | bench `workload`, FIGURE port_gbps |
| bench | all runs pass | 4 of 4 | `signoff run --only bench` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff run --only mutants` |
| partition size | 26,000 cells planned | 39,190 placed (39,563 synthesized) | `runs/sizing.rst` |
| top size | 14,000 cells planned | 35,393 placed | placement |
| utilization | 52% | partition 51.7%; top 42.3% over the die less the partitions (top region 51.0%): open | placement reports |
| SLVT share | at most 32% of cells | partition 6 cells, top 2 cells (0.0%) | placement reports |
| insertion delay, skew | core 595/100 ps, line 350/80 ps | not measured | no clock tree yet |
| hold buffers | under 10% of cell area | not measured | no hold repair yet |
| static IR drop | 1% partition, 2% top | not measured | no routed grid yet |
| routing, DRC, LVS | clean | not run | global-route estimate: no overflow at either level |

## Status

Closed: the specification, interface reference, implementation plan,
integration notes and design-review table (`doc/`); the reference model
(`model/`); the RTL of every unit; the self-checking testbench with its four
runs; the constraints of both levels and modes; the flow through placement at
both levels with the partition's abstract; sign-off configurations; CI.

Open (each listed in `signoff/pending`): clock trees, scan stitching and
lockup latches, routing, GDS, hold repair and its split by class, power and IR
drop, DRC and LVS, gate-level simulation, equivalence, crossings on the final
netlist, coverage, and every timing figure with parasitics. At placement the
top's core clock misses by 4.0 ps in the loop filter's partial products. The
top's utilization is 42.3% against the specification's 52%, because its top
region had to grow to legalize and the edge strips hold port buffers only.
The partition has 39,190 cells against its planned 26,000 even at the
smallest allowed size of six tributaries (`runs/sizing.rst`). The top's own
placement checks report, without failing, 24 unconstrained endpoints (the scan
outputs, `sw<k>_trib[3]`, which is constant at six tributaries, and the
partitions' raw reset pins) and reset ports without an input delay. Until the
chains are stitched every scan input hangs on one tie net of about 4,300
loads. The line clock has only +9.7 ps at the partition, on `line_lock`. RTL
freeze has not been declared.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, each with its
own output folder under `build/ci/`:

- `signoff run signoff/gmpd_top.toml --only lock,design,bench` and then
  `--only mutants`, on the RTL;
- the flow through global placement of the partition (`make ci-place`), which
  fails on an unconstrained endpoint, a constraint that matches nothing, an
  illegal macro or an unconnected supply;
- `signoff run --early` on the placed partition and on the top's netlist;
- `scripts/check_floorplan.tcl` on the placed partition, and on a copy with a
  mirrored FIFO macro, where it must fail.

`make place` builds both levels through detailed placement, with the
partition's abstract (LEF and one Liberty view per corner, each written in a
session of its own). Results go under `build/`, which should be a link to a
folder outside the checkout.

Tools: the machine's `signoff` command (the project's sign-off, which the
project neither wraps nor copies), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`, used in place.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's own models of the kit's SRAM macros |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model, its self-test and the vector generator |
| `tests/cases/` | vectors generated by `model/make_vectors.py` |
| `constraints/` | one SDC per level, serving the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement and abstract scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, implementation plan, integration notes, design review |
| `runs/` | run records, report excerpts and layout pictures |
