=====================================================================
A0 and B0 runs M and N: release 1.0 baseline, clock tree by region
=====================================================================

1. Runs
=======

Run M rebuilt release 1.0 (commit ac99a4f) from an empty build folder in
a clone of the repository, at seven threads a stage: ``make REV=a0
THREADS=7 global_place``, then ``make -j1 REV=a0 THREADS=7 finish`` and
``make -j1 REV=b0 THREADS=7 finish`` side by side, from 20:37. Its tree
checkpoints and global routes are the baseline of the tree work below;
``make -k REV=REV THREADS=1 clock-report`` read its tree checkpoints.
Section 5 gives what run M's final databases gave and what they did not.

Runs N1 to N7 built the clock tree again on run M's placement
(``6_detail_place.odb`` of each revision, copied with its stamps), with
the cts stage at one or two threads, and were read by the clock report
at the slow and typical corners and by ``scripts/clock_paths.tcl``. N5 and
N6 went on to global routing at two threads (``make REV=REV THREADS=2
global_route``), and N7 at three (``make CLOCK_TREE=regions REV=REV
THREADS=3 global_route``). N7's clock reports ran the script by hand (``CORNER=slow CHECKPOINT=7_cts.odb
BUILD_DIR=build/REV-regions REV=REV TOP=satl openroad -no_init -no_splash
-exit scripts/clock_report.tcl``, and ``CORNER=typ``). N7 is what
``CLOCK_TREE=regions`` builds now:
``flow/clock_regions.tcl``, which takes the procedures that it does not
change from ``flow/clock_tree.tcl``, with ``flow/cts.tcl`` and
``flow/recover.tcl``. Once the code was arranged so, both trees were built
again from run M's A0 placement: ``make CLOCK_TREE=regions REV=a0
THREADS=1 cts`` gave a ``7_cts.odb`` equal to N6's by SHA-256, and ``make
REV=a0 THREADS=7 cts``, the default tree (``CLOCK_TREE=levels``), one equal
to run M's, that is release 1.0's. ``make REV=a0 THREADS=7 route_repair``
then gave an ``8_repair.odb`` equal to run M's, and ``make CLOCK_TREE=regions
REV=a0 THREADS=2 route_repair`` one equal to N6's (commit 25be1da). N7
then changed one rule of that code (section 3).

2. Baseline at the tree checkpoint (run M)
==========================================

