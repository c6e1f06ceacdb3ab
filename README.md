# Ukulele-SATL

**Status: release 1.4 (commit f269cb7, tag `v1.4`) is the signed-off
release: SIGNOFF PASS for A0 and B0 (run V, `runs/run_v.rst`).** It
holds release 1.3's RTL and layout with one more routed round, which
judges the SRAM inputs with the metal that each macro connects to the
gate inside and repairs them (section "Release 1.4"): the kit's antenna
deck made stricter, now run by `make antenna-strict`, reads no ratio over
220 on either final GDS, where it read up to 249.5 on release 1.3. B0's
cells take 53.8% of its core less macros, within the 54% target. Two of
the project's own checks in `make signoff` still fail, as listed in
`signoff/pending`: the clock tree's spread, and the floorplan check's
reading of A0's cells in the B0 core (54.1%).

Ukulele-SATL is the UASP-to-SATA translation bridge of a dual-bay USB dock
controller, built as one flat block (`satl`) in IHP SG13G2 at 140 MHz with
ten SRAM macros. It translates UASP command, data and status pipes from the
dock's USB protocol layer into SATA NCQ traffic for two drives, and forwards
every other command to the dock microcontroller. It is delivered in two
layouts, A0 and B0, where B0 gives up a strip of the north edge.

<img src="runs/b0_route.png" alt="B0, routed, run V" width="560">

