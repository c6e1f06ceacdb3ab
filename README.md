# Ukulele-SATL

**Status: release 1.0, both revisions signed off.** One `make signoff`
from a clean checkout (run L, `runs/run_l.rst`) gave SIGNOFF PASS for A0
and for B0, and `signoff run --release` then gave SIGNOFF PASS on both.
A0 meets setup by +0.034 ns and B0 by +0.012 ns at the slow corner, and
both meet hold by about +0.05 ns at the fast corner. Three of the
project's own targets are still missed and listed below: the `clk` tree
spreads 0.328 ns (A0) and 0.308 ns (B0) against 150 ps, the tree
checkpoint of A0 reads 157 ps of clock slew at typical before routing
(84.5 ps once routed, which sign-off judges), and B0's cell area is
54.015% of its core less macros against 54%. `make signoff` therefore
ends with exit status 2 (make's status for a failed recipe) although both
sign-off verdicts pass.

The default flow on this branch is no longer release 1.0's: since commit
43edcf4 it builds the clock tree by region around the middle SRAM pair
(`flow/clock_regions.tcl`), and release 1.0's tree is `CLOCK_TREE=levels`.
That flow is the candidate for release 1.1 and is not signed off yet: its
first `make signoff` (run O1) stopped in the first routed repair round on
both revisions, in its second (run O2, commit 3cfb903) B0 failed
sign-off, and in its third (run P, commit 55828fa, from an empty folder)
B0 passed sign-off's slack, clocks, electrical and power checks while A0
missed setup by 0.29 ns on a chain of 33 repair buffers that commit
abbdf9e now removes; see "Release 1.1 (not made)" below. Release 1.0
stays buildable from its commit.

Ukulele-SATL is the UASP-to-SATA translation bridge of a dual-bay USB dock
controller, built as one flat block (`satl`) in IHP SG13G2 at 140 MHz with
ten SRAM macros. It translates UASP command, data and status pipes from the
dock's USB protocol layer into SATA NCQ traffic for two drives, and forwards
every other command to the dock microcontroller. It is delivered in two
layouts, A0 and B0, where B0 gives up a strip of the north edge.

<img src="runs/b0_route.png" alt="B0, routed, run L" width="560">

B0 after routing, three rounds of repair, the clock edits and the last
round (`runs/b0_route.png`, drawn from run K's final database, which run
L rebuilt bit for bit; A0 is in `runs/a0_route.png`).

## Release 1.0

Release 1.0 is commit ac99a4f (`ac99a4f48e3849e3c88001827847112c9f96aed6`),
tagged `v1.0` where the tag has travelled with the copy; `git checkout
ac99a4f` builds it. It contains the frozen RTL and
testbench, the flow that builds both layouts, the sign-off configurations,
the hand-off views in `views/` and the integration datasheet
(`doc/integration.rst`). Its figures come from run L: a clean clone built
both revisions at seven threads a stage and ran `make signoff` on commit
7ae1fb4, and `signoff run --release` ran on commit 7cc65ce, which adds a
row to the pending list (`runs/run_l.rst` gives the exact steps). The flow since the
earlier hand-off of run H adds copies of slow clock drivers in the routed
repair (run I), places repair cells around the SRAM pairs over three rounds
(run J), and ends with clock edits for the leaves that the tree spread
across the middle SRAM pair and a last round of sizing, pin swaps and hold
repair (run K). Run L's final databases are identical to run K's.

The verdicts of both revisions are listed in the following table.

| Revision | `make signoff` (`signoff run --record`) | `signoff run --release` |
|---|---|---|
| A0 | SIGNOFF PASS: 30 passed; N/A frozen, levels, faults, record | SIGNOFF PASS: 31 passed; N/A frozen, levels, faults |
| B0 | SIGNOFF PASS: 31 passed; N/A levels, faults, record | SIGNOFF PASS: 32 passed; N/A levels, faults |

Both ran the kit's deck without waivers. The `--release` run judged the
same databases and compared its figures with those that `make signoff`
recorded (`record`, 18 of 18 each); its DRC leaves out the kit's extra
rules on a release of over 10,000 cells, which the run within `make
signoff` passed with all 862 rules. The open items of the release are the
project's own targets in the following table. None is a limit of the specification.

| Item | Target | A0 | B0 |
|---|---|---|---|
| `clk` skew at the registers, slow corner, tree checkpoint | 150 ps | 0.328 ns | 0.308 ns |
| clock slew at typical, tree checkpoint with placement estimates | 150 ps | 157 ps (84.5 ps routed) | met (104.1 ps routed) |
| utilization in the B0 outline | 54% | 45.4% | 54.015% (464 um2 over) |

The tree clusters registers on both sides of the middle SRAM pair into
one leaf, which the routed clock edits repair; its spread has the causes
given in `signoff/pending`. B0's area is over by the hold buffers and clock
copies of the last two rounds, and no area recovery was run. The margins
are thin: B0 meets setup by 12 ps, and the worst capacitance pins stand
within 1 fF of 0.3 pF on both revisions.

## Release 1.1 (not made)

Release 1.1 is to recover power and area at the clock tree without
changing the logic. The flow of commit abbdf9e differs from release 1.0's
as follows.

- The clock tree is built by region (`flow/clock_regions.tcl`;
  specification, clock tree section): leaf and branch nets keep to one of
  the three regions that the middle SRAM pair bounds, the region heads
  join at a hub west of the pair by chains of equal buffer count, leaves
  are `sg13g2_buf_4`, trims are planned at their measured 0.15 ns and also
  go below the clock gates. No routed stage names a clock net or cell: the
  clock round runs only its geometric rule.
- After the route repair, `flow/recover.tcl` sizes cells down on paths
  with more than 0.15 ns of slack, legalizes, routes again and repairs
  setup and hold again; since commit 95e33d1 it sizes logic only, and
  buffers and delay cells keep their size.
- The routed rounds repair capacitance to 0.27 pF, 90% of the 0.3 pF
  limit (`flow/eco_lib.tcl`), and keep every buffer in setup repair
  (`flow/eco.tcl`, run O).
- The routed rounds read the routed parasitics before the constraints, so
  that the port budgets count from the register that sign-off chooses
  (commit 55828fa; in run O2 the rounds chose one 81 ps later on B0), and
  a net over the capacitance limit whose near loads also lie across a
  macro gets a buffer halfway around it too.
- The routed rounds remove chains of four or more setup buffers, each
  driving only the next within 50 um, before they make their global
  routes (commit abbdf9e; run P's second round left 33 on A0).
- The route stages and the routed rounds share their routing layers,
  detailed routing, antenna rounds and the distances after legalization
  (`flow/route_lib.tcl`); `point_free` and `path_blocked` share one box
  test, and the two trees share the frame of their gate balance.

The figures are A0 / B0. Release 1.0's come from run M (release 1.0
rebuilt from its commit, `runs/run_n.rst`), whose final databases equal
run L's. The tree checkpoint and the global route of the new flow equal
run N7's by SHA-256 (`runs/run_o.rst`), so its figures there are N7's.
Clock figures are those of the clock report at the slow corner on
placement estimates unless named.

| Figure | Release 1.0 (run M) | Tree by region (runs N7, O) | Target |
|---|---|---|---|
| `clk` spread (1st to 99th percentile) | 0.328 (0.211) / 0.308 (0.174) ns | 0.278 (0.177) / 0.301 (0.201) ns | 150 ps, missed |
| `clk` earliest / mean / latest arrival | 2.757 / 2.885 / 3.086, 2.701 / 2.834 / 3.009 ns | 2.557 / 2.711 / 2.835, 2.611 / 2.760 / 2.912 ns | latest 0.3 ns lower, missed |
| `clk` clock slew at typical | 157 / 96 ps | 113 / 110 ps | 150 ps, met |
| `mcu_clk` spread | 0.089 / 0.158 ns | 0.146 / 0.204 ns | 150 ps, B0 missed |
| delay trims | 491 / 517 | 264 / 307 | half, missed |
| tree buffers (without trims and gates) | 2,426 / 2,433 | 2,462 / 2,459 | no more, missed |
| clock network power, typical, default activity | 37.9 / 37.8 mW | 28.0 / 27.9 mW | |
| standard cells at global route | 1,610,966 / 1,617,971 um2 | 1,578,622 / 1,578,976 um2 | |
| B0 utilization at global route | 52.252% | 50.992% | 53.8% at sign-off |
| setup WNS / TNS at global route | -0.26 / -3.68, -0.08 / -0.16 ns | -0.27 / -10.93, -0.52 / -9.26 ns | |
| setup WNS / TNS before the first routed repair | -0.247 / -0.418, -0.377 / -8.945 ns | -1.523 / -123.966, -1.052 / -100.293 ns (O1); -0.394 / -3.183, -0.177 / -0.846 ns (run P) | |
| workload power at sign-off, typical (clock network) | 125.80 / 125.66 mW (37.12 / 37.12 mW) | 115.25 / 114.76 mW (27.19 / 27.08 mW) (run O2); 115.35 / 114.99 mW (27.17 / 27.13 mW) (run P) | 5% lower, met: -8.3% / -8.5% (P) |
| setup / hold at sign-off | +0.034 / +0.048, +0.012 / +0.050 ns (run L) | +0.038 / +0.053, -0.026 / +0.051 ns (run O2); -0.292 / +0.050, +0.109 / +0.050 ns (run P) | missed: B0 in O2, A0 in P |
| worst capacitance at sign-off | 299.3 / 299.9 fF | A0 0 pins over 300 fF, 1 over 270 fF; B0 2 pins over 300 fF (380.9 fF) (run O2); electrical passed on both, worst SRAM outputs at 62.36 and 59.04 of 64 fF, A0 1 pin at 0.27 pF and B0 none over it in the flow (run P) | 270 fF and 10% margin, missed |
| cell area by the floorplan check | 45.4% / 54.015% | 44.6% / 52.8% (run O2); 44.7% / 52.9% (run P) | B0 53.8%, met |

Run O2 (`runs/run_o.rst`) built both revisions to their views with the
flow of commit 3cfb903. A0 passed sign-off's slack, clocks, electrical
and power checks in a run of its own (`--only`): setup +0.038 ns, hold
+0.053 ns, clock slew 116.1 ps at typical, workload power 115.25 mW, 8.4%
below release 1.0's. B0 passed the clocks and power checks (114.76 mW,
8.7% below release 1.0's, hold +0.051 ns) and failed the slack check, with setup -0.026
ns at the port `usb_din_data[35]` through a wire buffer that the recovery
had made a delay cell, and its electrical check, with two pins over
0.3 pF that the last round left over 0.27 pF. The full `make signoff` of
O2 had not ended when this was written, so neither revision has a full
verdict from it. Commit 95e33d1 keeps buffers and delay cells out of the
recovery (tried on A0 up to the route repair only), which leaves the
recovery little to size down (428 um2 on A0).

Run P (`runs/run_p.rst`) is `make signoff THREADS=7` of commit 55828fa
from an empty folder in a fresh clone. Its tree checkpoints equal run O's
by SHA-256. With buffers kept out of the recovery, the first routed round
started at -0.394 / -0.177 ns, close to release 1.0's, and with the port
registers chosen as sign-off chooses them the flow and sign-off read A0's
worst path alike (-0.292 ns). In runs of their own
(`--only slack,clocks,electrical,power`), B0 passed all four checks (setup
+0.109 ns, hold +0.050 ns, 114.99 mW, 8.5% below release 1.0, 52.9% of its
core), and A0 passed clocks, electrical and power (115.35 mW, 8.3% lower)
and failed setup at one endpoint by 0.292 ns, behind a chain of 33 repair
buffers that the second round made and no later round could remove. Commit abbdf9e removes such chains at the
start of each round (on A0's second-round output by hand: +0.086 ns after
the last round's route and extraction); it has not been built in a full
run. The full checks of run P had not ended when this was written.
Release 1.1 is therefore not made, and release 1.0 (ac99a4f) stays the
release.

What stays open is listed in `signoff/pending`: the `clk` spread, the
largest insertion delay, the trims and the tree buffers miss their
targets after seven attempts (N1 to N7, `runs/run_n.rst`), with their
causes there and in the specification's clock tree section.

## Targets and measured results

The targets of the requirements and the locked limits are listed below
with the figures of run L and the check that gave them. Sign-off figures
come from the `signoff run signoff/satl_REV.toml --record` of `make
signoff` (`runs/signoff.csv`), clock figures from `make clock-report` on
the tree checkpoint with placement estimates (before the routed clock
edits), and the project's scripts ran on the final databases within the
same `make signoff`.

| Target | Limit | A0, run L | B0, run L | State |
|---|---|---|---|---|
| setup, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.142 ns | +0.034 ns | +0.012 ns | met |
| hold, every corner | >= 0 | +0.048 ns (fast) | +0.050 ns (fast) | met |
| flow and sign-off timing on one database | within 25 ps | setup 0.3 ps apart, hold 2.2 ps (the flow reports to the ps) | setup 0.0 ps, hold 0.2 ps | met |
| port budgets: USB 3.2 ns, SATA 2.5 ns, channel 7.5 ns | SDC no easier | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | the same | met |
| port register skew | 0.5 ns | 0.367 ns | 0.169 ns | met |
| clock skew (own target) | 150 ps | `clk` 0.328 ns, `mcu_clk` 0.089 ns | `clk` 0.308 ns, `mcu_clk` 0.158 ns | open |
| clock slew at typical, routed | 150 ps | 84.5 ps | 104.1 ps | met |
| clock slew at typical, tree checkpoint (own report) | 150 ps | 157 ps | met | open |
| slew, capacitance, fanout | Liberty and SDC | met; worst capacitance 299.3 fF of 300 | met; worst capacitance 299.9 fF of 300 | met, no margin |
| SRAM clock lead | 0.5 to 0.8 ns | 0.617 to 0.755 ns (tree checkpoint) | 0.562 to 0.754 ns (tree checkpoint) | met |
| global route overflow | 0 | 0 | 0 | met |
| routing, antenna | clean | pass, pass | pass, pass | met |
| DRC, LVS | clean | DRC pass (862 rules, density not checked), LVS 11 of 11 | the same | met |
| RTL to layout (`rtl`), equivalence, gate simulation | pass | rtl 6 of 6, equiv 6 of 6, gatesim 24 of 24 | the same | met |
| locked limits (`lock`) | equal to the specification's | 2 of 2 | 2 of 2 | met |
| B0 logic, ports and pin order against A0 | frozen | n/a | frozen 3 of 3, pin comparison 991 pins | met |
| static IR drop per rail | 3% (block target 1%) | 0.103% VDD, 0.109% VSS | 0.100% VDD, 0.103% VSS | met |
| power on the workload | none | 125.8 mW at typical | 125.7 mW at typical | recorded |
| utilization in the B0 outline | 54% | 45.4% of A0's core less macros | 54.015% (1,672,567 um2) | open (own check, 464 um2 over) |
| write cut-through (`bench_cut_through_cycles`) | <= 8 cycles | 8 | 8 | met, no margin |
| command rate (`bench_iu_interval_cycles`) | <= 2 cycles | 2 | 2 | met |
| sustained rate (`bench_min_sata_min_mbps`) | >= 600 MB/s | 600 at seeds 1 to 8 | 600 at seeds 1 to 8 | met |
| mutation check | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 98.50% lines, 98.29% branches | the same | met |
| scan shift, every chain | pass | 16 chains, 15,229 flip-flops, 48 s | 16 chains, 42 s | met |
| views against layout and flat timing | pass | 39 of 39 items, models within 0.23 ps | 39 of 39, within 0.30 ps | met |
| four-state reset run | no unknown control output | pass (RTL, in `make signoff` and CI) | the same RTL | met |

The block is one flat level, so its timing is flat and no partition budget
applies. One mutant survives: `~write` stuck at 1 in a bank wrapper asks
the macro for a read on every write, whose write-through data the segment
buffer registers but never uses, which was shown by hashing every output in
every cycle of all runs with and without it. The bench now drives
`test_mode` and checks the exact reset release in both modes, which catches
the former survivor in the channel's reset synchronizer. Workload seed 13
gives 599 MB/s; only seeds 1 to 8 are bench runs.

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
passed in 1,067 s on commit 3cfb903, at the lowest priority beside two
layout builds; the commits after it change only `flow/recover.tcl` and the
routed repair rounds (`flow/eco.tcl`, `flow/eco_final.tcl`,
`flow/eco_lib.tcl`), which CI does not run, `signoff/pending`, which the
floorplan check reads (its pytest tests and the check on run P's A0
placement passed with it), and documentation. One pytest case is skipped
in `make test`: `tests/test_scan_shift.py`'s full-netlist shift run, which
needs a built netlist and runs with `SCAN_SHIFT_TEST=1`; `make signoff`
runs the scan shift on each final netlist (`make scan-shift`). Other
targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run through `signoff`, verbose |
| `make mutants` | the mutation check through `signoff` |
| `make lint` | Verilator lint of the RTL |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make model` | the Murphi models (needs the Debian package `rumur`), outside CI |
| `make synth`, `floorplan`, `place` | flow stages of `REV=a0` or `REV=b0` |
| `make cts`, `clock-report` | clock trees (by region; `CLOCK_TREE=levels` for release 1.0's tree, in `build/REV-levels`, which `make signoff` does not judge) and the own skew, insertion and SRAM lead report |
| `make route_repair`, `global_route` | repair with global-route parasitics and the recovery that sizes cells down, then a fresh global route |
| `make finish` | detailed route, three rounds of repair on the routed database at sign-off's corners, the clock round (its geometric rule; with `CLOCK_TREE=levels` also release 1.0's named edits) and the last round (sizing, pin swaps, hold), fill, final database, GDS and views |
| `make views` | hand-off views in `build/REV/views` (integration datasheet, section 8) |
| `make check-views` | abstract, pin file and timing models against the final DEF and flat timing at each corner |
| `make place-image`, `final-image` | placed and routed pictures in `runs/` |
| `make scan-shift`, `compare-pins`, `path-shares` | scan shift simulation of every chain; A0 to B0 pin comparison; worst paths split into logic and wire |
| `make signoff` | A0 and B0 from a clean checkout to GDS and views, side by side once A0 is placed (logs in `build/signoff-logs/`), then on each `signoff run --record`, the clock report, the scan shift, path shares, views check and floorplan check, then the pin comparison and the four-state reset run; `make signoff REV=a0` judges A0 alone |

Runs repeat exactly only at a fixed thread count. The Makefile's default
is `THREADS=7`, so that A0 and B0 can run side by side on 15 cores, and
every figure of runs H, J, K, L, M and O comes from it. Earlier records name their own count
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
| `tb/` | self-checking top-level testbench, the specification's, copied unchanged from its lock |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | own checks and generators: floorplan and scan targets, feed points, scan shift, pin comparison, clock figures, pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration datasheet, review table, models |
| `views/` | hand-off abstract, timing models and pin files of A0 and B0, generated |
| `runs/` | run table and records |
| `tests/` | pytest tests and their cases |
