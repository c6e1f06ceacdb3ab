# Ukulele-SATL

Ukulele-SATL is the UASP-to-SATA translation bridge of a dual-bay USB dock
controller, built as one flat block (`satl`) in IHP SG13G2 at 140 MHz with
ten SRAM macros. It translates UASP command, data and status pipes from the
dock's USB protocol layer into SATA NCQ traffic for two drives, and forwards
every other command to the dock microcontroller. It is delivered in two
layouts, A0 and B0, where B0 gives up a strip of the north edge.

| Placed A0 | Routed A0 |
|---|---|
| ![Placed A0](runs/a0_place.png) | ![Routed A0](runs/a0_route.png) |

**Status: not signed off.** The RTL is frozen at commit 6009e59 (one batch
of changes after the first freeze at 8fcc1c1, each with its reason in
`runs/a0_rtl_batch.rst`). A0 was rebuilt from an empty build folder in run
G (`runs/a0_closure.rst`) and judged by every sign-off check. Its last
fully judged layout, G2, has one round of routed repair: setup misses by
0.365 ns and hold by 0.106 ns, 248 pins break the capacitance limit, five
clock pins break the clock slew limit, and one clock net that the repair
split is open. The RTL-to-layout check, equivalence, crossings and antenna
now pass. Every miss stands in `signoff/pending` with its figure and cause.
B0 is placed and routed from A0's netlist in its own outline
(`runs/b0_outline.rst`) but has no full sign-off run yet.

## Targets and measured results

The targets of the requirements and the locked limits are listed below with
the latest measured figure and the run that gave it. Layout figures come
from run G2 of A0 (`make REV=a0 THREADS=8` on the flow of commit 6e15c9e,
`runs/a0_closure.rst`), judged by `signoff run` on its final database and
GDS (every check, DRC in a run of its own). Bench figures come from the
sign-off bench of commit bc7bcee.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| setup, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.142 ns | -0.365 ns, TNS -8.93 ns, 90 endpoints | sign-off of G2 | open |
| hold, every corner | >= 0 | -0.106 ns at the fast corner, 25 endpoints | sign-off of G2 | open |
| flow and sign-off timing on one database | within 25 ps | 0.2 ps setup, 0.5 ps hold | G2 | met |
| port budgets: USB 3.2 ns, SATA 2.5 ns, channel 7.5 ns | SDC no easier | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | sign-off of G2 | met |
| clock skew (own target) | 150 ps | `clk` 0.259 ns, `mcu_clk` 0.111 ns at the slow corner | clock report of G | open |
| clock slew at typical | 150 ps | 221 ps at 5 pins | sign-off of G2 | open |
| slew, capacitance, fanout | Liberty and SDC | 5 slew, 248 capacitance pins over at the slow corner | sign-off of G2 | open |
| SRAM clock lead | 0.5 to 0.8 ns | 0.611 to 0.758 ns | clock report of G | met |
| global route overflow | 0 | 0 | G | met |
| routing | no open, no short | 1 open net (a split clock net) | sign-off of G2 | open |
| antenna | clean | 0 nets | sign-off of G2 | met |
| RTL to layout (`rtl`) | pass | 6 of 6 | sign-off of G2 | met |
| equivalence | pass | pass | sign-off of G2 | met |
| utilization in the B0 outline | 54% | 51.5% at B0's global route | b0_outline G | met |
| write cut-through (`bench_cut_through_cycles`) | <= 8 cycles | 8 | bench of bc7bcee | met, no margin |
| command rate (`bench_iu_interval_cycles`) | <= 2 cycles | 2 | bench of bc7bcee | met |
| sustained rate (`bench_sata_min_mbps`, `bench_min_sata_min_mbps`) | >= 600 MB/s | 600 at every seed 1 to 8 | bench of bc7bcee | met |
| mutation check | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `--only mutants` on bc7bcee | met |
| coverage | 90% of lines and branches | 98.50% lines, 98.19% branches | `--only mutants,coverage` on 52f3ff3 | met |

The block is one flat level, so its timing is flat and no partition budget
applies. Two mutants survive. `~write` stuck at 1 in a bank wrapper changes
only read data that no path uses, which was shown by hashing every output
in every cycle of all runs with and without it. The test-mode select of the
channel's reset synchronizer lets the channel leave reset two `mcu_clk`
edges early in functional mode, which the interface specification allows,
since it states no exact number of edges. Workload seed 13 gives 599 MB/s;
only seeds 1 to 8 are bench runs.

## Outline

The outline was derived at RTL freeze from 1,629,919 um2 of standard cells,
tie cells included, measured after the clock trees and repair of the first
full pass (specification, floorplan section).

| Layout | Die | Core | Core less macros |
|---|---|---|---|
| B0 | 2,857.68 x 1,428.84 um | 2,834.64 x 1,406.16 um | 3.097 mm2 |
| A0 | 2,857.68 x 1,632.96 um | 2,834.64 x 1,610.28 um | 3.675 mm2 |

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the project's pytest tests (reference model, floorplan check, feed
points, pin comparison, four-state reset run), `signoff run
signoff/satl_a0.toml --only lock,design,bench,mutants,coverage`, and the A0
flow through placement with the early sign-off and the floorplan check
(`make flow-ci`). Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run through `signoff`, verbose |
| `make mutants` | the mutation check through `signoff` |
| `make lint` | Verilator lint of the RTL |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make model` | the Murphi models (needs the Debian package `rumur`), outside CI |
| `make synth`, `floorplan`, `place` | flow stages of `REV=a0`, `THREADS=8` |
| `make cts`, `clock-report` | clock trees and the own skew, insertion and SRAM lead report |
| `make route_repair`, `global_route` | repair with global-route parasitics, then a fresh global route |
| `make finish` | detailed route, two rounds of repair on the routed database at sign-off's corners, fill, final database, GDS and timing views |
| `make place-image`, `final-image` | placed and routed pictures in `runs/` |
| `make scan-shift`, `compare-pins`, `path-shares` | scan shift simulation of every chain; A0 to B0 pin comparison; worst paths split into logic and wire |
| `make signoff` | the whole revision from a clean checkout to GDS, then `signoff run` and the own scripts |

Runs repeat exactly only at a fixed thread count. Every A0 layout figure
of this project comes from `THREADS=8` and every B0 figure from
`THREADS=6`, unless its record says otherwise. B0 (`REV=b0`) starts from
A0's global placement checkpoint and builds it first where it is missing.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off
command; only its SIGNOFF PASS signs the design off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for `make model`. The IHP SG13G2 kit is read from
`$PDK_ROOT/ihp-sg13g2` and the OpenROAD platform files from
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | own checks and generators: floorplan and scan targets, feed points, scan shift, pin comparison, clock figures, pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, review table, models |
| `runs/` | run table and records |
| `tests/` | pytest tests and their cases |
