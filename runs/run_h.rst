==================================================
A0 and B0 run H
==================================================

1. Run
======

Run H rebuilt A0 and then B0 from a clean clone of the repository with
``make REV=a0 THREADS=7 finish clock-report`` and ``make REV=b0 THREADS=7
finish clock-report``, on the frozen RTL of commit 6009e59. B0 started once
A0's global placement was written, and both ran side by side at seven
threads, so that every stage of both revisions ran at one thread count.
The clone was at commit 13a41de at the start. It was brought forward
before each stage that a later commit changed ran (final database, views,
routed repair), and once at the end, when make reran only the stages whose
inputs had changed. The routed repair of A0 was stopped ten minutes in and
started again on commit b8d27cc (section 3).

2. Estimates against extraction
===============================

Repair on the routed database of run G left 246 pins over the 0.3 pF
capacitance limit at sign-off's slow corner, nearly all buffers made by
repair at placement and global route (``wire*``, ``place*``) that drive
0.40 to 0.44 pF of routed wire. The worst, ``wire25567``, is an
``sg13g2_buf_8`` driving one load 1,431 um away. Repair had sized these
nets on the placement estimate, which uses the platform's wire figure of
0.173 fF/um, while the extraction read 0.27 fF/um for that net.

``scripts/wire_cap_fit.tcl`` compared the placement estimate with the
nominal extraction on 4,663 nets of the repaired database of G (round
two). Its output is listed below.

::

  wire_cap_fit: signal     0 to    50 um   858 nets  median 1.106  p10 0.732  p90 1.452
  wire_cap_fit: signal    50 to   150 um   311 nets  median 1.140  p10 0.936  p90 1.338
  wire_cap_fit: signal   150 to   400 um  2110 nets  median 1.089  p10 0.867  p90 1.298
  wire_cap_fit: signal   400 to   800 um   737 nets  median 1.102  p10 0.877  p90 1.694
  wire_cap_fit: signal   800 to 99999 um   401 nets  median 1.161  p10 0.860  p90 1.381
  wire_cap_fit: clock  246 nets  median 1.148

The estimate is 10% low for signal nets and 15% low for clock nets in every
length class, and sign-off reads a further 12% at its slow corner. Every
stage now takes the platform's wire and layer capacitance times the fit
(1.10 signal, 1.15 clock) times the corner's extraction scale (1.12 slow,
0.88 fast), set for each corner of a session (``set_corner_wire_rc`` in
``flow/load.tcl``). The clock tree's own estimate takes the same factors.

The clock tree's leaves may now reach 400 um from their buffer, against
800 um before, since one register of G3 read 167.5 ps of clock slew at the
typical corner at the end of an 800 um leaf.

3. Long nets on the routed database
===================================

After detailed routing of run H, 137 pins were still over the capacitance
limit (82 ``wire*`` and 55 ``place*`` buffers at 0.30 to 0.40 pF). They
drive two- and three-pin nets of 1.1 to 1.3 mm along the channels between
the macro rows, which extract at 0.30 fF/um at the slow corner, 1.4 times
even the fitted estimate. Repair on the routed database estimates a net
that it changes from placement, so it saw these within its 10% margin and
left them. The routed repair now also buffers every net longer than 800 um
(``-max_wire_length``), which at 0.30 fF/um keeps a net under 0.27 pF with
its pins. In the first round on A0 that found 1,020 long wires and
inserted 1,039 buffers, and 3,007 nets were routed again.

4. Figures
==========

The main figures of each stage are listed in the following table with run
G's at the same stage. Timing is the flow's own at the slow corner (setup)
and the worse of both corners (hold), with placement estimates up to the
tree, global-route estimates at global route and the extracted parasitics
of sign-off's corners from detailed routing on.

========================  ================  ================  ================  ================
Stage                     A0 G              A0 H              B0 G              B0 H
========================  ================  ================  ================  ================
tree, after repair        -0.03 / +0.02     -1.08 / +0.02     0.00 / +0.01      -0.05 / +0.02
hold buffers at the tree  319               183               140               109
global route              -0.33 / +0.01     -0.26 / -0.14     -0.39 / -0.08     -0.08 / -0.02
global route TNS          -5.36             -3.68             -3.94             -0.16
routed, before repair     -1.389 / -0.010   -0.247 / -0.098   n/a               -0.377 / -0.055
routed TNS                -132.4            -0.418            n/a               -8.945
routed, capacitance pins  271               183               n/a               144
repair round 1            -0.365 / -0.106   -0.105 / -0.349   -0.508 / +0.000   -0.182 / +0.014
repair round 2            -0.087 / -0.006   -0.151 / -0.071   n/a               -0.077 / +0.018
capacitance pins, final   246               40                282               40
detailed route            2,989 s           5,507 s           n/a               5,180 s
routed repair             2,071 s a round   4,399 + 845 s       n/a               3,065 + 1,661 s
standard cells (mm2)      1.622             1.665             1.622             1.671
========================  ================  ================  ================  ================

Setup and hold are given as setup / hold in ns. The tree stage's -1.08 ns
on A0 H is a single endpoint (``u_port1.u_sata.ended_no_drive``, TNS
-1.32 ns, the next -0.045 ns), which the repair at global route recovered. Run G's A0 ran at eight
threads and its B0 at six, so the detailed route times are not comparable,
and run H's two revisions routed side by side on 15 cores.

5. Repair rounds
================

