# Ukulele-SATL

Ukulele-SATL is the UASP-to-SATA translation bridge of a dual-bay USB dock
controller, built as one flat block (`satl`) in IHP SG13G2 at 140 MHz with
ten SRAM macros. It translates UASP command, data and status pipes from the
dock's USB protocol layer into SATA NCQ traffic for two drives, and forwards
every other command to the dock microcontroller. It is delivered in two
layouts, A0 and B0, where B0 gives up a strip of the north edge.

![Placed A0](runs/a0_place.png)

**Status: not signed off.** The RTL is frozen at commit 8fcc1c1. A0 has
been taken through the whole flow to GDS in the outline derived at RTL
freeze, and `signoff run signoff/satl_a0.toml` has been run on it in full.
Setup misses by 0.66 ns at the slow corner, the clock tree breaks the
capacitance, fanout and clock slew limits, six nets break the antenna rule,
and the RTL-to-layout check fails on register names. Every miss stands in
`signoff/pending` with its figure. The last run (without DRC and the RTL
check) ended SIGNOFF PARTIAL with four checks open, and DRC alone passed on
the same GDS. The recorded
layout's repair stage ran at six threads (`make eco THREADS=6`), so
`make signoff` at its default of eight threads builds a slightly different
layout. B0 has a sign-off configuration and its outline, but no layout
yet.

## Targets and measured results

The targets of the requirements and the locked limits are listed below with
the latest measured figure and the run that gave it. Layout figures come
from run F of `runs/a0_full_pass.rst` (`make finish REV=a0 THREADS=8` on
the flow of commit 81e7c43, with the routed repair of commit 5b34762 at six
threads), judged by sign-off run 2 on the repaired database; DRC was run alone
on the same repaired GDS. Bench figures come from
sign-off run 2.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| setup, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.142 ns | -0.662 ns, TNS -58.3 ns, 360 endpoints | sign-off run 2 | open |
| hold, every corner | >= 0 | +0.008 ns | sign-off run 2 | met |
| port budgets: USB 3.2 ns, SATA 2.5 ns, channel 7.5 ns | SDC no easier | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | sign-off run 2 | met |
| port register skew | 0.5 ns | 0.474 ns | sign-off run 2 | met |
| clock skew (own target) | 150 ps | `clk` 1.031 ns, `mcu_clk` 0.200 ns | clock report, run F | open |
| clock slew at typical | 150 ps | 174.8 ps at 2 pins | sign-off run 2 | open |
| slew, capacitance, fanout | Liberty and SDC | 58 slew, 295 capacitance, 3 fanout pins over | sign-off run 2 | open |
| SRAM clock lead | 0.5 to 0.8 ns | 0.504 to 0.678 ns | clock report, run F | met |
| global route overflow | 0 | 0 | run F | met |
| routing, DRC, LVS | clean | router 0; DRC no marker (862 rules); LVS 11 of 11 | sign-off runs 2 and 3, DRC alone on the repaired GDS | met |
| antenna | clean | 6 nets | sign-off run 2 | open |
| equivalence, gate simulation | pass | equiv pass, gatesim 24 of 24 | sign-off run 2 | met |
| RTL to layout (`rtl`) | pass | 4,914 registers differ after 1,069 lost names | sign-off run 2 | open |
| utilization in the B0 outline | 54% | 52.6% after the tree and repair that set the outline | outline derivation (d306868) | met |
| static IR drop per rail | 3% (block share 1%) | 0.21% VDD, 0.20% VSS | sign-off run 1 | met |
| power on the workload | none | 146.2 mW at typical (59.1 mW clock) | sign-off run 2 | recorded |
| write cut-through (`bench_cut_through_cycles`) | <= 8 cycles | 8 | sign-off run 2 | met, no margin |
| command rate (`bench_iu_interval_cycles`) | <= 2 cycles | 2 | sign-off run 2 | met |
| sustained rate (`bench_sata_min_mbps`) | >= 600 MB/s | 600 at the default seed; 596 to 598 at seeds 2, 3, 4, 7 (commit 4554a1b) | sign-off run 2 | met at the signed seed only |
| size (`logic_cells`) | 64,000 locked ceiling | size check passes | sign-off run 2 | met |
| mutation check | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | CI rehearsal of commit 5b34762 | met |
| coverage | 90% of lines and branches | 98.47% lines, 98.07% branches | `--only coverage` (d306868) | met |

The block is one flat level, so its timing is flat and no partition budget
applies. The one surviving mutant (`~write` stuck at 1 in a bank wrapper)
changes only read data that no path uses, which was shown by hashing every
output in every cycle of all runs with and without it.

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