B0 of release 1.4 after routing, three rounds of repair, the clock round,
the last round and the antenna round (`runs/b0_route.png`, drawn from run
V's final GDS; A0 is in `runs/a0_route.png`, also from run V). The
pictures of earlier releases are those of their commits.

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

## Release 1.2

Release 1.2 is commit 8779154 (`87791546aca53186158854b58c239189cc0afedf`),
tagged `v1.2` where the tag has travelled with the copy; `git checkout
8779154` builds it. It holds the repaired RTL
of commit 91260ab (section "RTL repairs after release 1.1"), the routed
repair mended in four commits, and the views of run T
(`runs/run_t.rst`). Its figures come from runs S and T:

1. run S (`runs/run_s.rst`) built commit 91260ab from an empty folder in
   a fresh clone, at seven threads a stage, up to detailed routing;
2. run T ran the routed rounds and final stages in the same clone and
   folder on commits f944781 to 4f0b7a6, which change only the routed
   rounds, so `make` found every earlier stage current (the stamps hash
   their inputs); commit f1a31e2 copied the views that this build wrote;
3. `make signoff THREADS=7` on f1a31e2 found every stage current and ran
   the checks. Its sign-off run of B0 was ended by the kernel for want of
   memory (a CI rehearsal ran beside it), and `signoff run
   signoff/satl_b0.toml -j 7 --record` then ran alone on the same commit
   and build; every other check of `make signoff` ran within it. Its
   clock reports failed on the spread, and its floorplan checks on
   B0's utilization (54.2%, and 54.5% for A0's cells in B0's core),
   which the pending row `b0_utilization` lists; the floorplan check
   of `make signoff` keeps failing on it, since a row that it reads
   (`floorplan_utilization`) would fail the same check at placement in
   `make test`, where utilization passes;
4. `signoff run signoff/satl_REV.toml --release -j 7` ran on each
   revision in a folder of its own: A0's on commit f4cc254, which adds
   A0's record of step 3, and B0's on commit c3124cf, which adds B0's
   record, the pending rows and the documents of the release.

The routed repair differs from release 1.1's as follows.

- The rounds' global routing keeps 15% of Metal2 and none of the upper
  layers (commit f944781). On a routed database the router counts every
  detailed wire as an obstruction, so the first route's reductions came
  off twice, and run S's first round sent A0's new nets around the top
  macro row (up to 5 mm of wire for 0.7 mm between pins) and ended at
  -3.849 ns; with the change it ended at -0.124 ns. Each round now
  writes how many rerouted nets have a guide box more than 200 um beyond
  their pins.
- The last round puts a buffer beside each driver over 1.0 ns of slew on
  a path within the setup margin (commit 6514c00): on B0 an
  `sg13g2_a22oi_1`, of which the kit has no larger size, drove 545 um of
  wire on the worst path, which the rounds had timed from placement.
- The last round sizes up the driver of each SRAM input over its slew
  limit, or buffers the pin (commit e06078a): two of A0's SRAM data
  inputs stood at 0.60 and 0.61 ns against 0.595 ns after three rounds.
- The last round's incremental global route accepts congestion and leaves
  it to the detailed router (commit 4f0b7a6), since A0's 13 nets, among
  them those two SRAM inputs, stopped it.

The verdicts of both revisions are listed in the following table.

| Revision | `make signoff` (`signoff run --record`) | `signoff run --release` |
|---|---|---|
| A0 | SIGNOFF PASS: 30 passed; N/A frozen, levels, faults, record | SIGNOFF PASS: 31 passed; N/A frozen, levels, faults (on f4cc254) |
| B0 | SIGNOFF PASS: 31 passed; N/A levels, faults, record (run of its own on f1a31e2) | SIGNOFF PASS: 32 passed; N/A levels, faults (on c3124cf) |

Release 1.1's and release 1.2's figures are compared, A0 / B0, in the
following table. Release 1.2's sign-off figures come from the record runs
of step 3 (`runs/signoff.csv`), its tree figures from the clock report of
`make signoff` on the tree checkpoint with placement estimates, and the
areas from the floorplan check on the final DEF.

| Figure | Release 1.1 (run Q) | Release 1.2 (runs S and T) |
|---|---|---|
| workload power at sign-off, typical | 115.35 / 114.99 mW | 118.70 / 118.31 mW |
| of which the clock network | 27.17 / 27.13 mW | 28.33 / 28.37 mW |
| standard cells, floorplan check | 1,643,318 / 1,638,044 um2 | 1,688,049 / 1,679,717 um2 |
| utilization (core less macros) | 44.7% / 52.9% | 45.9% / 54.2% (target 54% for B0, missed) |
| logic cells, buffers and ties aside | 64,538 (run R) | 66,330 |
| registers | 15,229 | 15,488 |
| tree buffers (without trims and gates) | 2,462 / 2,459 | 2,524 / 2,504 |
| delay trims | 264 / 307 | 372 / 448 |
| `clk` insertion delay, earliest / mean / latest | 2.557 / 2.711 / 2.835, 2.611 / 2.760 / 2.912 ns | 2.638 / 2.792 / 3.022, 2.617 / 2.774 / 2.901 ns |
| `clk` spread (1st to 99th percentile) | 0.278 (0.177) / 0.301 (0.201) ns | 0.384 (0.193) / 0.284 (0.179) ns |
| `mcu_clk` spread | 0.146 / 0.204 ns | 0.122 / 0.152 ns |
| clock slew at typical, tree checkpoint | 113 / 110 ps | 117 / 115 ps |
| clock slew at typical, sign-off | 111.3 / 108.3 ps | 115.2 / 114.9 ps |
| setup / hold at sign-off | +0.086 / +0.050, +0.109 / +0.050 ns | +0.076 / +0.017, +0.097 / +0.050 ns |
| port register skew at sign-off, slow | 0.131 / 0.178 ns | 0.170 / 0.168 ns |
| worst capacitance at sign-off | SRAM outputs at 62.36 / 59.04 fF of their own 64 fF | SRAM outputs at 61.57 / 62.06 fF of their own 64 fF |
| worst slew at sign-off, slow | 0.477 / 0.539 ns of 0.595 ns | 0.576 / 0.584 ns of 0.595 ns (SRAM data and address inputs) |
| static IR drop, VDD / VSS | 0.086% / 0.127%, 0.099% / 0.178% | 0.076% / 0.078%, 0.089% / 0.120% |
| pins at release 1.1's places | 991 | 29 of 991 |

What stays open in release 1.2 is listed in `signoff/pending`:

- B0's standard cells take 54.2% of its core less macros (1,679,717
  um2), over the 54% target: the repairs added about 40,000 um2 of
  cells (run S), and no area recovery runs after the routed rounds;
- the `clk` spread, the largest insertion delay, the trims and the tree
  buffers still miss their targets, with the tree by region built again on
  the repaired netlist;
- SRAM pins end within 10% of their limits (the rounds repair
  capacitance to 90% of 0.3 pF and do not buffer an SRAM pin for a margin
  of its own);
- the recovery on the routed database is not written;
- the logic cells exceed the 64,000 that the specification's limits give
  as the ceiling (cell_ceiling).

