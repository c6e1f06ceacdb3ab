=========================================================
A0 and B0 run I: routed repair without added clock levels
=========================================================

1. Run
======

Run I repeated the routed repair of run H on run H's detailed routes. A
clone of the repository at commit 459332d was given a build folder whose
stages up to detailed routing are run H's (the same files, linked), and
``make REV=a0 THREADS=7 finish`` and ``make REV=b0 THREADS=7 finish`` ran
side by side. Make found every stage up to detailed routing unchanged and
ran the routed repair (``eco``, ``eco2``), fill, final database, GDS and
views again, since only ``flow/eco.tcl`` had changed.

2. Causes found in run H
========================

The clock split of run H put a buffer in front of each half of a net whose
clock pins read over 0.20 ns of slew at the slow corner. The nets it chose
were not leaves: ``clock_clk_1915``, ``clock_clk_2312`` and four others on
A0 are trunk nets of the tree that drive clock gates, SRAM clock pins and
lower tree buffers as well as registers, so each split put one more buffer
level (about 0.25 ns at the slow corner) in front of a whole subtree, and
the second round split the nets below the first round's buffers again. On
A0 the registers behind two such levels were clocked 0.54 ns after their
neighbours (hold -0.071 ns, port register 0.713 ns from the mean). On B0
the second round's buffer ``clock_split_0_140571`` was placed at the centre
of four loads that spanned 375 um, and ``u_port0.u_sata.pending[3]`` at the
far end read 272.7 ps at the typical corner. The same pin launched B0's
worst setup path.

The capacitance pins left after run H's second round were on nets that the
router had detoured. ``repair_design`` reads their extracted load through
the timer, but buffers a net along its Steiner estimate, by which these
nets are within the limit: the second round of A0 found 46 such pins before
repair and left 40.

3. Changes (commit 459332d)
===========================

- A clock net over the slew limit is parted in two groups of loads by
  location (two-means). Its driver moves to the centre of one group, and a
  copy of the driver, fed by the same parent net, is placed at the centre of
  the other, so that no register gets a buffer level more. The copies are
  legalized and then routed by the global route that the routed repair
  makes anyway. A net whose parent already drives eight loads, or that
  clocks an SRAM, is left and reported (section 5).
- After ``repair_design``, each driver that is still over the capacitance
  limit on extracted parasitics gets a buffer at the centre of the group of
  its loads farther from it, or halfway along a net of one load.
- Repair and legalization alternate up to three passes. After each
  legalization the nets of moved cells are estimated again, and every other
  net reads its extracted parasitics again from copies of the corner files
  without the changed nets (a cell moved outside the repair commands
  otherwise stops the next repair with EST-0104).

4. Figures
==========

Timing is the flow's own on extracted parasitics, setup at the slow corner
and hold the worse of slow and fast, in ns, given as setup / hold.

=========================  =================  =================  =================  =================
Figure                     A0 H               A0 I               B0 H               B0 I
=========================  =================  =================  =================  =================
routed, before repair      -0.247 / -0.098    -0.247 / -0.098    -0.377 / -0.055    -0.377 / -0.055
clock nets parted          6 split            4 copied           2 split            1 copied
round 1                    -0.105 / -0.349    -0.668 / -0.118    -0.182 / +0.014    -0.251 / -0.087
round 1 capacitance pins   46                 55                 n/a                42
round 1 routing            0 violations       96 shorts          0 violations       0 violations
round 2                    -0.151 / -0.071    -0.089 / +0.034     -0.077 / +0.018    +0.036 / +0.051
capacitance pins, final    40                 14                 40                 9
routed repair              4,399 + 845 s      5,679 + 2,890 s    3,065 + 1,661 s    3,102 + 1,027 s
=========================  =================  =================  =================  =================

B0 of run I meets setup and hold at the flow's corners after two rounds.
The legalized placement of each pass kept the setup margin (B0: +0.090 ns
setup after pass 1), but read the same hold miss of -0.278 ns after every
pass (``u_port0.u_segbuf.drive_word[58]`` to the ``A_DIN[58]`` pin of
``u_port0.u_segbuf.u_bank2``, whose clock arrives through
``clock_clk_2347``, a tree net of 0.38 pF), while the repair itself read
+0.050 ns after each pass. The repair and the reloaded parasitics therefore
disagree on that clock net, and the passes did not change the path; the
routed and extracted database then read +0.051 ns after round 2. The cause
of the disagreement was not found.

