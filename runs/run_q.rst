=====================================================================
A0 and B0 run Q: make signoff, release 1.1
=====================================================================

1. Run
======

Run Q built both revisions from an empty build folder in a fresh clone of
the repository at seven threads a stage, with the build folder outside the
clone. The clone started on commit 0b66fea, which differs from run P's
commit 55828fa (``runs/run_p.rst``) in the routed rounds by commit
abbdf9e only: each round removes chains of four or more setup buffers,
each driving only the next within 50 um, before it makes its global
routes (``remove_buffer_chains``, ``flow/eco_lib.tcl``). The other commits
between them change the pending list and documents, which no stage reads.

As in run L (``runs/run_l.rst``), the build half and the checks ran as two
``make`` calls in the same clone, since a release commits the views that
its own build writes and sign-off's ``rebuilt`` check compares them:

1. from 13:50, ``make REV=a0 THREADS=7 global_place`` and then ``make -k
   -j2 -Otarget THREADS=7 signoff-build-a0 signoff-build-b0``, the build
   half of ``make signoff``; a first ``make signoff THREADS=7`` had been
   started at 13:48 and was stopped in A0's global placement for this, so
   synthesis, floorplan, scan and the grid of A0 come from that call;
2. commit f8cbbc1 copied ``build/a0/views`` and ``build/b0/views``
   into ``views/`` and changed nothing else that a stage reads;
3. from 17:41, ``make signoff THREADS=7`` on that commit found every
   stage of both revisions current (the stamps hash their inputs) and ran
   the checks, with ``signoff run --record``.

``signoff run signoff/satl_REV.toml --release -j 7`` then ran on each
revision from 18:54, side by side in folders of their own, on commit
119e4a3, which adds ``runs/signoff.csv`` as step 3 recorded it and rows of
the pending list that no check reads. Both gave SIGNOFF PASS: A0 with 31
passed (not applicable: frozen, levels, faults), B0 with 32 passed (not
applicable: levels, faults). The ``record`` check passed 18 of 18 on
each, and DRC took 1,091 s (A0) and 1,197 s (B0); its release run leaves
out the kit's extra rules on a design of over 10,000 cells, which the run
of step 3 passed with all 862 rules.

2. Up to detailed routing
=========================

By SHA-256, A0's ``1_synth.v``, both revisions' ``5_global_place.odb``,
``7_cts.odb``, ``8_repair.odb`` and ``9_detail_route.odb`` equal run P's,
so the tree, route repair and detailed routing figures are run P's (and
the tree's are runs N7's and O's). A0's ``1_synth.v`` and both
``5_global_place.odb`` also equal run M's (release 1.0 rebuilt from its
commit, ``runs/run_n.rst``). Detailed routing took 3,734 s (A0) and
3,969 s (B0); the machine was less loaded than in run P (4,505 and 4,840
s).

3. Routed repair rounds
=======================

The rounds' logs read the figures of the following table on the extracted
routes of each round (setup WNS / TNS at the slow corner and hold WNS at
the worse corner in ns; pins over the slew limit and over 0.27 pF), with
the stage time of each round's ``.time`` file.

==================  ================================  ================================
Round               A0                                B0
==================  ================================  ================================
one, before         -0.394 / -3.183, -0.026; 2 / 321  -0.177 / -0.846, -0.000; 0 / 294
one                 -0.419 / -0.423, +0.032; 1 / 69   -0.494 / -22.615, +0.040; 0 / 82
two                 -0.300 / -0.300, +0.049; 0 / 8    +0.043 / 0.000, +0.049; 0 / 6
three               +0.086 / 0.000, +0.050; 0 / 3     +0.110 / 0.000, +0.051; 0 / 1
clock round         +0.086 / 0.000, +0.050; 0 / 3     +0.110 / 0.000, +0.051; 0 / 1
last                +0.086 / 0.000, +0.050; 0 / 0     +0.109 / 0.000, +0.050; 0 / 0
round times (s)     2,465, 1,683, 1,484, 671, 884     3,636, 1,521, 996, 683, 1,495
==================  ================================  ================================