By the clock report (``scripts/clock_report.tcl``) on ``7_cts.odb`` with
placement estimates; arrivals are at the registers' clock pins, in ns, at
the slow corner unless named. The clock network's power is the ``Clock``
group of ``report_power`` at typical with the timer's default activity
(tree buffers, trims, gates and the nets they drive, with the register
and SRAM clock pins' capacitance); the registers' own clock power is in
the ``Sequential`` group. Trims are the ``clock_trim_*`` cells, counted by
the clock report of this record's commit, which ran again on run M's
checkpoints for that count.

==========================================  ==================  ==================
Figure                                      A0                  B0
==========================================  ==================  ==================
``clk`` earliest / mean / latest            2.757 / 2.885 /     2.701 / 2.834 /
                                            3.086               3.009
``clk`` spread, 1st to 99th percentile      0.328 (0.211)       0.308 (0.174)
``clk`` clock slew, slow / typical          208 / 157 ps        144 / 96 ps
``mcu_clk`` spread                          0.089               0.158
tree cells ``sg13g2_buf_8`` /               2,426 / 497         2,433 / 519
``sg13g2_buf_2``
delay trims (``clock_trim_*``)              491                 517
nets that drive registers                   1,943               1,944
cells from the port to a register           7 to 17             n/a
clock network power, typical, default       37.9 of 330 mW      37.8 of 328 mW
activity
==========================================  ==================  ==================

The stage inserted 492 trims on A0 (112 in the ``clk`` tree, 6 in
``mcu_clk``, 374 ahead of the gates) and 520 on B0, and removed one and
three again where a gate moved up; the other ``sg13g2_buf_2`` cells are
SRAM clock buffers. At
global route (``8_repair.odb``, then ``8_global_route.odb``), by the
stages' logs and ``scripts/cell_area.tcl``:

==========================================  ==================  ==================
Figure                                      A0                  B0
==========================================  ==================  ==================
after the route repair: setup WNS / TNS     -0.07 / -0.21       0.00 / 0.00
global route: setup WNS / TNS               -0.26 / -3.68       -0.08 / -0.16
global route: hold WNS                      -0.14               -0.02
standard cells at global route              1,610,966 um2       1,617,971 um2
utilization at global route (own script)    43.835%             52.252%
==========================================  ==================  ==================

3. Tree attempts
================

Each attempt changed ``flow/cts.tcl`` and the tree script on a cause read
in the one before; the tree of release 1.0 is described in
``runs/a0_clock_rebuild.rst``.

- N1: sinks grouped level by level within three regions that the middle
  SRAM pair bounds (north of it, south of it, and the open part west of
  it), so that no leaf or branch net has loads on both sides; the region
  heads joined at a hub 40 um west of the pair by chains of equal buffer
  count that pass the pair's west end; ``sg13g2_buf_4`` leaves planned to
  0.10 pF; trims below the gates down to the leaves; gates joined one level
  above their own tree (two in release 1.0), since release 1.0's gates
  came out about 0.2 ns early and took 374 trims. A first try grouped
  every carried region head with the west region once it reached the hub;
  heads now keep their region.
- N2: nets from the third level up take seven loads, so that a late gate
  finds room one level up (N1: 47 of 122 gates late); the gates are timed
  before any change in a round, and trims go in only after a full
  estimate, since an insertion after a timing query stopped the estimator
  (EST-0104) in N1 and N2's first tries.
- N3: the trim delay planned at 0.15 ns, the median of N2's 255 trims
  (0.104 to 0.381 ns), in place of 0.10 ns, on which trims overshot.
- N4: a late gate moves onto the net above its driver's trims, not onto a
  trim's output: in N3 moved gates loaded a ``sg13g2_buf_2`` trim to
  0.57 ns, and their registers came out 0.6 ns late.
- N5: gates joined two levels above their tree again, as in release 1.0.
  With one level (N1 to N4) the moved gates loaded long upper nets (N4:
  0.281 pF) and the spread stayed at 0.49 to 0.85 ns.
- N6: leaves of ``sg13g2_buf_4`` reach 200 um from their centroid, in
  place of 400 um: B0's ``mcu_clk`` read 262 ps of clock slew at typical in
  N5 at a register 0.137 ns down its leaf's wire. N6 read the same 262 ps,
  so the reach is not that leaf's cause.
- N7: a lone leaf stays at its register. The leaf of N6's 262 ps drove one
  register, ``u_mcu.u_rx_fifo.storage[7][8]`` at (1,018, 1,217) um, the
  only ``mcu_clk`` register of its region near there, from (706, 733) um:
  the rule that moves a lone item's buffer toward its region's centre, by
  up to 800 um, had moved the leaf. It now applies above the leaves only.
  B0's ``mcu_clk`` then read 73 ps at typical.

The figures of the clock report, slow corner unless named, are listed in
the following table (buffers: ``sg13g2_buf_8`` plus ``sg13g2_buf_4``, without
trims and gates).

=============  =============  ==============  =============  ======  =======  ==========  ========
Run            ``clk`` mean   latest          spread (1-99)  trims   buffers  slew, typ   cap (pF)
=============  =============  ==============  =============  ======  =======  ==========  ========
M A0           2.885          3.086           0.328 (0.211)  491     2,426    157 ps      0.212
N1 A0          2.740          3.244           0.679 (0.549)  246     2,455    n/a         0.216
N2 A0          2.716          3.054           0.493 (0.381)  255     2,445    n/a         0.203
N3 A0          2.659          3.321           0.849 (0.794)  155     2,445    n/a         0.234
N4 A0          2.630          3.074           0.603 (0.487)  165     2,445    n/a         0.281
N5 A0          2.690          2.830           0.284 (0.190)  286     2,455    118 ps      0.203
N6 A0          2.713          2.838           0.281 (0.182)  266     2,462    149 ps      0.203
M B0           2.834          3.009           0.308 (0.174)  517     2,433    96 ps       0.206
N5 B0          2.836          2.957           0.264 (0.197)  356     2,457    115 ps      0.201
N6 B0          2.760          2.912           0.301 (0.201)  309     2,458    110 ps      0.201
N7 A0          2.711          2.835           0.278 (0.177)  264     2,462    113 ps      0.203
N7 B0          2.760          2.912           0.301 (0.201)  307     2,459    110 ps      0.201
=============  =============  ==============  =============  ======  =======  ==========  ========

The clock network's power at typical with the default activity fell from
37.9 to 28.2 mW on A0 (N5) and 28.0 mW (N6, N7), and from 37.8 to 28.1
(N5) and 27.9 mW (N6, N7) on B0, about 26%, mainly from the ``sg13g2_buf_4``
leaves and the fewer trims. The total at the same activity fell from 330
to 319 mW on A0 and from 328 to 317 mW on B0 (N6, N7). These are placement
estimates at the default activity, not the workload power of sign-off.

``mcu_clk`` got worse: its spread rose from 0.089 to 0.146 ns on A0 (N6,
N7) and from 0.158 to 0.299 ns on B0 (N6) and 0.204 ns (N7); B0's clock
slew at typical was 262 ps in N5 and N6 and is 73 ps in N7.

4. Global route (N5 to N7)
==========================

``flow/recover.tcl`` sizes cells down on paths with slack to spare after
the route repair, legalizes and routes them again, and repairs setup and
hold again. N5 gave its margin as ``-setup_margin 0.15``: A0's total
negative slack then rose from -0.64 to -31.36 ns after the moved cells
were routed again. N6 and N7 give it as ``-slack_margin 0.15`` and repair
setup again after the pass.

==============================  ===================  ===================  ===================  ===================
Figure                          M A0                 N7 A0                M B0                 N7 B0
==============================  ===================  ===================  ===================  ===================
before the route repair         -1.48 / -39.90       -0.83 / -43.98       -0.74 / -57.45       -0.57 / -39.37
hold before the route repair    -0.31                +0.01                -0.69                -0.03
after the route repair          -0.07 / -0.21        -0.03 / -0.09        0.00 / 0.00          -0.02 / -0.02
recovery, cells sized down      n/a                  10,427 um2           n/a                  6,319 um2
after recovery and repair       n/a                  -0.02 / -0.04        n/a                  -0.01 / -0.01
global route, setup             -0.26 / -3.68        -0.27 / -10.93       -0.08 / -0.16        -0.52 / -9.26
global route, hold              -0.14                +0.03                -0.02                -0.00
standard cells                  1,610,966 um2        1,578,622 um2        1,617,971 um2        1,578,976 um2
utilization (own script)        43.835%              42.955%              52.252%              50.992%
==============================  ===================  ===================  ===================  ===================

N5 read -0.55 / -79.07 ns (A0) and -0.35 / -7.36 ns (B0) at global route,
with the recovery of N5, and N6 -0.39 / -13.61 and -0.51 / -14.32 ns, with
1,578,437 and 1,575,215 um2 of standard cells. Every run ended with no
overflow.

The regions tree saves about 32,300 um2 of standard cells on A0 and
39,000 um2 on B0 at global route (N7), of which the recovery gives 6,000
to 10,000 um2 and the tree and its fewer repairs the rest. Setup at global
route is worse, on B0 by 0.44 ns: the worst paths launch late and capture
early across the tree (N7 B0: ``u_sched.owner[1]`` to
``u_port1.u_segbuf.u_rd_queue.out_data[61]``, clock arrivals 2.725 and
2.159 ns with 0.089 ns of reconvergence pessimism; N7 A0:
``u_command.u_status.g_intake[0].held[90]`` to ``context_data[45]``,
2.445 and 2.245 ns with 0.117 ns; N6 A0 and B0 alike). The regions split
at the hub, one or two cells below the port,
so nearly all of every path's insertion delay is uncommon and takes the
5% derate on both sides.

5. Left
=======

- No attempt met the tree targets. N7: ``clk`` spread 0.278 / 0.301 ns
  against 150 ps; largest insertion delay 0.251 / 0.097 ns below release
  1.0's against 0.3 ns; trims 264 / 307 against at most 245 / 258 (half of
  491 / 517); buffers 2,462 / 2,459 against at most 2,426 / 2,433. Met:
  ``clk`` clock slew at typical 113 / 110 ps, SRAM leads within 0.5 to
  0.8 ns. ``mcu_clk`` spreads more than in release 1.0 (section 3).