A0's first round ended with 96 shorts on Metal5 between the power straps
and two tree nets, ``clock_clk_2232_net`` and ``clock_clk_2225_net``, which
the router did not clear in any of its passes. Both are the parent nets of
copied drivers (``clock_clone_0`` and ``clock_clone_2``), each of which was
placed about 340 um north of its parent's driver, so the parent net gained
a long vertical branch across the straps. The second round routed again
only the nets that it changed, and left 48 violations. A0 of run I is
therefore not a layout that can be handed over: its setup (-0.089 ns, TNS
-0.248 ns) and hold (+0.034 ns) at the flow's corners are better than run
H's, but its routing is not clean.

5. Left
=======

- Nets that clock an SRAM are not parted: on A0 the copy of
  ``clock_clk_2318``, which drives an SRAM clock pin and three tree
  buffers, stopped the setup repair after it with GRT-0703 (no route
  segment at a pin position), with and without its driver moved, and the
  cause was not found. B0's two clock pins over the limit at sign-off
  (182.39 ps at the typical corner at
  ``u_port1.u_segbuf.g_stage[3].capture[25]``) are on such a net,
  ``clock_clk_2324``.
- A net whose parent drives eight loads is not parted (B0
  ``clock_clk_1881``).
- The shorts of A0 are not repaired. A round that routes again the nets in
  the router's violation report, with their wires removed, was not written.
- The capacitance step can leave a slew miss at its own buffer's input
  (A0, ``capacitance_split_1954745``, 3.322 ns at slow): the buffer is
  placed at the far loads' centre and the original driver is not resized.
- B0's 9 capacitance pins at the slow corner include the tree buffer
  ``clock_clk_207`` (465 fF), which the capacitance step leaves to the clock
  steps and which they do not part since its pins are within the slew
  limit, and register outputs of ``u_command.u_queue0.issue_cmd`` (441 fF)
  on nets that the second round routed again.

6. Sign-off
===========

``signoff run signoff/satl_b0.toml --record -j 7`` on B0 of run I was
started once its views were written. It read ``signoff/pending`` at its
start, which still held B0's setup row, so its slack check fails on that row
alone ("nothing fails under the pending row ``satl_b0:slack:setup/*``: remove
the row"), and its ``rebuilt`` check fails on the three timing models, which
differ from run H's copies that were committed when it started. Its other
checks up to the time of writing: design, size, structure, placement, grid,
antenna, equiv, bench, crossings, macros, parasitics, corners, coverage,
sdc, rtl, power, lvs (11 of 11), routing (6 of 6), gatesim (24 of 24), ir
and mutants pass; electrical and clocks are open on the pending list. Its
DRC had not ended when these records were written, so this run gave no
verdict that is recorded here, and ``runs/signoff.csv`` keeps run H's rows.

``signoff run signoff/satl_b0.toml --only slack,clocks,electrical`` with the
pending list of this commit: slack 36 of 36 pass (setup and hold met at
every corner and mode), electrical open (9 capacitance pins at slow, 5 at
typical, 3 at fast), clocks open (clock slew 182.39 ps at typical at 2 of
15,229 pins; port register skew passes). SIGNOFF PARTIAL.

``signoff run signoff/satl_a0.toml --only slack,clocks,electrical,routing``
on A0 of run I (the clocks check had not ended when it was stopped):
setup -0.089 ns at the slow corner, 4 of 31,293 endpoints, TNS -0.248 ns,
worst ``u_port1.u_sata.sactive[13]`` to ``u_port1.u_segbuf.drive_none[0]``;
hold met, so the pending hold row of run H has nothing under it for this
layout; 14 capacitance pins at slow (worst the tree buffer
``clock_clk_205`` at 520 fF); 8 slew pins at slow, the worst at the input
of ``capacitance_split_1954745`` (3.322 ns against 2.507), a buffer of the
new capacitance step whose driver then drives the long wire to it; routing
fails on 24 Metal5 shorts of ``clock_clk_2225_net`` and
``clock_clk_2232_net`` with the straps. A0 of run I is not signed off, and
``signoff/pending`` keeps A0's rows of run H, the layout that is handed over.

7. Not done
===========

- A full sign-off run of B0 run I with this commit's pending list, and
  ``make signoff`` as one command.
- A repair of A0's shorts, and any sign-off of A0 run I.
- The views of A0 in ``views/a0`` stay those of run H (flow of commit
  b8d27cc); the flow of this commit builds a different A0, so sign-off's
  ``rebuilt`` check fails on A0 until A0 is built again and its views are
  committed. The three timing models of B0 in ``views/b0`` are those of run
  I; its abstract and pin file did not change.