The first two rounds repeat run P's exactly (no chain of four or more on
their inputs). The third round found the one chain that run P kept, the
33 ``sg13g2_buf_1`` on the path to ``u_port1.u_sata.ended_no_drive``
(``eco: 1 buffer chains of 4 or more, 33 buffers removed``), and took A0
from -0.300 to +0.086 ns, the figure that the hand trial on run P's
second-round output had given for the last round. No B0 round found a chain, and B0's rounds made the same
databases as run P's: its first round's checkpoint and its final database
and GDS equal run P's by SHA-256, so B0's sign-off figures repeat run P's.
After the last round neither revision has a pin over the slew limit or
over 0.27 pF on the round's own extraction at the slow corner. A0's final
stages (fill, final database, GDS, views) took 262 s, B0's 275 s; A0's views
were written at 17:14 and B0's at 17:39, 3 h 49 min after the build
half began.

4. Sign-off
===========

``make signoff`` ran from 17:41 to 18:52 and ended with exit status 2
(make's status for a failed recipe). ``signoff run --record`` within it
gave:

- A0: SIGNOFF PASS, 30 passed; not applicable: frozen, levels, faults,
  record (DRC 3,841 s, the longest check);
- B0: SIGNOFF PASS, 31 passed; not applicable: levels, faults, record
  (DRC 4,025 s);

and wrote ``runs/signoff.csv`` (commit 119e4a3). Every check passed on
both, among them ``rebuilt`` (5 of 5: the committed views equal the
built ones), ``frozen`` on B0 (logic, ports and pin order: 0 changes),
lvs (11 of 11), drc (862 rules, density not checked), gatesim (24 of 24),
mutants (29 of 30 and 20 of 20; the known survivor in the bank wrapper)
and coverage (98.50% of lines, 98.29% of branches).

The figures of ``report.json`` of each revision are listed in the
following table.

==============================  ===============================  ===============================
Figure                          A0                               B0
==============================  ===============================  ===============================
setup, slow                     +0.08585 ns                      +0.10938 ns
hold, fast                      +0.05047 ns                      +0.05050 ns
workload power, typical         115.35 mW (-8.3%)                114.99 mW (-8.5%)
clock network, sequential       27.17 mW, 63.59 mW               27.13 mW, 63.51 mW
clock slew, typical             111.3 ps                         108.3 ps
port register skew, slow        0.131 ns                         0.178 ns
worst capacitance               SRAM A_DOUT[41] 62.36 fF         SRAM A_DOUT[62] 59.04 fF
worst slew, slow                SRAM A_DIN[26] 0.477 of 0.595    SRAM A_ADDR[2] 0.539 of 0.595
                                ns                               ns
static IR drop, VDD / VSS       0.086% / 0.127%                  0.099% / 0.178%
cell area                       1,643,318 um2 (44.7%)            1,638,044 um2 (52.9%)
LVS instances                   217,593                          208,421
==============================  ===============================  ===============================

The percentages of power are against release 1.0's figures of run M
(125.80 and 125.66 mW), and those of area are the floorplan check's on
the final DEF. The flow's last round read setup and hold within a
picosecond of these. B0's worst slew stands within 10% of its limit, which the pending
list gives with the capacitance margin.

The project's own checks in the same call:

- the clock report failed on both revisions, on the tree's targets that
  ``signoff/pending`` lists (``clk`` spread 0.278 and 0.301 ns against
  150 ps; on B0 also ``mcu_clk`` at 0.204 ns), so ``make signoff`` exits
  2 as the README says;
- the scan shift passed on both (16 chains, 15,229 flip-flops; 61 s and
  60 s);
- the views check passed 38 of 38 items on each, models within 0.33 ps
  (A0) and 0.27 ps (B0) of flat timing;
- the floorplan check passed on both (0 failed), the pin comparison
  passed on 991 pins, and the four-state reset run passed (2 tests);
- the worst paths' shares (``path-shares``) were printed for both.

A0's ``signoff run --only slack,clocks,electrical,power -j 4`` in a folder
of its own, from 17:16 while B0 was still building, had given the same
figures (SIGNOFF PARTIAL, 4 passed).

``runs/a0_route.png`` and ``runs/b0_route.png`` are drawn from run Q's
final GDS files by ``scripts/layout_image.py``, as ``make final-image``
runs it. B0's GDS equals run P's by SHA-256, and so does its picture.

The build folder is kept outside the repository.