- Setup at global route is worse than release 1.0's on both revisions;
  the routed stages of the regions tree are not written, since the
  routed rounds end with named clock edits of the release 1.0 tree, so
  no regions layout was routed, extracted or signed off, and its workload
  power was not measured.
- The workload power of the regions tree is not measured. Its clock
  network at the tree checkpoint reads about 9.9 mW less than release
  1.0's at the same activity; if the routed tree saved the same, the
  workload power would fall from 125.8 to about 116 mW (8%), which is an
  estimate, not a figure of a run.
- The next step is a tree whose regions share more of the path: a common
  trunk to each region's head with the hub further down, or one region
  tree whose upper levels pass the pair's west end, so that less of the
  insertion is uncommon.

6. Run M's final databases
==========================

Run M's builds ended at 01:12 (B0) and 01:22 (A0). Their views equal the
committed ``views/`` of release 1.0 (``satl.lef``, ``satl_pins.csv`` and the
three timing models compared with ``cmp``). In the same clone, ``signoff
run signoff/satl_REV.toml --only power,electrical -j 7 --out DIR`` gave
SIGNOFF PARTIAL with both checks passed (279 s and 258 s); the floorplan
check (``scripts/check_floorplan.py`` on ``11_final.def``) and
``scripts/cell_area.tcl`` on ``11_final.odb`` gave the area. The power is
sign-off's, on the workload at typical, by ``report_power``'s groups: the
clock network is the ``Clock`` group (tree buffers, trims, gates and the
nets they drive, register and SRAM clock pin capacitance included), and
the registers' own clock power is in ``Sequential``.

