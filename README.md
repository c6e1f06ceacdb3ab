# Ukulele-SATL

**Status: the RTL here carries nine repairs made after release 1.1 and is
not yet laid out or signed off; release 1.1 (commit bd74806)
is the last signed-off layout, and its views are those in `views/`.**
Top-level simulation of release 1.1 against the specifications found ten
defects at the ports. Nine are repaired (commit 91260ab freezes the RTL
again), each with a bench test that fails on release 1.1 and passes now,
in `runs/rtl_repairs.rst`. The tenth, a command response packet of the
wrong length that is not dropped whole, stays open, since dropping it
needs up to 1,024 bytes of storage that B0's outline cannot take; its
test `mcu_length` stays in the bench as a listed miss, outside the
sign-off runs. Run S built the repaired RTL with release 1.1's flow at
seven threads a stage (`runs/run_s.rst`) and was stopped in the routed
rounds. It reached detailed routing with release 1.1's slack and
about 40,000 um2 more cells, but its first routed round ended at -3.849 ns
on A0 (release 1.1: -0.419 ns), on long routed nets of the `usb_din_`
output registers, which its placement put 370 um further from the west
pins than release 1.1's, and at -0.926 ns on B0 (-0.126 ns after the
second round). A0
and B0 are therefore still to be built again and signed off with the
repairs. The tables below give release 1.1's layout figures, which rest
on the RTL before the repairs.

Release 1.1 itself gave SIGNOFF PASS for A0 and for B0 in one `make
signoff` (run Q, `runs/run_q.rst`) and in `signoff run --release` (31 and
32 checks passed). It keeps release 1.0's logic and outlines, builds the
clock tree by region around the middle SRAM pair, and draws 8.3% (A0) and
8.5% (B0) less workload power at typical than release 1.0. A0 meets setup
by +0.086 ns and B0 by +0.109 ns at the slow corner, and both meet hold by
+0.050 ns at the fast corner. The clock tree still misses four of its own
targets (spread, largest insertion delay, trims, tree buffers), and SRAM
pins stand within 10% of their capacitance and slew limits; these are
listed below and in `signoff/pending`. `make signoff` ends with exit
status 2 (make's status for a failed recipe: the own clock report fails on
the spread) although both sign-off verdicts pass.

Ukulele-SATL is the UASP-to-SATA translation bridge of a dual-bay USB dock
controller, built as one flat block (`satl`) in IHP SG13G2 at 140 MHz with
ten SRAM macros. It translates UASP command, data and status pipes from the
dock's USB protocol layer into SATA NCQ traffic for two drives, and forwards
every other command to the dock microcontroller. It is delivered in two
layouts, A0 and B0, where B0 gives up a strip of the north edge.

<img src="runs/b0_route.png" alt="B0, routed, run Q" width="560">

B0 of release 1.1 after routing, three rounds of repair, the clock round
and the last round (`runs/b0_route.png`, drawn from run Q's final GDS,
which equals run P's; A0 is in `runs/a0_route.png`, also from run Q).
Release 1.0's pictures are those of its commit.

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

## Release 1.1

Release 1.1 is commit bd74806 (`bd74806db5386e0d2b234f937747b14f259e0861`),
tagged `v1.1` where the tag has travelled with the copy; `git checkout
bd74806` builds it. It
recovers power and area at the clock tree without changing the logic: the
RTL, the testbench, A0's netlist up to global placement, B0's frozen
logic, ports and pin order, and every pin place are release 1.0's (run
Q's synthesized netlist and both global placements equal run M's, release
1.0 rebuilt, by SHA-256). Its
figures come from run Q (`runs/run_q.rst`): a fresh clone built both
revisions from an empty folder at seven threads a stage on commit 0b66fea,
commit f8cbbc1 committed the views that this build wrote, and `make
signoff THREADS=7` on f8cbbc1 found every stage current and ran the
checks; `signoff run --release` then ran on each revision on commit 119e4a3,
which adds the record of that `make signoff` and rows of the pending
list, in folders of its own. The flow differs from release 1.0's as follows.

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

The verdicts of both revisions are listed in the following table.

| Revision | `make signoff` (`signoff run --record`) | `signoff run --release` |
|---|---|---|
| A0 | SIGNOFF PASS: 30 passed; N/A frozen, levels, faults, record | SIGNOFF PASS: 31 passed; N/A frozen, levels, faults |
| B0 | SIGNOFF PASS: 31 passed; N/A levels, faults, record | SIGNOFF PASS: 32 passed; N/A levels, faults |