Also open, outside the pending list: the command response of the wrong
length (`mcu_length`, above);
962 pins moved against release 1.1 (a flow that holds the pin places of
a release from its pin file is not written); and the parse of slew
violators in the last round repeats that of capacitance violators in
`flow/eco_lib.tcl`, which one procedure in that file would serve, but
changing it reruns every routed round and was left for the next flow
change.

## Release 1.3

Release 1.3 is commit 6ebd827 (`6ebd827e079696dab10ffe08e6b4c60c72ab6bbc`),
tagged `v1.3` where the tag has travelled with the copy; `git checkout
6ebd827` builds it. It holds the RTL of commit fcdc74c, the flow of commit e85f86a
and the views of run U (`runs/run_u.rst`).

Top-level simulation of release 1.2 found two more defects at the ports,
and B0's cells stood over the utilization target. The three changes were
made in one pass (`runs/run_u.rst`, design review cases P12, P17 and
P18), and each bench test fails on release 1.2 and passes after its
repair:

- The compare with the most recent IU ended on any status IU taken with
  its tag, so a third IU with the tag of a rejected one could run while
  the rejection's Response IU still waited. The parser now holds only an
  IU answered at the check and ends the compare once none of its answers
  is open (commit d34943b, bench `tag_recent`).
- A command response of the wrong length gave the host an ERDY and a
  padded or cut packet. Its data now waits in words 2 and 3 of every slot
  of the sense memory, which were never used, and the ERDY is asked for
  only once the packet has shown its length (commit fcdc74c, bench
  `mcu_length`).
- The routing stage no longer puts a diode at every SRAM pin (commit
  467db09). B0's diodes fell from 4,023 to 526 after the first routed
  round. The commit held that the SRAM abstracts give antenna repair all
  it needs; they do, but OpenROAD's repair leaves out the metal inside
  the macro, and release 1.4 repairs the SRAM inputs that this left over
  the rule.

The last routed round also buffers every logic output over its slew limit
(commit e85f86a), since run U's B0 kept one such net through every round.

The RTL figures come from `signoff run signoff/satl_a0.toml --only
lock,design,bench,mutants,coverage` on commit f602f77 and are listed in
the following table.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| bench runs | 12 of 12 (25 tests; `mcu_length` outside, failing) | 12 of 12 (27 tests) |
| `sata_min_mbps`, `cut_through_cycles`, `iu_interval_cycles` | 600, 8, 2 | 600, 8, 2 |
| mutation check | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 (the same two survivors) |
| coverage, lines and branches | 98.53%, 98.12% | 98.71%, 98.35% |

Run U built release 1.3 as follows:

1. `make REV=a0 THREADS=7 global_place` and the two revisions' stages up
   to global routing ran on commit fcdc74c in a fresh clone with an empty
   build folder under /var/cache;
2. commit 467db09 (the diode change) was pulled before detailed routing,
   the first stage that it changes, and the rest ran to GDS and views;
   the last round and final stages ran on commit e85f86a, B0's a second
   time once that commit had landed (the stamps hash each stage's inputs,
   so `make` redoes only what changed);
3. commit 0a56b3e copied the views that this build wrote, and `make
   signoff THREADS=7` on it found every stage current and ran the
   checks. The clone stood outside the project's usual folder, where the
   specification's locked limits cannot be read, so sign-off's `lock`
   check was not applicable there; `make test` runs it on every commit;
4. `signoff run signoff/satl_REV.toml --release -j 7` ran on each
   revision on commit 0e321e7, which adds the record of step 3 and the
   pictures, in an output folder of its own, from a clone in the
   project's usual folder over the same build folder. Its DRC leaves out
   the kit's extra rules on a release of over 10,000 cells, which the
   runs of step 3 passed with all 862 rules, and its `record` check
   compared its figures with those of step 3 (18 of 18 on each). The
   release commit differs from 0e321e7 in documents and in the text of
   pending rows.

The verdicts of both revisions are listed in the following table.

| Revision | `make signoff` (`signoff run --record`) | `signoff run --release` |
|---|---|---|
| A0 | SIGNOFF PASS: 29 passed; N/A lock, frozen, levels, faults, record | SIGNOFF PASS: 31 passed; N/A frozen, levels, faults (on 0e321e7) |
| B0 | SIGNOFF PASS: 30 passed; N/A lock, levels, faults, record | SIGNOFF PASS: 32 passed; N/A levels, faults (on 0e321e7) |