=========================================  ==========================  ==========================
Figure                                     A0                          B0
=========================================  ==========================  ==========================
workload power, typical                    125.80 mW                   125.66 mW
clock network (``Clock``)                  37.12 mW (29.5%)            37.12 mW (29.5%)
registers (``Sequential``)                 64.05 mW                    63.96 mW
logic (``Combinational``)                  8.94 mW                     8.90 mW
SRAMs (``Macro``)                          15.70 mW                    15.69 mW
leakage (in the above)                     0.023 mW                    0.023 mW
standard cells, floorplan check            1,667,904 um2 (45.4%)       1,672,567 um2 (54.015%)
worst capacitance, slow corner             ``wire53490/X`` 299.3 fF    ``wire39680/X`` 299.9 fF
                                           of 300 (0.2% margin)        of 300 (0.03% margin)
worst slew, slow corner                    0.5091 ns of 0.5952 (14%    0.5229 ns of 0.5952 (12%
                                           margin)                     margin)
=========================================  ==========================  ==========================

The worst slew is at ``u_port0.u_segbuf.u_bank3.u_sram/A_DIN[26]`` on both
revisions. The workload power and the worst pins equal run L's (125.8 / 125.7 mW,
299.3 / 299.9 fF). The clock network's share at sign-off (37.1 mW) is
close to the tree checkpoint's figure at the timer's default activity
(37.9 / 37.8 mW), as the clock's activity does not depend on the data.
