# Ukulele-SATL

**Status: both revisions pass sign-off on run K; the release steps are
open.** `signoff run signoff/satl_REV.toml --record` gives SIGNOFF PASS for
A0 (29 passed; N/A lock, frozen, levels, faults, record) and for B0 (30
passed; N/A lock, levels, faults, record) on the final databases of run K
(`runs/run_k.rst`; flow of commit 8210cb3 for A0 and ecd0533 for B0, whose
difference is A0's clock edit list alone). A0 meets setup by +0.034 ns and
B0 by +0.012 ns at the slow corner, A0 meets hold by +0.048 ns and B0 by
+0.050 ns, and no pin breaks the clock slew, capacitance or fanout limits,
though the worst capacitance pins stand within 1 fF of 0.3 pF. `signoff
run --release` on the same databases also gives SIGNOFF PASS (A0 30
passed, B0 31 passed; its DRC leaves out the kit's extra rules at this
size, which the run above passed with all 862 rules). Still open:
run K was built on run J5's stages up to the third routed repair round,
not by one `make signoff` from a clean checkout; no release has been made
from it (release 1.0 below is run H's); B0's final cell area is 54.015% of
its core less macros, over the project's own 54% check by 464 um2; and the
`clk` tree misses the own 150 ps skew target (listed in `signoff/pending`).
The RTL is frozen at commit 6009e59 (`runs/a0_rtl_batch.rst`).

Since release 1.0 the routed repair parts slow clock nets by copies of
their drivers (run I), places its new cells around the SRAM pairs and runs
three rounds (run J), and two last rounds follow (run K): clock edits for
the leaves that the tree spread across the middle SRAM pair, routed and
extracted without repair, and a repair by sizing and pin swaps with hold
repair on that extraction. `views/` holds the views of run K.

Ukulele-SATL is the UASP-to-SATA translation bridge of a dual-bay USB dock
controller, built as one flat block (`satl`) in IHP SG13G2 at 140 MHz with
ten SRAM macros. It translates UASP command, data and status pipes from the
dock's USB protocol layer into SATA NCQ traffic for two drives, and forwards
every other command to the dock microcontroller. It is delivered in two
layouts, A0 and B0, where B0 gives up a strip of the north edge.

<img src="runs/b0_route.png" alt="B0, routed, run K" width="560">

B0 after routing, three rounds of repair, the clock edits and the last
round in run K (`runs/b0_route.png`; A0 is in `runs/a0_route.png`).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It
contains the frozen RTL and testbench, the flow that builds both layouts,
the sign-off configurations, the hand-off views in `views/` and the
integration datasheet (`doc/integration.rst`). Its figures come from run H
(`runs/run_h.rst`): a clean clone built A0 and then B0 at seven threads
with the make stages of `make signoff`, B0 side by side with A0 once A0's
placement was written, and was brought forward to later commits before the
stages that they changed, ending on the flow of commit b8d27cc; later
commits change only views, records, documents and the sign-off
configuration. `make signoff` was not run as the one command.

| Revision | `signoff run` | `signoff run --release` |
|---|---|---|
| A0 | SIGNOFF OPEN: 26 passed, open slack, clocks, electrical | SIGNOFF FAIL: 26 passed, failed slack, clocks, electrical and record (run before the figures of run H were recorded) |
| B0 | SIGNOFF OPEN: 27 passed, open slack, clocks, electrical | SIGNOFF FAIL: 27 passed, failed slack, clocks, electrical and record (no B0 figures recorded when it ran) |

The open items of the release are listed below with their figures from
run H.

| Item | A0 | B0 |
|---|---|---|
| setup at the slow corner | -0.151 ns, 7 endpoints, TNS -0.543 ns | -0.077 ns, 5 endpoints, TNS -0.224 ns |
| hold | -0.071 ns at fast, 1 endpoint | met, +0.025 ns |
| capacitance limit 0.3 pF | 40 pins at slow, worst 491 fF | 40 pins at slow, worst 407 fF |
| port register skew, 0.5 ns | 0.713 ns at one register | met |
| clock slew at typical, 150 ps | met | 272.7 ps at one pin |
| clock skew, own target 150 ps | 0.328 ns | 0.308 ns |

The setup misses are logic paths of the drive ports (19 cells and 99%
cell delay on A0's worst), which two rounds of repair on the routed
database do not close. The capacitance pins are buffers whose nets the
router detoured in the crowded channels between the macro rows. A0's hold
and port skew misses come from the routed repair splitting one clock leaf
net twice. The causes are given in `signoff/pending` and `runs/run_h.rst`.

## Targets and measured results

The targets of the requirements and the locked limits are listed below
with the figures of run K (A0 from attempt K3, B0 from K2) and the check
that gave them. Sign-off figures come from `signoff run
signoff/satl_REV.toml --record` on run K (`runs/signoff.csv`; run in a
clone without the specification's lock folder, so its `lock` check read
N/A there, and CI runs it), clock figures from `make clock-report` on the
tree checkpoint with placement estimates (the same trees as run H, before
run K's routed clock edits), and the project's scripts ran on the final
databases of run K. Release 1.0's figures of run H are in its section
above.

| Target | Limit | A0, run K | B0, run K | State |
|---|---|---|---|---|
| setup, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.142 ns | +0.034 ns | +0.012 ns | met |
| hold, every corner | >= 0 | +0.048 ns (fast) | +0.050 ns (fast) | met |
| flow and sign-off timing on one database | within 25 ps | setup 0.3 ps apart, hold 2.2 ps (the flow reports to the ps) | setup 0.0 ps, hold 0.2 ps | met |
| port budgets: USB 3.2 ns, SATA 2.5 ns, channel 7.5 ns | SDC no easier | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | the same | met |
| port register skew | 0.5 ns | 0.367 ns | 0.169 ns | met |
| clock skew (own target) | 150 ps | `clk` 0.328 ns, `mcu_clk` 0.089 ns | `clk` 0.308 ns, `mcu_clk` 0.158 ns | open |
| clock slew at typical | 150 ps | 84.5 ps | 104.1 ps | met |
| slew, capacitance, fanout | Liberty and SDC | met; worst capacitance 299.3 fF of 300 | met; worst capacitance 299.9 fF of 300 | met, no margin |
| SRAM clock lead | 0.5 to 0.8 ns | 0.617 to 0.755 ns (tree checkpoint) | 0.562 to 0.754 ns (tree checkpoint) | met |
| global route overflow | 0 | 0 | 0 | met |
| routing, antenna | clean | pass, pass | pass, pass | met |
| DRC, LVS | clean | DRC pass (862 rules, density not checked), LVS 11 of 11 | the same | met |
| RTL to layout (`rtl`), equivalence, gate simulation | pass | rtl 6 of 6, equiv 6 of 6, gatesim 24 of 24 | the same | met |
| B0 logic, ports and pin order against A0 | frozen | n/a | frozen 3 of 3, pin comparison 991 pins | met |
| static IR drop per rail | 3% (block target 1%) | 0.103% VDD, 0.109% VSS | 0.100% VDD, 0.103% VSS | met |
| power on the workload | none | 125.8 mW at typical | 125.7 mW at typical | recorded |
| utilization in the B0 outline | 54% | 45.4% of A0's core less macros | 54.015% (1,672,567 um2) | open (own check, 464 um2 over) |
| write cut-through (`bench_cut_through_cycles`) | <= 8 cycles | 8 | 8 | met, no margin |
| command rate (`bench_iu_interval_cycles`) | <= 2 cycles | 2 | 2 | met |
| sustained rate (`bench_min_sata_min_mbps`) | >= 600 MB/s | 600 at seeds 1 to 8 | 600 at seeds 1 to 8 | met |
| mutation check | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 98.50% lines, 98.19% branches | the same RTL, pass | met |
| scan shift, every chain | pass | 16 chains, 15,229 flip-flops, 85 s | 16 chains, 109 s | met |
| views against layout and flat timing | pass | 39 of 39 items, models within 0.23 ps | 39 of 39, within 0.30 ps | met |
| four-state reset run | no unknown control output | pass (RTL, run in CI) | the same RTL | met |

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
points, pin comparison, views check, four-state reset run), `signoff run
signoff/satl_a0.toml --only lock,design,bench,mutants,coverage`, the A0
flow through placement with the early sign-off and the floorplan check
(`make flow-ci`), and then B0 through placement from that A0 placement with
the same two checks. The CI rehearsal on a clean clone with an empty HOME
passed in 822 s on commit 12534fd; the commits after it change only
the README and the run record. Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run through `signoff`, verbose |
| `make mutants` | the mutation check through `signoff` |
| `make lint` | Verilator lint of the RTL |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make model` | the Murphi models (needs the Debian package `rumur`), outside CI |
| `make synth`, `floorplan`, `place` | flow stages of `REV=a0` or `REV=b0` |
| `make cts`, `clock-report` | clock trees and the own skew, insertion and SRAM lead report |
| `make route_repair`, `global_route` | repair with global-route parasitics, then a fresh global route |
| `make finish` | detailed route, three rounds of repair on the routed database at sign-off's corners, the clock edits and the last round (sizing, pin swaps, hold), fill, final database, GDS and views |
| `make views` | hand-off views in `build/REV/views` (integration datasheet, section 8) |
| `make check-views` | abstract, pin file and timing models against the final DEF and flat timing at each corner |
| `make place-image`, `final-image` | placed and routed pictures in `runs/` |
| `make scan-shift`, `compare-pins`, `path-shares` | scan shift simulation of every chain; A0 to B0 pin comparison; worst paths split into logic and wire |
| `make signoff` | A0 and B0 from a clean checkout to GDS and views, side by side once A0 is placed (logs in `build/signoff-logs/`), then on each `signoff run --record`, the scan shift, path shares, views check and floorplan check, then the pin comparison and the four-state reset run; `make signoff REV=a0` judges A0 alone |

Runs repeat exactly only at a fixed thread count. The Makefile's default
is `THREADS=7`, so that A0 and B0 can run side by side on 15 cores, and
every figure of runs H, J and K comes from it. Earlier records name their own count
(eight for A0 and six for B0 up to run G). B0 (`REV=b0`) starts from A0's
global placement checkpoint and builds it first where it is missing.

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
| `doc/` | specification, interface, integration datasheet, review table, models |
| `views/` | hand-off abstract, timing models and pin files of A0 and B0, generated |
| `runs/` | run table and records |
| `tests/` | pytest tests and their cases |