`make signoff` exited with status 2, since the clock reports fail on the
tree's spread and the floorplan check fails on A0's cells read in the B0
core; every other check in it passed (`runs/run_u.rst`, section 6).

Release 1.2's and release 1.3's figures are compared, A0 / B0, in the
following table. Release 1.3's sign-off figures come from the record runs
of step 3 (`runs/signoff.csv` and their reports), its tree figures from
the clock report of `make signoff` on the tree checkpoint with placement
estimates, and the areas from the floorplan check on the final DEF.

| Figure | Release 1.2 (runs S and T) | Release 1.3 (run U) |
|---|---|---|
| workload power at sign-off, typical | 118.70 / 118.31 mW | 117.70 / 117.28 mW |
| of which the clock network | 28.33 / 28.37 mW | 27.79 / 27.87 mW |
| standard cells, floorplan check | 1,688,049 / 1,679,717 um2 | 1,674,753 / 1,666,225 um2 |
| utilization (core less macros) | 45.9% / 54.2% | 45.6% / 53.8% (target 54% for B0, met) |
| logic cells, buffers and ties aside (`size`) | 66,330 | 66,774 |
| registers | 15,488 | 15,504 |
| tree buffers (without trims and gates) | 2,524 / 2,504 | 2,535 / 2,509 |
| delay trims | 372 / 448 | 209 / 321 |
| `clk` insertion delay, earliest / mean / latest | 2.638 / 2.792 / 3.022, 2.617 / 2.774 / 2.901 ns | 2.434 / 2.582 / 2.741, 2.422 / 2.585 / 2.723 ns |
| `clk` spread (1st to 99th percentile) | 0.384 (0.193) / 0.284 (0.179) ns | 0.308 (0.188) / 0.301 (0.165) ns |
| `mcu_clk` spread | 0.122 / 0.152 ns | 0.195 / 0.097 ns |
| clock slew at typical, tree checkpoint | 117 / 115 ps | 114 / 116 ps |
| clock slew at typical, sign-off | 115.2 / 114.9 ps | 112.6 / 108.8 ps |
| setup / hold at sign-off | +0.076 / +0.017, +0.097 / +0.050 ns | +0.087 / +0.050, +0.176 / +0.051 ns |
| port register skew at sign-off, slow | 0.170 / 0.168 ns | 0.160 / 0.172 ns |
| worst capacitance at sign-off | SRAM outputs at 61.57 / 62.06 fF of their own 64 fF | SRAM outputs at 62.52 / 56.01 fF of their own 64 fF |
| worst slew at sign-off, slow | 0.576 / 0.584 ns of 0.595 ns | 0.512 / 0.592 ns of 0.595 ns (SRAM data inputs) |
| static IR drop, VDD / VSS | 0.076% / 0.078%, 0.089% / 0.120% | 0.082% / 0.091%, 0.086% / 0.107% |
| pins at the previous release's places | 29 of 991 | 34 of 991 |

What stays open in release 1.3 is listed in `signoff/pending`:

- the `clk` spread (both revisions), A0's `mcu_clk` spread (0.195 ns)
  and the tree buffers miss their targets, and B0 misses the insertion
  delay by 0.014 ns and the trims (321 against 258); the tree scripts
  were not tuned again for the repaired netlist;
- the floorplan check reads A0's cells in the B0 core at 54.1%, over
  54%, while B0's own cells take 53.8% (b0_utilization);
- SRAM pins end within 10% of their limits: A0's worst SRAM output at
  62.52 of 64 fF and B0's worst SRAM data input at 0.592 of 0.595 ns
  (capacitance_margin); B0's last round also leaves one clock buffer
  output at 0.28 pF, over the rounds' 0.27 pF and under the SDC's 0.3 pF;
- the recovery on the routed database is not written;
- the logic cells exceed the 64,000 that the specification's limits give
  as the ceiling (cell_ceiling);
- antenna ratios at SRAM pins (antenna_strict): the kit's antenna deck
  made stricter read gates inside three SRAMs at up to 249.5 (A0) and
  238.8 (B0) against 200, where up to 220 may stand, while sign-off's
  antenna and DRC checks passed. Release 1.4 repairs it.

