=====================================================================
A0 and B0 run O: make signoff with the clock tree by region
=====================================================================

1. Runs
=======

Run O is the first ``make signoff`` of the flow with the tree by region as
its default (``CLOCK_TREE=regions``), from an empty build folder in a fresh
clone of the repository at seven threads a stage.

- O1, commit 43edcf4: ``make signoff THREADS=7`` from 01:56. Both builds
  stopped in the first routed repair round (section 3), so no check ran
  on a final database; ``make signoff`` ended with exit status 2 after the
  pin comparison (no final DEF) and the four-state reset run (2 passed).
- O2, commit 3cfb903, which keeps every buffer in the routed rounds' setup
  repair: ``make signoff THREADS=7`` again in the same clone from 04:23.
  The stamps hash their inputs, and the commit changes only
  ``flow/eco.tcl``, an input of the repair rounds alone, so make found
  every stage up to detailed routing current and started at the first
  repair round. The build folder then holds what the same command makes
  from an empty folder at this commit, since every stage repeats exactly
  at a fixed thread count (section 2).

Section 4 gives what O2 had reached when this record was written.

2. Up to global route
=====================

O1 repeated earlier builds exactly. By SHA-256, A0's ``1_synth.v`` and
``5_global_place.odb`` and B0's ``4_pdn.odb`` equal run M's (release 1.0
rebuilt, ``runs/run_n.rst``), and the tree checkpoints (``7_cts.odb``) and
global routes (``8_global_route.odb``) of both revisions equal run N7's,
which built the cts stage at one thread and the route stages at three.
Run N7's tree checkpoint and global-route figures (``runs/run_n.rst``,
sections 3 and 4) are therefore those of this flow; the clock report of
O1's tree checkpoints, run by hand on copies, read the same: ``clk``
spread 0.278 ns (A0) and 0.301 ns (B0) against 150 ps, and on B0 a second
miss, the ``mcu_clk`` spread.

The stage times are those of the logs; A0 and B0 ran side by side from
02:04, once A0's global placement was made.

====================================  ==============  ==============
Stage                                 A0              B0
====================================  ==============  ==============
synthesis to global placement         01:56 to 02:04  from A0's
global placement to global route      02:04 to 02:25  02:04 to 02:27
detailed route (``.time``)            5,218 s         4,397 s
detailed route: violations, antenna   0, 0            0, 0
====================================  ==============  ==============

The detailed route ran 3,582 s (A0) and 3,520 s (B0) in run L. The
antenna rounds found 95, 10 and 3 nets on A0 and 71, 7 and 0 on B0, and
ended clean on both.

3. O1: the first repair round
=============================

The first round (``flow/eco.tcl``) read, on the extracted routes at
sign-off's corners, the figures of the following table, against run M's
(release 1.0's tree) in its round-one log. The electrical counts are the
pins over their slew and capacitance limits; from this flow on the rounds
repair capacitance to 0.27 pF (``flow/eco_lib.tcl``), so O1's count is
against 0.27 pF and run M's against 0.3 pF.

==================================  ==================  ==================
Before the first repair             A0                  B0
==================================  ==================  ==================
O1 setup WNS / TNS                  -1.523 / -123.966   -1.052 / -100.293
run M setup WNS / TNS               -0.247 / -0.418     -0.377 / -8.945
O1 hold WNS                         -0.026              -0.003
O1 pins over slew / capacitance     195 / 301           185 / 283
run M pins over slew / capacitance  2 / 183             5 / 144
==================================  ==================  ==================

The slew violators are new. The recovery after the route repair
(``flow/recover.tcl``) sized cells down on paths with 0.15 ns of slack on
global-route parasitics; some of those cells drive long nets whose routes
extract well above their global-route estimate. At global route, B0's worst
path already ran through two ``sg13g2_buf_1`` (``place28357`` and
``place28351``) at 0.27 pF and 1.7 ns of slew each, 2.8 ns of the path
(section 4 of ``runs/run_n.rst`` gives the clock side of that path); the
buffers are the placement's, equal in run M.

B0's round parted 75 nets over 0.27 pF, and ``repair_design`` then found 63
capacitance violations and 12 long wires and inserted 13 buffers. In the
setup repair that followed, both revisions stopped at the first move of
the first pass (A0 at WNS -0.859 ns with 529 failing endpoints, B0 at
-0.538 ns with 292):

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The message comes from the global router's lookup of the top layer of a
net's route at a pin's position. The repair's first move is the removal
of a buffer, which joins the global routes of the buffer's input and
output nets; that this join is the route that missed the pin is inferred
from the move order and was not traced to a net. Run M's rounds made the
same calls on other nets and did not meet it. The
last round (``flow/eco_final.tcl``) already kept every buffer. Commit
3cfb903 gives the rounds' setup repair ``-skip_buffer_removal`` (O2). The
logs of O1's repair rounds were overwritten by O2's; the figures above were
read from them before.

4. O2
=====

O2's progress and figures at the time of this record are given in the
README (section "Release 1.1"), and this record is extended with them once
O2 ends.

5. Left
=======

- O1 reached no final database, and O2 had not ended when this record was
  written, so the regions tree has no sign-off verdict, no workload power,
  no final area and no capacitance margin yet.
- Release 1.1 is not made: the release needs one ``make signoff`` of its
  commit that passes, then ``signoff run --release`` on each revision.
- The tree targets are missed as in run N7 (``runs/run_n.rst``), and the
  causes of the ``clk`` spread are given in the specification (clock tree
  section).
- The recovery after the route repair sizes cells down on global-route
  parasitics, and the routed rounds then start with about 190 slew
  violators on each revision; whether they repair them within release
  1.0's margins is what O2 shows.