Release 1.0's and release 1.1's figures are compared, A0 / B0, in the
following table. Release 1.0's sign-off figures come from run L, its
power, clock network power, area and tree figures from run M (release 1.0
rebuilt from its commit, whose final databases equal run L's,
`runs/run_n.rst`). Release 1.1's sign-off figures come from run Q. Its
tree checkpoints equal runs N7's, O's and P's by SHA-256, so its tree
figures are those of the clock report at the slow corner on placement
estimates (runs N7 and P) unless named.

| Figure | Release 1.0 | Release 1.1 (run Q) | Target |
|---|---|---|---|
| workload power at sign-off, typical | 125.80 / 125.66 mW | 115.35 / 114.99 mW | 5% lower, met: -8.3% / -8.5% |
| of which the clock network | 37.12 / 37.12 mW (29.5%) | 27.17 / 27.13 mW (23.6%) | |
| standard cells, floorplan check | 1,667,904 / 1,672,567 um2 | 1,643,318 / 1,638,044 um2 | |
| utilization (core less macros) | 45.4% / 54.015% | 44.7% / 52.9% | B0 53.8%, met |
| tree buffers (without trims and gates) | 2,426 / 2,433 | 2,462 / 2,459 | no more, missed |
| delay trims | 491 / 517 | 264 / 307 | half (245 / 258), missed |
| `clk` insertion delay, earliest / mean / latest | 2.757 / 2.885 / 3.086, 2.701 / 2.834 / 3.009 ns | 2.557 / 2.711 / 2.835, 2.611 / 2.760 / 2.912 ns | latest 0.3 ns lower, missed: 0.251 / 0.097 ns lower |
| `clk` spread (1st to 99th percentile) | 0.328 (0.211) / 0.308 (0.174) ns | 0.278 (0.177) / 0.301 (0.201) ns | 150 ps, missed |
| `mcu_clk` spread | 0.089 / 0.158 ns | 0.146 / 0.204 ns | 150 ps, B0 missed |
| clock slew at typical, tree checkpoint | 157 / 96 ps | 113 / 110 ps | 150 ps, met |
| clock slew at typical, sign-off | 84.5 / 104.1 ps | 111.3 / 108.3 ps | 150 ps, met |
| setup / hold at sign-off | +0.034 / +0.048, +0.012 / +0.050 ns | +0.086 / +0.050, +0.109 / +0.050 ns | no worse than release 1.0, met |
| port register skew at sign-off, slow | 0.367 / 0.169 ns | 0.131 / 0.178 ns | 0.5 ns, met |
| worst capacitance | 299.3 / 299.9 fF of 300 fF | no standard-cell pin over 270 fF after the last round on either; worst at sign-off the SRAM outputs at 62.36 / 59.04 fF of their own 64 fF | 10% margin: met on standard cells, missed on SRAM outputs (and B0's worst slew, an SRAM address at 0.539 of 0.595 ns) |

The power figures are sign-off's on the testbench workload at typical
(`power` check; clock network by its groups), and the share is the clock
network's of the total. The worst standard-cell capacitance is the last
routed round's reading on its own extraction at the slow corner against
0.27 pF; sign-off's electrical check (19 of 19 on both) reports only the
worst pin, which on both revisions is an SRAM output.

What stays open in release 1.1 is listed in `signoff/pending`:

- the `clk` spread, the largest insertion delay, the trims and the tree
  buffers miss their targets after seven attempts at the tree (N1 to N7,
  `runs/run_n.rst`), with their causes there and in the specification's
  clock tree section; B0's `mcu_clk` spreads 0.204 ns;
- SRAM pins end within 10% of their limits: the outputs at up to 62.36
  fF of their own 64 fF, and on B0 an address input at 0.539 ns of slew
  against 0.595 ns. The routed rounds repair capacitance to 90% of the
  SDC's 0.3 pF and do not buffer an SRAM pin for a margin of its own;
- the recovery on the routed database is not written. The recovery after
  the route repair (`flow/recover.tcl`) sizes logic down and keeps buffers
  and delay cells, and gives up 153 um2 (A0) and 235 um2 (B0) of design
  area (run P; run Q's checkpoints are the same); the area and power that
  release 1.1 recovers come from the tree.

Earlier attempts at release 1.1 are recorded in `runs/run_o.rst` and
`runs/run_p.rst` and in the run table. Run O1 (commit 43edcf4) stopped
in the first routed repair round on both revisions. In run O2 (commit
3cfb903) B0 failed setup by 0.026 ns, since the rounds chose a port
register 81 ps later than sign-off, and capacitance at two pins (380.9
and 332.8 fF); commit 55828fa reads the routed parasitics before the
constraints and buffers near loads around a macro. In run P (commit
55828fa) B0 passed slack, clocks, electrical and power in a run of its
own, and A0 failed setup by 0.292 ns at one endpoint behind 33 chained
repair buffers; commit abbdf9e removes such chains at the start of each
round, and run Q's third round removed that chain.

## RTL repairs after release 1.1

The repairs, their causes and the bench test of each are listed in
`runs/rtl_repairs.rst` and in the design review table (cases P7 to P16).
In short: status IUs release their tag-table and forwarded-list entries
from the handshake at `usb_sts_`; NCQ error recovery reads the log only
after the drive answers a racing queued command; UNMAP descriptors past
LBA 2^48 end with 21h/00h; no command FIS goes between a taken write
activation and its Data FIS; forwarded commands accepted after a channel
reset are no longer dropped during the padding of a cut response; a drive
write yields one cycle to the host read of its bank pair, so two drives
reading at link rate keep `usb_din_` busy in 96% of the cycles, up from
52%; and the ATA PASS-THROUGH and UNMAP CDB checks of the protocol models
document are made. The RTL-level figures of the repaired RTL are listed
in the following table. Bench, mutation and coverage figures come from
`signoff run signoff/satl_a0.toml --only lock,design,bench,mutants,coverage`
on commit 99a73e8, and the size from sign-off's `size` check on run S's
synthesis.

| Figure | Release 1.1 | Repaired RTL |
|---|---|---|
| bench runs | 12 of 12 | 12 of 12 (25 tests in them; `mcu_length` outside, failing) |
| `sata_min_mbps`, `cut_through_cycles`, `iu_interval_cycles` | 600, 8, 2 | 600, 8, 2 |
| both drives reading at link rate, `usb_din_valid` (`read_rate`) | 52% of cycles | 96% of cycles |
| mutation check | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| coverage, lines and branches | 98.50%, 98.29% | 98.53%, 98.12% |
| logic cells, buffers and ties aside | 64,538 (run R) | 66,330 (run S) |
| registers | 15,229 | 15,488 |

Two mutants survive. Survivor 19 is release 1.1's (below). Survivor 10
sets bit 15 of the block count of an ATA PASS-THROUGH command with
T_LENGTH 0. The field checks now end every such command with 24h/00h
unless its protocol is non-data (3), and a non-data command's block
count reaches only `xfer_some` and the segment need, which its kind
masks; this was read from the RTL, not simulated, and no test can tell
the mutant from the design. The logic cells exceed the 64,000 that the
specification's limits give as the ceiling (`signoff/pending`,
cell_ceiling).

## Targets and measured results

The targets of the requirements and the locked limits are listed below
with the figures of run Q (release 1.1) and the check that gave them.
Sign-off figures come from the `signoff run signoff/satl_REV.toml
--record` of `make signoff` (`runs/signoff.csv`), clock figures from `make
clock-report` on the tree checkpoint with placement estimates, and the
project's scripts ran on the final databases within the same `make
signoff`. Release 1.0's figures are in its commit and in
`runs/run_l.rst`.

| Target | Limit | A0, run Q | B0, run Q | State |
|---|---|---|---|---|
| setup, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.142 ns | +0.086 ns | +0.109 ns | met |
| hold, every corner | >= 0 | +0.050 ns (fast) | +0.050 ns (fast) | met |
| flow and sign-off timing on one database | within 25 ps | setup and hold within 0.5 ps (the flow reports to the ps) | the same | met |
| port budgets: USB 3.2 ns, SATA 2.5 ns, channel 7.5 ns | SDC no easier | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | the same | met |
| port register skew | 0.5 ns | 0.131 ns | 0.178 ns | met |
| clock skew (own target) | 150 ps | `clk` 0.278 ns, `mcu_clk` 0.146 ns | `clk` 0.301 ns, `mcu_clk` 0.204 ns | open |
| clock slew at typical, routed | 150 ps | 111.3 ps | 108.3 ps | met |
| clock slew at typical, tree checkpoint (own report) | 150 ps | 113 ps | 110 ps | met |
| slew, capacitance, fanout | Liberty and SDC | met; no standard-cell pin over 270 fF, SRAM output at 62.36 of 64 fF, worst slew 0.477 of 0.595 ns | met; no standard-cell pin over 270 fF, SRAM output at 59.04 of 64 fF, worst slew (SRAM address) 0.539 of 0.595 ns | met; 10% margin open on SRAM pins |
| SRAM clock lead | 0.5 to 0.8 ns | 0.580 to 0.743 ns (tree checkpoint) | 0.670 to 0.759 ns (tree checkpoint) | met |
| global route overflow | 0 | 0 | 0 | met |
| routing, antenna | clean | routing 6 of 6 (no net open, 0 violations), antenna 0 nets | the same | met |
| DRC, LVS | clean | DRC pass (862 rules, density not checked), LVS 11 of 11 (217,593 instances) | DRC pass (862 rules, density not checked), LVS 11 of 11 (208,421 instances) | met |
| RTL to layout (`rtl`), equivalence, gate simulation | pass | rtl 6 of 6, equiv 6 of 6, gatesim 24 of 24 | the same | met |
| locked limits (`lock`) | equal to the specification's | 3 of 3 | 3 of 3 | met |
| B0 logic, ports and pin order against A0 | frozen | n/a | frozen 3 of 3, pin comparison 991 pins | met |
| static IR drop per rail | 3% (block target 1%) | 0.086% VDD, 0.127% VSS | 0.099% VDD, 0.178% VSS | met |
| power on the workload | 5% below release 1.0 | 115.35 mW at typical (-8.3%) | 114.99 mW at typical (-8.5%) | met |
| utilization in the B0 outline | 53.8% | 44.7% of A0's core less macros | 52.9% (1,638,044 um2) | met |
| size, logic cells (buffers and ties aside) | about 32,000 planned; the specification's ceiling 64,000 | 64,538 (run R, release 1.1's RTL synthesized again) | the same netlist | over the ceiling (`size` check passed against its own bar of 1.5 times 64,000) |
| tag-table entries per port, each drive's NCQ queue depth and the reset value of register 02h | 16 to 32, planned 32 | 16 | 16 | met |
| write cut-through (`bench_cut_through_cycles`) | <= 8 cycles | 8 | 8 | met, no margin |
| command rate (`bench_iu_interval_cycles`) | <= 2 cycles | 2 | 2 | met |
| sustained rate (`bench_min_sata_min_mbps`) | >= 600 MB/s | 600 at seeds 1 to 8 | 600 at seeds 1 to 8 | met |
| mutation check | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | the same | met |
| coverage | 90% of lines and branches | 98.50% lines, 98.29% branches | the same | met |
| scan shift, every chain | pass | 16 chains, 15,229 flip-flops, 61 s | 16 chains, 60 s | met |
| views against layout and flat timing | pass | 38 of 38 items, models within 0.33 ps | 38 of 38, within 0.27 ps | met |
| hand-off views equal the build (`rebuilt`) | 5 of 5 | 5 of 5 | 5 of 5 | met |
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
the same two checks. The CI rehearsal on a clean clone with an empty HOME passed in 1,783 s on
commit f0ce5ec, at the lowest priority beside run S; the commits after it
change only run records and this README. One pytest case is skipped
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

The bench test `mcu_length`, a listed miss (wrong-length command response
packets, `runs/rtl_repairs.rst`, section 2), is in no sign-off run. After
`make bench` it runs as `build/signoff/satl_a0/bench/obj/bench
+test=mcu_length +period_ns=7.142` and ends with BENCH FAIL.

Runs repeat exactly only at a fixed thread count. The Makefile's default
is `THREADS=7`, so that A0 and B0 can run side by side on 15 cores, and
every figure of runs H, J, K, L, M, O, P and Q comes from it. Earlier records name their own count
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
| `tb/` | self-checking top-level testbench, the project's own, written from the specification |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | own checks and generators: floorplan and scan targets, feed points, scan shift, pin comparison, clock figures, pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration datasheet, review table, models |
| `views/` | hand-off abstract, timing models and pin files of A0 and B0, generated |
| `runs/` | run table and records |
| `tests/` | pytest tests and their cases |