Also open, outside the pending list: 957 of the 991 pins moved against
release 1.2, on the same edges and layers (a flow step that holds the pin
places of a release from its pin file is not written), so the chip takes
release 1.3's pin files; and `buffer_slew_drivers` in
`flow/eco_final.tcl` repeats the insertion loop of
`buffer_weak_drivers`, which one procedure would serve, but merging them
runs the last round again and was left for the next flow change.
Release 1.2's diode step before global routing (`flow/antenna.tcl`) is
no longer in the tree; it runs at commit 8779154 (release 1.2).

## Release 1.4

Release 1.4 is commit f269cb7 (`f269cb73c8f9396aaf33b4b32f1becfdd336f877`),
tagged `v1.4` where the tag has travelled with the copy; `git checkout
f269cb7` builds it. It holds
the RTL of commit fcdc74c (release 1.3's), the flow of commit d28c5a9 and
the views of run V (`runs/run_v.rst`). The only change from release 1.3
is the antenna protection of the SRAM inputs (design review case P19):

- Release 1.3's GDS broke the kit's antenna rule at gates inside three
  SRAMs, under address pins, by the kit's deck made stricter as the
  sign-off command's closing notes give it: 249.5 and 223.9 on A0,
  238.8, 234.3 and 220.1 on B0, against 200 and the 220 that those
  notes let stand. OpenROAD's antenna check and repair count only the
  top's routes at an SRAM input, and leave out the metal that the macro
  itself connects to the gate, up to 74 times the gate area on an
  address pin. The SRAM abstracts' gate areas are right: the kit's GDS
  gives 0.20085 um2 on these pins, as they do.
- `scripts/sram_antenna.py` measures each SRAM input's gate area and
  inner metal in the kit's GDS at build time. A new last routed round,
  `eco_antenna` (`flow/eco_antenna.tcl`, `flow/sram_antenna.tcl`), gives
  each SRAM input an antenna model whose gate area is scaled by the
  share of the limit that its inner metal leaves, less a margin of 10,
  and routes with the usual antenna rounds. On run U's layouts it found
  10 nets on A0 and 6 on B0, and added 11 and 6 diodes; the router left
  no violation and no antenna net, and the slack of the round's
  extraction stayed at release 1.3's.
- `make antenna-strict REV=a0` (and `b0`) runs the stricter deck on the
  final GDS and fails on a ratio over 1.1 times the rule's limit; it takes
  about 35 minutes a layout, so it runs beside `make signoff` and not in
  CI. It fails on release 1.3's A0 (249.5; on B0 its verdict script fails
  run U's earlier deck report at 238.8) and passes on release 1.4's.

Run V built release 1.4 as follows:

1. run U's build folder was copied, and in a clone of commit d28c5a9
   `make REV=a0 THREADS=7 eco` and the same for B0 found every stage up
   to the last round current and ran the SRAM measurement and the
   antenna round (1,460 s and 1,450 s);
2. commit 2cc1295 copied the views of that build, and `make signoff
   THREADS=7` on it, in a clone in the project's usual folder over the
   same build folder, built fill, the final database, GDS and views and
   ran every check, from 05:05 to 06:52. The kernel stopped B0's
   `signoff run` for memory 16 minutes in, while two runs of the stricter
   deck shared the machine (an earlier `make signoff` on 83bee64 had met
   the same stop and failed `rebuilt` on release 1.3's committed views,
   and was stopped); the rest of B0's checks in that `make signoff` ran.
   `make signoff-check-b0 THREADS=7 SIGNOFF_FLAGS=--record` on the same
   commit then ran B0's `signoff run` and checks again, from 05:36 to
   07:10 (its own clock report fails on the tree's spread, as on A0,
   which is the make error; its other checks passed), beside the A0 run
   and, from 06:41, a run of the stricter deck on release 1.3's A0 GDS;
3. `make antenna-strict` ran on each final GDS on commit 0886f1b, which
   changes only that target;
4. `signoff run signoff/satl_REV.toml --release -j 7` ran on each
   revision on commit a34dabf, which adds the record of step 2 and the
   pictures, in an output folder of its own, over the same build folder,
   from 07:08 to 07:40; `lock` passed 3 of 3 and `record` 18 of 18 on
   each. Their DRC leaves out the kit's extra rules on a release of over
   10,000 cells, which the runs of step 2 passed with all 862 rules. The
   release commit differs from a34dabf in documents and the pending list.

The verdicts of both revisions are listed in the following table.

| Revision | `make signoff` (`signoff run --record`) | `signoff run --release` | `make antenna-strict` |
|---|---|---|---|
| A0 | SIGNOFF PASS: 30 passed; N/A frozen, levels, faults, record | SIGNOFF PASS: 31 passed; N/A frozen, levels, faults (on a34dabf) | PASS: 8 markers, worst 200.5 (release 1.3: FAIL, 249.5) |
| B0 | SIGNOFF PASS: 31 passed; N/A levels, faults, record (run of its own) | SIGNOFF PASS: 32 passed; N/A levels, faults (on a34dabf) | PASS: 44 markers, worst 200.2 (release 1.3: FAIL, 238.8) |

`make signoff` and `make signoff-check-b0` exited with status 2, since
the clock reports fail on the tree's spread and the floorplan check fails
on A0's cells read in the B0 core, as in release 1.3; every other check
passed, B0's `signoff run` in the second (`runs/run_v.rst`, section 5).

Release 1.3's and release 1.4's figures are compared, A0 / B0, in the
following table. Release 1.4's sign-off figures come from the record runs
of step 2 (`runs/signoff.csv` and their reports), and the areas from the
floorplan check on the final DEF. The clock tree is release 1.3's, so
its figures at the tree checkpoint are those of the table of release 1.3.

| Figure | Release 1.3 (run U) | Release 1.4 (run V) |
|---|---|---|
| stricter antenna deck, worst ratio (limit 200, 220 may stand) | 249.5 / 238.8, at SRAM address inputs | 200.5 / 200.2, at standard-cell gates |
| diodes added by the antenna round | none | 11 / 6 |
| standard cells, floorplan check | 1,674,753 / 1,666,225 um2 | 1,674,813 / 1,666,258 um2 |
| utilization (core less macros) | 45.6% / 53.8% | 45.6% / 53.8% (target 54% for B0, met) |
| setup / hold at sign-off | +0.087 / +0.050, +0.176 / +0.051 ns | +0.087 / +0.050, +0.176 / +0.051 ns |
| workload power at sign-off, typical (clock network) | 117.70 (27.79) / 117.28 (27.87) mW | 117.70 (27.79) / 117.28 (27.87) mW |
| port register skew at sign-off, slow | 0.160 / 0.172 ns | 0.160 / 0.173 ns |
| clock slew at typical, sign-off | 112.6 / 108.8 ps | 112.6 / 108.8 ps |
| worst capacitance at sign-off | SRAM outputs at 62.52 / 56.01 fF of 64 fF | the same |
| worst slew at sign-off, slow | 0.512 / 0.592 ns of 0.595 ns | 0.511 / 0.592 ns of 0.595 ns |
| static IR drop, VDD / VSS | 0.082% / 0.091%, 0.086% / 0.107% | 0.082% / 0.091%, 0.086% / 0.107% |
| LVS, instances compared | 217,109 / 207,568 | 217,121 / 207,577 |
| views against flat timing | within 0.39 / 0.23 ps | within 0.88 / 0.23 ps |
| pins at the previous release's places | 34 of 991 | 991 of 991 |

What stays open in release 1.4 is listed in `signoff/pending`:

- the `clk` spread (both revisions), A0's `mcu_clk` spread (0.195 ns)
  and the tree buffers miss their targets, and B0 misses the insertion
  delay by 0.014 ns and the trims (321 against 258);
- the floorplan check reads A0's cells in the B0 core at 54.1%, over
  54%, while B0's own cells take 53.8% (b0_utilization);
- SRAM pins end within 10% of their limits (capacitance_margin), and B0
  keeps one clock buffer output at 0.28 pF, over the rounds' 0.27 pF
  and under the SDC's 0.3 pF;
- the recovery on the routed database is not written (recovery_routed);
- the logic cells exceed the 64,000 that the specification's limits give
  as the ceiling (cell_ceiling).

Also open, outside the pending list: the routing stage's own antenna
repair (`flow/detail_route.tcl`) still judges the SRAM inputs without
their inner metal, so a build from an empty folder routes them as
release 1.3 did and the antenna round repairs them afterwards; the model
could be applied there too, which would change detailed routing and was
not run. A commit after the release states this in the comment at the
head of that repair, in place of the claim that the SRAM pins need no
diodes of their own; it changes comments only, but since the stamps hash
each stage's input files, a build of it reruns detailed routing and every
later stage, which was not done. The antenna round's report of the nets before its repair
(`9_eco_antennas_before.rpt`) came out empty, so the nets are named from
the same check on run U's final DEFs (`runs/run_v.rst`). 957 of the 991
pins stand at other places than release 1.2's (none moved against
release 1.3), and `buffer_slew_drivers` in `flow/eco_final.tcl` repeats
the insertion loop of `buffer_weak_drivers`.

