==================================================
A0 in the outline of RTL freeze
==================================================

1. Outline
==========

The RTL is frozen at commit 8fcc1c1. ``make cts REV=a0 THREADS=8`` on
commit d306868 gave the area on which the outline rests. Its tree
checkpoint holds 82,710 standard cells of 1,629,919 um2, 2,279 of them tie
cells of 16,540 um2, and the ten macros of 889,114 um2, read from the
database by instance. The tree stage reported::

   [INFO RSZ-0032] Inserted 1071 hold buffers.
   Design area 2519033 um^2 48% utilization.

At 54% in B0, with the die twice as wide as high and B0's die height a
multiple of seven rows, the B0 die is 2,857.68 x 1,428.84 um and A0's is
2,857.68 x 1,632.96 um (the specification, floorplan section). The
macro rows and the pin spans follow from the row table and were respread
for the smaller core. The floorplan check of the first placement in it
gave::

   PASS utilization: 1499447 um2 of cells, 48.4% of the B0 core less macros (target 54%), 40.8% in A0
   PASS keepout: no cell within 30 um of a macro
   PASS pins_b0: west, east and south pins inside the B0 outline
   check_floorplan: 0 failed

2. Global route
===============

In the smaller core the flow's global route of the tree's placement, with
the layer reductions of the kit's notes, overflowed by 599 (run B in the
table below), against 35 in the trial outline. Most of it was horizontal,
in the port 0 region just west of the middle pair, where the via stacks of
each TopMetal1 strap take horizontal tracks, while Metal4 was used to only
24.5%::

   Metal2          337779        145702           43.14%             0 /  2 / 138
   Metal3          586022        328350           56.03%             2 /  0 / 127
   Metal4          831886        203952           24.52%             0 /  3 / 77
   Metal5          927308        400027           43.14%             3 /  0 / 257
   Total          2682995       1078031           40.18%             5 /  5 / 599

Timing at global route was also far worse than after the tree, since the
tree stage repairs with placement parasitics: setup -1.70 ns (TNS -27.33)
against -0.15 ns after the tree. The global route stage of run B therefore
repaired with global-route parasitics and routed the touched nets
incrementally. Repair reached -0.05 ns of setup and +0.02 ns of hold, but
the incremental route takes no rip-up rounds and laid wires over the
macros, where no vertical track is free: 1,279 of overflow, 685 of it
vertical over the middle pair in gcells of zero capacity.

The flow now repairs in a stage of its own (``route_repair``) and routes
the repaired placement afresh in the next (``global_route``). The runs that
followed are listed in the following table. Runs C1 and C2 ran side by
side, C2 at six threads in a second build.

=====  ===============================  ===========  ===========  ==============  ===============  =========
Run    Reductions M2 / M3 / M4 / M5     Rounds       First route  Repaired        Final route      Threads
=====  ===============================  ===========  ===========  ==============  ===============  =========
B      0.65 / 0.50 / 0.15 / 0.15        5            599          -0.05, +0.02    1,279 (incr.)    8
C1     0.65 / 0.35 / 0.15 / 0.15        5            35           -0.03, -0.03    45               8
C2     0.55 / 0.35 / 0.15 / 0.10        5            13           0.00, -0.06     14               6
C2     0.55 / 0.35 / 0.15 / 0.10        30           n/a          n/a             0                6
D      0.55 / 0.35 / 0.15 / 0.10        30           0            0.00, +0.03     0                8
=====  ===============================  ===========  ===========  ==============  ===============  =========

The repaired column gives setup and hold WNS in ns on the incremental
routes of the repair stage. The 14 left in C2 lay at the north-west corner
of the middle pair's upper macro and in the port 0 region just north of
it. Thirty rip-up rounds cleared them in nine, in 1 min 22 s. The limit of
five rounds dated from the tool's tree, whose non-default rules the router
kept dropping and starting again (GRT-0273); the own tree sets none. The
flow takes C2's reductions and 30 rounds.

3. Timing after the fresh route
===============================

On the fresh route of C2, setup read -0.65 ns (TNS -2.39) and hold -0.16
ns, against 0.00 and -0.06 on the incremental routes that repair saw. The
worst path runs from ``u_port0.u_trim.entries[0]`` to
``u_port0.u_trim.entries[20]``. Its launch clock arrives at 2.970 ns and
its capture clock at 2.148 ns, so 0.82 ns of the miss is clock skew, and a
hold buffer of 0.70 ns (``sg13g2_dlygate4sd3_1``) sits on the path. The
spread of the ``clk`` tree at the registers, before any repair, is
2.084 to 3.097 ns (1st and 99th percentiles 2.146 and 2.918 ns), see
section 4.

4. Clock report of run D
========================

``make clock-report`` reads the tree checkpoint with placement parasitics,
one corner a session. The figures of run D are listed in the following
table, in ns.

==========  ========  =====  =====  =====  =====  ==============
Corner      Clock     Min    Max    Mean   Skew   SRAM lead
==========  ========  =====  =====  =====  =====  ==============
slow        clk       2.154  3.393  2.625  1.240  0.533 to 0.764
slow        mcu_clk   1.440  1.640  1.486  0.200  n/a
fast        clk       1.071  1.990  1.390  0.919  0.118 to 0.360
fast        mcu_clk   0.710  0.837  0.741  0.127  n/a
==========  ========  =====  =====  =====  =====  ==============

Every SRAM leads its registers within the window of 0.5 to 0.8 ns at the
slow corner. The report fails on both clocks' skew against 150 ps.

5. Clock gate balance, tried and dropped
========================================

The flow's own ``balance_clock_gates`` moves each clock gate whose
registers arrive late up the tree by one stage for every 0.25 ns. Tried on
C2's placement for three rounds, it made the spread worse, because each
move loads the buffer above with one more input and slows all of its other
branches::

   SPREAD clk n 14492 min 2.084 p1 2.146 p50 2.501 p99 2.918 max 3.097
   clock gates of clk: 20 stages moved, ungated registers at 2.503 ns
   SPREAD clk n 14492 min 2.243 p1 2.260 p50 2.682 p99 3.978 max 4.423
   ...
   SPREAD clk n 14492 min 2.655 p1 2.714 p50 3.023 p99 3.586 max 3.789

It stays out of the flow. The skew target of 150 ps is not met, and the
miss is listed in the pending list.
