==================================================
A0 edge floorplan and the split middle pair
==================================================

1. Cause
========

The row floorplan of ``a0_global_route`` overflowed by 39,487, almost all
over the macros: under a macro only Metal5 is free, and it runs east to
west, so no net can cross a bank row north to south. The macros were
therefore moved to where nothing has to cross them: along the north and
south edges of the core, pins inward, and as one back-to-back pair of
banks 2 and 3 of both ports in the middle, between the two ports' regions.

2. Trials
=========

The trials are listed in the following table in the order they were made,
all on the trial outline of ``a0_trial_outline`` and judged at global
route. The first three ran on commit d3124a4 and its working tree before
it, the fourth on commit 83af70a. The builds of the first three were not
kept, so only their figures are given here; the tool's lines of the fourth
are given in section 3, from the repeat of that run on commit d306868,
whose flow inputs are the same.

===================================================  ===========  ===============================================
Trial                                                Overflow     Finding
===================================================  ===========  ===============================================
pair unsplit, flush with the east edge, tool's tree  6,934        222 nets cross the pair north to south; the
                                                                  only way round is its west end
pair split by one 100 um channel, own tree           1,131        924 of it on Metal4 over the east macro of
                                                                  the pair, whose nets reach the east pins
fences for each port's cells                         n/a          GPL-0301, then RSZ-2008 in the timing-driven
                                                                  placer; without timing drive, WNS -13.9 ns
cells of each port moved to its side after placing   n/a          nets across the pair rose from 349 to 1,056,
                                                                  WNS -3.74 ns; abandoned
second 100 um channel between the pair and the east  35           Metal3 11, Metal5 23, Metal2 1
edge (commit 83af70a)
===================================================  ===========  ===============================================

Flat synthesis leaves only registers with their unit's name, so a fence or
a move by name takes the registers of a port away from the gates between
them, which is why both fence trials made timing and crossing worse.

3. Result
=========

``make global_route REV=a0 THREADS=8`` on commit d306868 repeated the last
trial exactly (the same 1,629,919 um2 of cells after the tree, the same
overflow and slack)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          400297        149165           37.26%             0 /  1 /  1
   Metal3          698861        336503           48.15%             1 /  0 / 11
   Metal4          986565        202819           20.56%             0 /  0 /  0
   Metal5         1102197        383771           34.82%             1 /  0 / 23
   Total          3187920       1072258           33.64%             2 /  1 / 35
   [INFO GRT-0303] Global routing runtime = 00:00:32
   worst slack max -0.33
   tns max -1.70
   worst slack min -0.44
   tns min -34.36

The overflow of 35 lies in 34 gcells with one track too many each, all of
them horizontal, in two thin columns north of the west ends of the pair's
macros, at x = 1,339 to 1,346 um and 2,167 to 2,174 um. Those are the VSS
TopMetal1 straps at 1,343.0 and 2,174.6 um: their via stacks from each
Metal1 rail block Metal2 to Metal5 under them, and the nets that turn round
the west end of each macro pile up there. Metal4, the vertical layer over
the channels, is used to only 20.6 %, so the channels themselves carry their
crossing nets.

The worst setup path at global route runs from
``u_egress.u_din_buffer.ready_q`` to ``u_port0.u_segbuf.outstanding[9]``
(-0.33 ns). Its first three stages take 2.18 ns (``ready_q``'s own
clock-to-output 0.78 ns, an ``sg13g2_inv_2`` 0.52 ns and an
``sg13g2_nor3_1`` 0.88 ns): a weak driver on a long route, which the tree
stage's repair, run with placement parasitics, did not see. The global
route stage therefore repairs with global-route parasitics from the next
run on (``a0_freeze_outline``).