## Targets and measured results

The targets of the requirements and the locked limits are listed below
with the figures of release 1.4 (run V) and the check that gave them.
Sign-off figures come from the `signoff run signoff/satl_REV.toml
--record` runs of step 2 of release 1.4 (`runs/signoff.csv` and their
reports), clock figures from `make clock-report` on the tree checkpoint
with placement estimates (release 1.3's tree, which release 1.4 keeps),
and the project's scripts ran on the final databases within the same
`make signoff` runs. The figures of earlier releases are in their commits
and in `runs/run_l.rst`, `runs/run_q.rst`, `runs/run_t.rst` and
`runs/run_u.rst`.

| Target | Limit | A0, run V | B0, run V | State |
|---|---|---|---|---|
| setup, slow corner, 5% OCV, 0.2 ns uncertainty | WNS >= 0 at 7.142 ns | +0.087 ns | +0.176 ns | met |
| hold, every corner | >= 0 | +0.050 ns (fast) | +0.051 ns (fast) | met |
| flow and sign-off timing on one database | within 25 ps | setup and hold equal to the ps (antenna round +0.087 / +0.050 ns) | setup and hold equal to the ps (antenna round +0.176 / +0.051 ns) | met |
| port budgets: USB 3.2 ns, SATA 2.5 ns, channel 7.5 ns | SDC no easier | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 | the same | met |
| port register skew | 0.5 ns | 0.160 ns | 0.173 ns | met |
| clock skew (own target) | 150 ps | `clk` 0.308 ns, `mcu_clk` 0.195 ns | `clk` 0.301 ns, `mcu_clk` 0.097 ns | open |
| clock slew at typical, routed | 150 ps | 112.6 ps | 108.8 ps | met |
| clock slew at typical, tree checkpoint (own report) | 150 ps | 114 ps | 116 ps | met |
| slew, capacitance, fanout | Liberty and SDC | met; SRAM output at 62.52 of 64 fF, worst slew (SRAM data input) 0.511 of 0.595 ns | met; SRAM output at 56.01 of 64 fF, worst slew (SRAM data input) 0.592 of 0.595 ns, one clock buffer output at 0.28 pF after the last round | met; 10% margin open on SRAM pins and B0's clock buffer |
| SRAM clock lead | 0.5 to 0.8 ns | 0.590 to 0.743 ns (tree checkpoint) | 0.627 to 0.729 ns (tree checkpoint) | met |
| global route overflow | 0 | 0 | 0 | met |
| routing, antenna | clean | routing 6 of 6 (0 violations), antenna 1 of 1 | routing 6 of 6 (0 violations), antenna 1 of 1 | met |
| antenna ratio, kit's deck made stricter (`make antenna-strict`) | 200, up to 220 may stand | 200.5 at most (8 markers, none at an SRAM) | 200.2 at most (44 markers, none at an SRAM) | met |
| DRC, LVS | clean | DRC pass (862 rules), LVS 11 of 11 (217,121 instances) | DRC pass (862 rules), LVS 11 of 11 (207,577 instances) | met |
| RTL to layout (`rtl`), equivalence, gate simulation | pass | rtl 6 of 6, equiv 6 of 6, gatesim 24 of 24 | rtl 6 of 6, equiv 6 of 6, gatesim 24 of 24 | met |
| locked limits (`lock`) | equal to the specification's | 3 of 3 (record and `--release` runs) | 3 of 3 (record and `--release` runs) | met |
| B0 logic, ports and pin order against A0 | frozen | n/a | frozen 3 of 3, pin comparison 991 pins | met |
| static IR drop per rail | 3% (block target 1%) | 0.082% VDD, 0.091% VSS | 0.086% VDD, 0.107% VSS | met |
| power on the workload | 5% below release 1.0 (125.80 / 125.66 mW) | 117.70 mW at typical (-6.4%) | 117.28 mW at typical (-6.7%) | met |
| utilization in the B0 outline | 54% (floorplan settings) | A0's cells in the B0 core: 54.1% (45.6% of A0's own core less macros) | 53.8% (1,666,258 um2) | met on B0; the floorplan check fails on A0's reading (`b0_utilization`) |
| size, logic cells (buffers and ties aside) | about 32,000 planned; the specification's ceiling 64,000 | 66,774 | the same netlist | over the ceiling (`size` check passed against its own bar of 1.5 times 64,000) |
| tag-table entries per port, each drive's NCQ queue depth and the reset value of register 02h | 16 to 32, planned 32 | 16 | 16 | met |
| write cut-through (`bench_cut_through_cycles`) | <= 8 cycles | 8 | 8 | met, no margin |
| command rate (`bench_iu_interval_cycles`) | <= 2 cycles | 2 | 2 | met |
| sustained rate (`bench_min_sata_min_mbps`) | >= 600 MB/s | 600 at seeds 1 to 8 | 600 at seeds 1 to 8 | met |
| mutation check | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | the same | met |
| coverage | 90% of lines and branches | 98.71% lines, 98.35% branches | the same | met |
| scan shift, every chain | pass | 16 chains, 15,504 flip-flops, 127 s | 16 chains, 114 s | met |
| views against layout and flat timing | pass | models within 0.88 ps | within 0.23 ps | met |
| hand-off views equal the build (`rebuilt`) | 5 of 5 | 5 of 5 | 5 of 5 | met |
| four-state reset run | no unknown control output | pass (RTL, in `make signoff` and CI) | the same RTL | met |

