# Ukulele-SATL

Ukulele-SATL is the UASP-to-SATA translation bridge of a dual-bay USB dock
controller, built as one flat block (`satl`) in IHP SG13G2 at 140 MHz with
ten SRAM macros. It translates UASP command, data and status pipes from the
dock's USB protocol layer into SATA NCQ traffic for two drives, and forwards
every other command to the dock microcontroller. It is delivered in two
layouts, A0 and B0, where B0 gives up a strip of the north edge.

![Placed A0](runs/a0_place.png)

**Status: not signed off.** The RTL is frozen at commit 8fcc1c1. A0 is
placed in the outline derived at RTL freeze, its clock trees are built, and
it is routed globally with no overflow. Detailed routing, GDS and the full
sign-off run of A0, and every layout step of B0, are not yet made. Open items
stand in `signoff/pending`.

## Targets and measured results

The targets of the requirements and the locked limits are listed below with
the latest measured figure and the run that gave it. Bench figures come
from `signoff run signoff/satl_a0.toml --only design,bench` on commit
4554a1b, at the bench's default seed (the RTL has not changed their
paths since). Layout figures come from `make finish REV=a0 THREADS=8` on
commit f9c20ab (run D of `runs/a0_freeze_outline.rst`), at the slow corner
for setup and the fast corner for hold, with global-route parasitics and
propagated clocks, before detailed routing.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| `clk` setup, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.142 ns | WNS -0.10 ns, TNS -0.18 ns at global route | run D (f9c20ab) | open |
| hold, 50 ps uncertainty, slow and fast corners | >= 0 | -0.17 ns (TNS -2.26 ns) at the fast corner at global route | run D (f9c20ab) | open |
| port budgets: USB 3.2 ns, SATA 2.5 ns, channel 7.5 ns | SDC no easier | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | early sign-off in CI | met in the SDC |
| global route overflow | 0 | 0 | run D (f9c20ab) | met |
| utilization in the B0 outline | 54% | 52.6% after the tree and repair of commit d306868, which set the outline; 53.5% after repair at global route | outline derivation, run D | met |
| clock skew | 150 ps | `clk` 1.240 ns, `mcu_clk` 0.200 ns at the slow corner after the tree | clock report, run D (f9c20ab) | open |
| SRAM clock lead | 0.5 to 0.8 ns at the slow corner | 0.533 to 0.764 ns | clock report, run D (f9c20ab) | met |
| static IR drop per rail | 3% | not measured | none | open |
| write cut-through (`bench_cut_through_cycles`) | <= 8 cycles | 8 | bench `cut_through` (4554a1b) | met, no margin |
| command rate (`bench_iu_interval_cycles`) | <= 2 cycles | 2 | bench `iu_burst` (4554a1b) | met |
| sustained rate (`bench_sata_min_mbps`) | >= 600 MB/s | 600 at seeds 1, 5, 6, 8 (1 is the default); 596 to 598 at seeds 2, 3, 4, 7 | bench `workload` (4554a1b) | met at the signed seed only |
| size (`logic_cells`) | about 32,000 planned, 64,000 locked ceiling | 62,784 at TAG_ENTRIES 16 (plan corrected) | size check on the synthesis of c772596 | size check passes |
| mutation check | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `--only mutants` (8fcc1c1) | met |
| coverage | 90% of lines and branches | 98.47% lines, 98.07% branches | `--only coverage` (d306868) | met |

The block is one flat level, so its timing is flat and no partition budget
applies.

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
| `make finish` | detailed route, fill, final database, GDS and timing views |
| `make scan-shift`, `compare-pins`, `path-shares` | scan shift simulation of every chain; A0 to B0 pin comparison; worst paths split into logic and wire |
| `make signoff` | the whole revision from a clean checkout to GDS, then `signoff run` and the own scripts |

Runs repeat exactly only at a fixed thread count. Every layout figure of
this project comes from `THREADS=8` unless its record says otherwise.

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