The fit moved most of the routed misses upstream. Before repair on the
routed database, A0 read -0.247 ns of setup with a TNS of -0.418 ns, where
run G read -1.389 ns and -132.4 ns, and 183 capacitance pins against 271.
The repair rounds then did not converge as far as in G. A0's first round
left -0.105 ns of setup and -0.349 ns of hold, and its second round, which
routed 577 nets again and moved new cells up to 195 um in legalization,
left -0.151 ns and -0.071 ns. B0 went from -0.377 ns to -0.182 ns and
-0.077 ns, with hold met.

The worst setup paths are logic. A0's is ``u_port1.u_sata.sactive[11]``
to ``u_port1.u_segbuf.drive_none[0]``, 19 cells, 6.319 ns of logic and
0.067 ns of wire (``make path-shares``). On B0's worst path an
``sg13g2_o21ai_1`` drives 104 fF of a net that the second round routed
again, at 1.57 ns of slew.

A0's hold miss and its port skew miss have one cause. The routed repair
splits a clock leaf net whose pins read over 0.20 ns of slew at the slow
corner and hangs each half on a new buffer, and it did so in both rounds
for the leaf of ``clock_clk_1915``. The registers behind it are clocked
through two extra buffer levels (0.315 and 0.242 ns at the slow corner),
so ``u_ingress.u_dout_buffer.g_input_side.tail_data[104]`` is clocked
0.713 ns after the mean of the port registers, and the scan path from
``u_port1.u_segbuf.skid_data[0][34]`` to ``u_port0.u_segbuf.skid_data[1][39]``
misses hold by 0.071 ns at the fast corner. A split that drives both halves
from the parent level, or one split at most per leaf, would avoid this; it
was not made in this run.

The capacitance pins left on both revisions (40 each at the slow corner)
are buffers on nets of 3 to 6 pins whose routes the router detoured in the
channels between the macro rows, which extract at up to three times their
estimate (``wire39879`` of B0: three pins within 132 x 465 um, 407 fF).
Repair on the routed database reads the estimate for the nets it changes,
so it does not see them.

6. Clock trees
==============

The trees of run H are listed in the following table with run G's. Figures
are the clock report's at the slow corner on the tree checkpoint.

=====================  ================  ================  ================
Figure                 A0 G              A0 H              B0 H
=====================  ================  ================  ================
``clk`` mean latency   2.654 ns          2.885 ns          2.834 ns
``clk`` spread         0.259 ns          0.328 ns          0.308 ns
``mcu_clk`` spread     0.111 ns          0.089 ns          0.158 ns
SRAM lead              0.611 to 0.758    0.617 to 0.755    0.562 to 0.754
buffers and trims      2,385 and 543     2,426 and 497     2,433 and 519
=====================  ================  ================  ================

The fitted wire capacitance raised the insertion delay by 0.23 ns and the
spread with it, and the shorter leaves left the clock slew limit met on A0
at every pin. One pin of B0, ``u_port0.u_sata.pending[3]``, reads 272.7 ps
at the typical corner, the same pin as in B0 run G (222.5 ps); its cause
was not found in this run.

7. Sign-off
===========

``signoff run signoff/satl_a0.toml --record -j 4`` on A0 of run H ended
SIGNOFF OPEN: 26 checks passed and slack, clocks and electrical are open on
the pending list. The passed checks include DRC (3 of 3, the kit's deck and
its extra rules, 3,838 s), LVS (11 of 11), equiv, rtl (6 of 6), gatesim (24
of 24, with the workload at 600 MB/s on the final netlist at seeds 1 to 8),
ir (0.104% on VDD, 0.109% on VSS), power (126.1 mW on the workload at
typical), mutants (28 of 30, 20 of 20), coverage (98.50% of lines, 98.19%
of branches), rebuilt (5 of 5) and goals (6 of 6). ``signoff run
signoff/satl_a0.toml --release -j 3`` on the same database ended SIGNOFF
FAIL, on slack, clocks and electrical and on the record check, since it ran
before the normal run had written run H's figures to ``runs/signoff.csv``.
Its DRC ran the kit's main deck only (590 rules), as a release run does
above 10,000 cells.

On B0, ``signoff run signoff/satl_b0.toml --release -j 5`` ended SIGNOFF
FAIL with 27 checks passed, among them frozen (3 of 3), equiv, rtl, DRC (the
kit's main deck, 590 rules), LVS (11 of 11), gatesim (24 of 24, the
workload at 600 MB/s on B0's final netlist), ir (0.100% on VDD, 0.103% on
VSS), power (125.7 mW) and mutants (28 of 30, 20 of 20), and it failed
slack, clocks and electrical (all on the pending list) and the record check,
since no B0 figures were recorded when it ran. The normal run
(``--record -j 6``) ended SIGNOFF OPEN: 27 checks passed, DRC with the
kit's extra rules among them (3,576 s), and slack, clocks and electrical
are open on the pending list.

The first B0 runs of both kinds, started beside the two A0 runs, were
stopped by the kernel's out-of-memory killer 10 and 14 minutes in. They were
started again once A0's runs had passed their largest steps.

8. Not done
===========

- ``make signoff`` was not run as one command. Its stages ran in the clone
  as described in section 1, and the clone was brought forward between
  stages.
- A third round of routed repair and a better clock split were not run.
- The chained clock split, the detoured nets and the pin of B0 at 272.7 ps
  are listed in ``signoff/pending``.