The block is one flat level, so its timing is flat and no partition budget
applies. Two mutants survive: survivor 19, `~write` stuck at 1 in a bank
wrapper, asks the macro for a read on every write, whose write-through
data the segment buffer registers but never uses, which was shown by
hashing every output in every cycle of all runs with and without it;
survivor 10 is described in the section on the RTL repairs. The bench
drives `test_mode` and checks the exact reset release in both modes.
Workload seed 13 gives 599 MB/s; only seeds 1 to 8 are bench runs.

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
passed in 2,183 s on commit a34dabf, at the lowest priority beside the two
`--release` runs of release 1.4 (102 pytest cases passed, one skipped);
the commits after it change documents, the pending list and comments of
`flow/detail_route.tcl`, a stage that CI does not run. One pytest case is skipped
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
| `make finish` | detailed route, three rounds of repair on the routed database at sign-off's corners, the clock round (its geometric rule; with `CLOCK_TREE=levels` also release 1.0's named edits), the last round (a buffer beside each weak driver of a long net on a failing path and beside each logic output over its slew limit, SRAM inputs over their slew limit, sizing, pin swaps, hold) and the antenna round (SRAM inputs judged with the macros' inner metal, measured from the kit's GDS), fill, final database, GDS and views |
| `make views` | hand-off views in `build/REV/views` (integration datasheet, section 8) |
| `make check-views` | abstract, pin file and timing models against the final DEF and flat timing at each corner |
| `make place-image`, `final-image` | placed and routed pictures in `runs/` |
| `make scan-shift`, `compare-pins`, `path-shares` | scan shift simulation of every chain; A0 to B0 pin comparison; worst paths split into logic and wire |
| `make antenna-strict` | the kit's antenna deck made stricter (a diode or driver counts only at the layers that join it) on `build/REV/11_final.gds`, failing on a ratio over 1.1 times a rule's limit; about 35 minutes a layout, outside `make signoff` and CI |
| `make signoff` | A0 and B0 from a clean checkout to GDS and views, side by side once A0 is placed (logs in `build/signoff-logs/`), then on each `signoff run --record`, the clock report, the scan shift, path shares, views check and floorplan check, then the pin comparison and the four-state reset run; `make signoff REV=a0` judges A0 alone |

Release 1.0's named clock edits, `flow/eco_clock_a0.tcl` and
`flow/eco_clock_b0.tcl`, stay in the tree outside the default build and
CI. They name cells and nets of release 1.0's tree and run at commit
ac99a4f (release 1.0), where that tree is the default, or with
`CLOCK_TREE=levels` at commit bd74806 (release 1.1, the same netlist);
whether their names still
match a tree built on the repaired RTL was not checked.

Runs repeat exactly only at a fixed thread count. The Makefile's default
is `THREADS=7`, so that A0 and B0 can run side by side on 15 cores, and
every figure of runs H, J, K, L, M, O, P, Q, S, T, U and V comes from it. Earlier records name their own count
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
