=====================================================================
A0 and B0 run T: the repaired RTL to sign-off, release 1.2
=====================================================================

1. Run
======

Run T finished the layout of the repaired RTL (commit 91260ab,
``runs/rtl_repairs.rst``) that run S (``runs/run_s.rst``) had taken to
detailed routing, and signed both revisions off. It ran in run S's clone
and build folder (under /var/cache), at seven threads a stage, with the
flow of the commits below. The stamps hash each stage's inputs, and no
input of synthesis, placement, the tree, the route repair, global or
detailed routing changed after 91260ab, so ``make`` found those stages of
both revisions current and started at the first routed round; their
checkpoints and figures are run S's.

The routed rounds changed in four commits, each on the cause read in
the stage logs before it:

- f944781: the rounds' global routing keeps 15% of Metal2 and nothing of
  the upper layers, in place of the first route's reductions, and each
  round writes how many rerouted nets have a guide box more than 200 um
  beyond their pins (section 2);
- 6514c00: the last round puts a buffer beside each weak driver of a long
  net on a path within the setup margin (section 4);
- e06078a: the last round sizes up the driver of each SRAM input over its
  slew limit, or buffers the pin (section 4).
- 4f0b7a6: the last round's incremental global route accepts congestion
  (section 4).

From 10:48, ``make -k -j2 -Otarget THREADS=7 signoff-build-a0
signoff-build-b0`` on f944781 ran the three rounds and the clock round of
both revisions. B0's last round was stopped for 6514c00 and both last
rounds for e06078a, and the same command on e06078a ran them again from
13:21. B0's last round and final stages ended at 13:42. A0's last round
stopped in its incremental global route (section 4), and the command on
commit 4f0b7a6 ran it again from 13:44; it ended, with A0's final stages,
at 14:05. The same command ran B0's last round again under 4f0b7a6, since
its script had changed, and that round wrote a checkpoint equal by content
to the one before, so B0's final stages were not redone. Commit f1a31e2
then copied both revisions' views into ``views/``, and ``make signoff
THREADS=7`` on f1a31e2 found every stage current and ran the checks from
14:08 (section 5).

2. Cause of run S's first round on A0
=====================================

Run S's first round on A0 ended at -3.849 ns, against +0.062 ns on the
round's own estimates. Its worst nets had been routed far around their
pins: ``net49807``, a net of five pins within 640 um by 53 um above the
middle SRAM pair, had 4,322 um of wire (0.96 pF at the slow corner), and
its global route ran north to the top macro row, west around its end,
along its north edge and back. Sixty-eight nets were over 0.5 pF after
the round, none before it.

On a routed database the global router counts the detailed wires as
obstructions. A global route of run S's ``9_detail_route.odb`` with the
flow's layer reductions found 526,704 resources on Metal2 and 626,140 on
Metal3, against 1,023,525 and 1,224,630 on the unrouted database of the
global route stage, and then took the reductions off what the wires left:
59.6% of Metal2 and 39.5% of Metal3, to 212,953 and 379,102. The
reductions, which hold back tracks for the detailed router on a first
route, so came off a second time. The rounds' incremental route of the
changed nets then found the channels between the macro rows full and
sent nets around the macros.

Commit f944781 makes the rounds route with 15% of Metal2 held back and
none of the upper layers. The detour count is the half-perimeter of a
net's guide boxes less that of its pins (cell centres), in the following
table.

=====================================================  =========  ==============
Guides (A0)                                            over 200   over 1,000 um
=====================================================  =========  ==============
run S, detailed routing, every net                     207        0
run S, after the first round, every net                563        71
run T, first round, the 3,314 rerouted nets            243        0
=====================================================  =========  ==============

Run T's worst first-round detour on A0 is 706 um (``net50063``), against
560 um on the first route, where a net runs around a macro. The first
round then ended at -0.124 ns on A0, where run S ended at -3.849 ns and
release 1.1 at -0.419 ns (run Q).

3. Routed rounds
================

The rounds' logs read the figures of the following table on the
extracted routes of each round (setup WNS / TNS at the slow corner and
hold WNS at the worse corner in ns; pins over the slew limit and over
0.27 pF), with the stage time of each round's ``.time`` file.

