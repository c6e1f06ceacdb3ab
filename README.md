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
G (`runs/a0_closure.rst`), with two rounds of repair on the routed database
at sign-off's corners, and judged by `signoff run` (G3, every check but DRC, which had not ended at landing). Setup
misses by 0.087 ns and hold by 0.006 ns, 246 pins break the capacitance
limit and one clock pin the clock slew limit. The RTL-to-layout check,
equivalence, crossings, antenna, routing and IR drop pass. Every miss
stands in `signoff/pending` with its figure and cause. B0 is placed and
routed from A0's netlist in its own outline and judged by sign-off with one
round of repair (`runs/b0_outline.rst`); it misses setup by 0.508 ns and
has one open clock net that the later repair fixes in A0.

## Targets and measured results

The targets of the requirements and the locked limits are listed below with
the latest measured figure and the run that gave it. A0 layout figures come
from run G3 (`make REV=a0 THREADS=8` from an empty build folder, stages
after detailed routing on the flow of commit 7e738b5, `runs/a0_closure.rst`),
judged by `signoff run signoff/satl_a0.toml --record`. That run had not
ended at landing, since its DRC was still running, so `runs/signoff.csv`
still holds sign-off run 3 of run F, and the figures below are the checks'
own lines. B0 figures come from B0 run G (`runs/b0_outline.rst`).
Bench figures come from the same sign-off run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| setup, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.142 ns | -0.087 ns, TNS -1.34 ns, 32 endpoints | sign-off of G3 | open |
| hold, every corner | >= 0 | -0.006 ns at the fast corner, 4 endpoints | sign-off of G3 | open |
| flow and sign-off timing on one database | within 25 ps | 0.3 ps setup and hold | G3 | met |
| port budgets: USB 3.2 ns, SATA 2.5 ns, channel 7.5 ns | SDC no easier | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | sign-off of G3 | met |
| clock skew (own target) | 150 ps | `clk` 0.259 ns, `mcu_clk` 0.111 ns at the slow corner | clock report of G | open |
| clock slew at typical | 150 ps | 167.5 ps at 1 pin | sign-off of G3 | open |
| slew, capacitance, fanout | Liberty and SDC | 5 slew, 246 capacitance pins over at the slow corner | sign-off of G3 | open |
| SRAM clock lead | 0.5 to 0.8 ns | 0.611 to 0.758 ns | clock report of G | met |
| global route overflow | 0 | 0 | G | met |
| routing, antenna | clean | no open, no short; 0 antenna nets | sign-off of G3 | met |
| DRC, LVS | clean | LVS 11 of 11; DRC of G3 not finished when this was written (the kit's main deck had ended, one extra deck still ran) | sign-off of G3 | LVS met, DRC open |
| RTL to layout (`rtl`), equivalence, gate simulation | pass | rtl 6 of 6, equiv pass, gatesim 24 of 24 | sign-off of G3 | met |
| static IR drop per rail | 3% (block share 1%) | 0.12% VDD, 0.12% VSS | sign-off of G3 | met |
| power on the workload | none | 124.9 mW at typical (37.5 mW clock) | sign-off of G2 | recorded |
| utilization in the B0 outline | 54% | 52.4% of the core less macros in B0's final database | floorplan check, B0 run G | met |
| B0 logic, ports and pin order against A0 | frozen | frozen 3 of 3, pin comparison 991 pins | sign-off and `make compare-pins`, B0 run G | met |
| write cut-through (`bench_cut_through_cycles`) | <= 8 cycles | 8 | sign-off of G3 | met, no margin |
| command rate (`bench_iu_interval_cycles`) | <= 2 cycles | 2 | sign-off of G3 | met |
| sustained rate (`bench_sata_min_mbps`, `bench_min_sata_min_mbps`) | >= 600 MB/s | 600 at every seed 1 to 8 | sign-off of G3 | met |
| mutation check | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off of G3 | met |
| coverage | 90% of lines and branches | 98.50% lines, 98.19% branches (check passed in G3's run) | `--only mutants,coverage` on 52f3ff3 | met |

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
