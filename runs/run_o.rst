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

Section 4 gives what O2 had reached when this record was written
(07:05); the pictures ``runs/run_o_a0_route.png`` and
``runs/run_o_b0_route.png`` are drawn from O2's final GDS files by
``scripts/layout_image.py`` (KLayout, as ``make final-image`` runs it, to
other file names, since O2 is not a release).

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

O2's rounds read the figures of the following table after each round's
routing and extraction (``after repair, extracted`` in the round's log,
setup at the slow corner and hold at the worse corner, in ns), with run
M's rounds (release 1.0's tree) beside them. The electrical counts are
the pins over the slew limit and over 0.27 pF in O2, over 0.3 pF in run M.

==============  ==========================  ==========================  ==========================  ==========================
Round           O2 A0: setup WNS / TNS,     run M A0                    O2 B0                       run M B0
                hold; slew / cap pins
==============  ==========================  ==========================  ==========================  ==========================
one             -0.981 / -65.992, +0.040;   -0.881 / -13.387, -0.004;   -1.075 / -31.921, -0.040;   -0.376 / -0.895, +0.022;
                9 / 99                      4 / 44                      3 / 58                      13 / 26
two             -0.310 / -0.837, +0.050;    -0.018 / -0.030, +0.035;    -0.688 / -5.114, +0.028;    -0.096 / -0.133, +0.050;
                0 / 15                      0 / 2                       0 / 8                       0 / 6
three           +0.004 / 0.000, +0.050;     -0.049 / -0.104, +0.050;    +0.056 / 0.000, +0.051;     +0.029 / 0.000, +0.050;
                0 / 2                       0 / 1                       0 / 4                       0 / 3
==============  ==========================  ==========================  ==========================  ==========================

The rounds took 2,621, 1,778 and 1,813 s on A0 and 2,764, 1,848 and
1,814 s on B0. The clock round's geometric rule found no register across
a macro from its leaf's driver on either revision (``eco: clock pins
across a macro from their drivers: 0 moved``), as the regions are meant to
give, so the round made no clock edit.

B0's worst path after round two ran from
``u_egress.u_din_buffer.out_data[35]`` to the port ``usb_din_data[35]``
(-0.688 ns) through ``place33409``, a ``sg13g2_buf_1`` at 0.263 pF and
1.65 ns of slew, and ``wire7634``, a ``sg13g2_dlygate4sd3_1`` at 0.171 pF
and 1.43 ns of delay. In run M's global route, and in the placement of
both runs, ``place33409`` is a ``sg13g2_buf_4`` and ``wire7634`` a
``sg13g2_buf_8``; in O's global route they are what the recovery after the
route repair made of them (``flow/recover.tcl``), as are ``place31322``
(``sg13g2_buf_8`` to ``sg13g2_dlygate4sd3_1``) on the reset tree. The
recovery sized buffers down, delay cells among the buffer sizes, on
global-route parasitics, and their routed nets then extracted far above
that estimate, which is where the first rounds' extra violations came from.
Commit 95e33d1 therefore keeps every buffer and delay cell out of the
recovery and every cell out of the delay cells. On O's A0 tree checkpoint
the route repair stage of that commit (two threads, by hand in a folder of
its own, not a run of ``make``) kept 16,659 buffers and delay cells and
sized logic down by 428 um2, where the pass of O had sized down 10,427
um2: almost all of the recovery's saving was buffers. That commit has not
been built further.

After the clock round, the last round (``flow/eco_final.tcl``) read setup
+0.074 / +0.055 ns and hold +0.050 / +0.051 ns (A0 / B0) on its
extraction, with 1 and 2 pins over 0.27 pF. Both revisions then reached
their views.

Sign-off of O2's final databases, in two ways:

- ``signoff run signoff/satl_REV.toml --only slack,clocks,electrical,power
  -j 3`` in an ``--out`` folder of its own, started by hand once each final
  database existed (A0 at 06:43, B0 at 06:52), beside ``make signoff``.
- The full ``signoff run --record`` within ``make signoff``, which had not
  ended when this record was written; what it had printed is given.

==========================================  ==========================  ==========================
Figure                                      A0                          B0
==========================================  ==========================  ==========================
setup, slow corner (``slack``)              +0.038 ns, pass             -0.026 ns, fail: 5 of 505
                                                                        output endpoints, worst
                                                                        ``usb_din_data[35]``
hold, every corner                          +0.053 ns at fast           +0.051 ns at fast
clock slew at typical, routed (``clocks``)  116.1 ps, pass              110.5 ps, pass
port register skew                          0.164 ns                    0.196 ns
capacitance (``electrical``)                pass: 0 pins over 300 fF;   fail: 2 pins over 300 fF,
                                            1 over 270 fF in the last   ``load_slew38148/X`` 380.9
                                            round's extraction          fF and ``place30772/X``
                                                                        332.8 fF at slow
workload power, typical (``power``)         115.25 mW, pass             114.76 mW, pass
clock network (``Clock`` group)             27.19 mW                    27.08 mW
registers (``Sequential``)                  63.59 mW                    63.52 mW
cell area, floorplan check                  1,637,950 um2 (44.6%)       1,636,273 um2 (52.8%)
==========================================  ==========================  ==========================

A0's workload power is 8.4% below release 1.0's 125.80 mW and B0's 8.7%
below its 125.66 mW; the clock network gives 9.93 and 10.04 mW of that
(37.12 to 27.19 and 27.08 mW). The power figures are the ``power_mw`` and
``clock_power_mw`` of each run's ``report.json``. B0's cells take 52.8% of
its core less macros, against 54.015% in release 1.0 and the target of
53.8%. B0's output path to ``usb_din_data[35]`` runs through ``wire7634``,
still the ``sg13g2_dlygate4sd3_1`` that the recovery made of it (1.43 ns at
0.171 pF), and ``place33409``, which the rounds sized from
``sg13g2_buf_1`` to ``sg13g2_buf_2`` (0.261 pF); the last round sizes
cells but may not buffer. The flow's last round read B0's setup at
+0.055 ns on its own extraction of the same database, 81 ps from
sign-off's -0.026 ns on this path; that difference was not examined. The
two capacitance pins are those that the last round left over 0.27 pF,
which sign-off's extraction reads over 0.3 pF. In the capacitance report
of A0's run the pin with the least slack is an SRAM output,
``u_port0.u_segbuf.u_bank2.u_sram/A_DOUT[13]``, at 61.49 fF of its own
64 fF (4% margin), so the standard cells' worst capacitance is not given
by that report.

5. Left
=======

- B0 fails sign-off in O2 (setup at ``usb_din_data[35]`` and two pins over
  0.3 pF), both at cells that the recovery of commit 3cfb903 had sized
  down or whose nets the last round could not part; commit 95e33d1 keeps
  buffers out of the recovery and was built only to the route repair of
  A0. A0's full sign-off within ``make signoff`` had not ended when this
  record was written.
- Release 1.1 is not made: the release needs one ``make signoff`` of its
  commit that passes, then ``signoff run --release`` on each revision.
- The tree targets are missed as in run N7 (``runs/run_n.rst``), and the
  causes of the ``clk`` spread are given in the specification (clock tree
  section).
- The recovery after the route repair saved area almost only by sizing
  buffers down, which the routes could not afford; sized to logic alone
  it saves 428 um2 on A0. No recovery stage runs on the routed database.
- The capacitance margin of 0.27 pF is not met: the last round leaves 1
  (A0) and 2 (B0) pins over it, and SRAM outputs stand within 4% of their
  own 64 fF.