==================  ====================================  ====================================
Round               A0                                    B0
==================  ====================================  ====================================
one, before         -0.803 / -3.829, -0.032; 50 / 442     -0.507 / -5.702, -0.024; 51 / 390
one                 -0.124 / -0.844, +0.017; 2 / 99       -0.463 / -5.670, +0.000; 2 / 88
two                 +0.074 / 0.000, +0.017; 2 / 7         -0.204 / -0.204, +0.049; 0 / 3
three               +0.076 / 0.000, +0.017; 2 / 0         -0.070 / -0.070, +0.050; 0 / 1
clock round         +0.076 / 0.000, +0.017; 2 / 0         -0.070 / -0.070, +0.050; 0 / 1
last, before        +0.076 / 0.000, +0.017; 2 / 0         -0.070 / -0.070, +0.050; 0 / 1
last                +0.076 / 0.000, +0.017; 0 / 0         +0.097 / 0.000, +0.050; 0 / 0
rerouted nets       3,314, 634, 152, 0, 13                3,109, 527, 113, 0, 8
round times (s)     4,265, 1,770, 1,695, 779, 1,048       2,878, 1,913, 1,655, 807, 1,069
==================  ====================================  ====================================

The clock round moved no clock pin on either revision. The first round of
A0 left one net with an antenna violation after its four antenna rounds;
the second round's check found none.

4. The last round
=================

B0's second and third rounds left one path 0.204 and 0.070 ns short, to
``u_port0.u_segbuf.g_stage[3].address[3]``. On it ``_147129_``, an
``sg13g2_a22oi_1`` (the kit has no larger size), drove 0.154 pF over 545
um to ``place25900``, the buffer beside the register, at 1.98 ns of slew
and 1.55 ns of the path. Each round's repair timed the changed nets of the
path from placement and read +0.097 ns, since a long net extracts at
about 1.4 times its estimate. Commit 6514c00 makes the last round read
the paths within the setup margin on the extracted parasitics and put an
``sg13g2_buf_4`` beside each driver over 1.0 ns of slew that is not
itself a buffer. On B0 it buffered ``_147129_`` alone, and the next worst
path read +0.010 ns.

A0 kept two SRAM data inputs over their 0.595 ns slew limit through all
three rounds, ``u_port0.u_segbuf.u_bank2.u_sram/A_DIN[26]`` at 0.61 ns and
``A_DIN[24]`` at 0.60 ns, each driven by an ``sg13g2_a21oi_1`` about 90 um
away at 0.45 ns of output slew; the rounds' design repair left them.
Commit e06078a makes the last round size up the driver of each macro input
over its limit on the extracted parasitics, or buffer the pin where the
kit has no larger size. On the third round's extraction, sizing both
drivers to ``sg13g2_a21oi_2`` left no pin over its limit.

On A0 the last round then stopped in the incremental global route of its
13 changed nets, among them the two SRAM input nets (GRT-0116: global
routing finished with congestion), where the routed wires fill the pins'
gcells. Commit 4f0b7a6 lets the last round's incremental route accept
congestion (the earlier rounds keep the strict route) and leaves it to the
detailed router. A0's round then routed with a congestion warning and
ended with no routing violation and no antenna violation, and neither
revision has a pin over the slew limit or over 0.27 pF on the round's own
extraction. A0's hold stayed at +0.017 ns from the first round on, below
the rounds' 0.05 ns margin; the rounds did not say which endpoint.

5. Sign-off
===========

``make signoff THREADS=7`` on commit f1a31e2 ran from 14:07 to 15:22.
It found every stage of both revisions current and ran the checks of both
side by side, with ``signoff run --record``. A CI rehearsal of the same
commit ran beside it (a clean clone, ``.ci/run`` at the lowest priority).
At 14:26 the kernel ended B0's sign-off run for want of memory (out of
memory: python3, 9.7 GB resident), with its DRC unfinished; the CI
rehearsal was stopped, and ``signoff run signoff/satl_b0.toml -j 7
--record`` ran again alone on the same commit and build from 14:27. The
rest of ``make signoff`` (B0's clock report, scan shift, path shares,
views and floorplan checks, the pin comparison and the four-state reset
run) ran within it.

- A0: SIGNOFF PASS, 30 passed; not applicable: frozen, levels, faults,
  record (DRC 3,884 s, the longest check).
- B0, the run of its own from 14:27 to 15:38: SIGNOFF PASS, 31 passed;
  not applicable: levels, faults, record (DRC 3,871 s).

``make signoff`` ended with exit status 2 (make's status for a failed
recipe), for the following reasons:

- B0's first sign-off run, which the kernel ended;
- the own clock reports, which fail on the spread: ``clk`` 0.384 ns (A0)
  and 0.284 ns (B0), ``mcu_clk`` 0.122 and 0.152 ns, against 150 ps, at
  the slow corner on the tree checkpoint;
- the floorplan checks of both revisions on B0's utilization: B0's cells
  take 1,679,717 um2, 54.2% of its core less macros, and A0's 1,688,049
  um2 would take 54.5% of it, against the 54% target. The pending row
  ``b0_utilization`` lists it; a row that the floorplan check reads would
  also fail that check at placement in ``make test``, where utilization
  passes (51.0% and 50.8%).

Every other check of ``make signoff`` passed: the scan shift (16 chains,
15,488 flip-flops, 84 s on A0 and 105 s on B0), the views checks (38 of 38
on each, models within 0.50 ps (A0) and 0.30 ps (B0) of flat
timing), the pin comparison (991 pins, no finding) and the four-state
reset run (``tests/test_xcheck.py``, 2 passed). The sign-off figures of
the record runs are in ``runs/signoff.csv`` and in the README's tables; the following table gives
the main ones.

==================================  ===========================  ===========================
Figure (sign-off)                   A0                           B0
==================================  ===========================  ===========================
setup, slow / hold, fast            +0.076 / +0.017 ns           +0.097 / +0.050 ns
port register skew, slow            0.170 ns                     0.168 ns
clock slew, typical                 115.2 ps                     114.9 ps
worst capacitance                   61.57 fF (SRAM output)       62.06 fF (SRAM output)
worst slew, slow                    0.5756 ns (SRAM input)       0.5836 ns (SRAM input)
workload power, typical             118.70 mW (clock 28.33)      118.31 mW (clock 28.37)
static IR drop, VDD / VSS           0.076% / 0.078%              0.089% / 0.120%
LVS                                 11 of 11, 219,098 instances  11 of 11, 209,317 instances
cell area                           1,688,049 um2                1,679,717 um2
==================================  ===========================  ===========================

``signoff run signoff/satl_REV.toml --release -j 7`` then ran on each
revision in a folder of its own: A0's from 15:15 on commit f4cc254, which
adds A0's record, and B0's from 15:39 on commit c3124cf, which adds B0's
record, the pending rows and the release's documents. A0 gave SIGNOFF PASS
with 31 passed (not applicable: frozen, levels, faults; record 18 of 18,
DRC 1,025 s), and B0 gave SIGNOFF PASS with 32 passed (not applicable:
levels, faults; record 18 of 18, DRC 1,173 s). The release runs leave out
the kit's extra DRC rules on a design of over 10,000 cells, which the
record runs passed with all 862 rules.

6. What failed or went unchecked
================================

- The command response of the wrong length (``mcu_length``) is not
  repaired (``runs/rtl_repairs.rst``, section 2).
- 962 of the 991 pins moved against release 1.1 (up to 473 um along
  their edges). The flow places pins by the placement of their logic and
  has no step that holds a release's pin places from its pin file.
- B0 is over its 54% utilization target (1,679,717 um2, 54.2%), and no
  recovery runs on the routed database.
- The clock tree by region was built again on the repaired netlist and
  not tuned for it: A0's ``clk`` spread grew from 0.278 to 0.384 ns and
  its latest register from 2.835 to 3.022 ns; the trims and tree buffers
  grew on both revisions.
- A0's hold ends at +0.017 ns at the fast corner, under the rounds' own
  0.05 ns margin, from the first round on; the endpoint was not read.
- SRAM pins end within 10% of their limits: the worst slews are SRAM
  data inputs at 0.5756 (A0) and 0.5836 ns (B0) of 0.5952 ns, and the
  worst capacitances SRAM outputs at 61.57 and 62.06 fF of 64 fF.
- The stages up to detailed routing are run S's (equal inputs by hash);
  no build of release 1.2 ran from an empty folder in one go.
- ``duplicates`` finds that the last round's parse of slew violators
  repeats that of capacitance violators in ``flow/eco_lib.tcl``; one
  procedure there would serve both, but a change to that file reruns every
  routed round, and it was left for the next flow change.
- The congestion that the last round's incremental route accepted on A0
  was not mapped; the detailed router ended with no violation.
- The first CI rehearsal, of f1a31e2, was stopped at 1,128 s (section
  5). A second one, of commit c3124cf (a clean clone, an empty HOME,
  ``.ci/run`` at the lowest priority beside B0's release run), passed:
  exit status 0 in 1,130 s. The commits after it change documents and the
  pending rows' text only.

