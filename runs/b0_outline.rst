==================================================
B0 in the cut outline
==================================================

1. Flow
=======

B0 is built by the same stage scripts as A0 with ``REV=b0``. Its floorplan
stage (``flow/b0_floorplan.tcl``) reads A0's netlist and opens A0's
checkpoint beside it, and takes every macro place and orientation,
blockage and pin from that checkpoint. Buffers of A0's netlist are removed,
since the later stages make them again. Pins on A0's north edge move down by
204.12 um with the edge and keep their x positions and order, and the two
blockages of A0's north strip are dropped. Global placement neither
stitches scan nor shares tie cells nor places pins, because A0's netlist
and floorplan bring them.

The first version started from A0's final netlist and database. B0 now
starts from A0's global placement checkpoint, where scan stitching and tie
sharing end, so that B0 can run beside A0 instead of after it. The later
changes of A0 are buffers, sizes and diodes, and sign-off's frozen table
still compares B0 with A0's final database.

2. First run on A0 of run F
===========================

``make REV=b0 THREADS=3 global_route`` on A0's final netlist of run F (flow
of commit 586936d's B0 scripts on the stage scripts of commit 11f0592) was
made to judge the outline early. Its figures are listed in the following
table beside A0's run F, at the slow corner with global-route parasitics.

=====================================  ==================  ==================
Figure                                 B0                  A0, run F
=====================================  ==================  ==================
setup / hold after the tree's repair   -0.12 / -0.16 ns    -0.11 / -0.13 ns
setup / hold at global route           -0.279 / -0.06 ns   -0.10 / -0.28 ns
overflow                               0                   0
Metal2 / Metal3 / Metal4 / Metal5      54.0 / 56.7 /       44.3 / 52.1 /
usage                                  23.9 / 33.0%        19.0 / 33.1%
wirelength                             9.27 m              9.76 m
utilization at global route            52.9%               n/a
=====================================  ==================  ==================

Routed again without rip-up rounds to get a map, both revisions showed
about 20,000 overflow, all over the middle macro pair and the north row
(Metal5 over the macros) and none in the logic. ``make compare-pins`` passed
on B0's placed and routed DEFs (991 pins: 612 west, 270 east, 38 south, 71
north), and failed on a DEF with ``scan_en`` moved by 0.96 um and on the
swapped-north case of the tests. Sign-off's frozen check passed 3 of 3 on
the global-routed checkpoint.

3. Run on A0 of run G
=====================

``make REV=b0 THREADS=6 global_route`` started on A0's global placement of
run G. Global route ended with no overflow, setup -0.39 ns (TNS -3.94 ns)
and hold -0.08 ns. Standard cells take 1.595 mm2, 51.5% of the 3.097 mm2 of
core less macros (design area of the global-route log less the ten
macros), against the 54% of the outline. Track usage is listed in the
following table.

=========  =======  =======
Layer      B0       A0
=========  =======  =======
Metal2     55.6%    44.1%
Metal3     57.5%    50.3%
Metal4     23.6%    17.6%
Metal5     33.6%    30.8%
Total      40.0%    34.0%
=========  =======  =======

Detailed routing at six threads ended with no violation and no antenna net.

4. Repair and sign-off of B0 run G
==================================

B0's routed repair ran one round with the flow of commit 6e15c9e, which
splits clock nets before the incremental global route starts. Its script
was changed by commit 7e738b5 while the round ran, and the round stopped on
its last report line after the repaired checkpoint had been saved. Fill,
final database and GDS were then made by the stage scripts, called by hand
at six threads on that checkpoint, so this B0 layout is not one that make
rebuilds from a single commit. The round read -1.709 ns of setup and
-0.049 ns of hold before repair and -0.508 ns and 0.000 ns after rerouting,
extracted.

``signoff run signoff/satl_b0.toml`` (every check but DRC, coverage and
mutants) on that layout gave the results in the following table.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
frozen (logic, ports, pin order        pass, 3 of 3
against A0's final database)
equiv, crossings, structure, size      pass
antenna, grid, placement, corners      pass
sdc, constrained, exceptions           pass
slack                                  setup -0.508 ns, 35 endpoints (u_sched.owner to the
                                       egress data-in buffer); hold met at every corner
electrical                             282 capacitance pins over at the slow corner, on buffers
                                       of the repair at global route (wire*), as in A0
clocks                                 clock slew 222.5 ps at typical at one pin
                                       (u_port0.u_sata.pending[3])
parasitics, routing, lvs               one open net (net31123), a clock net split before the
                                       incremental global route, as in A0's G2
rtl, bench, gatesim (24 of 24), goals  pass
power, ir                              124.0 mW at typical (clock 36.5 mW); static drop 0.128%
=====================================  ==========================================================

Standard cells take 1.622 mm2 in the final database, 52.4% of the core
less macros (3.097 mm2), against the 54% of the outline. DRC of this GDS
ran in a run of its own (section 5).

The project's own scripts on B0's final database: the scan shift
simulation passed through all 16 chains (15,229 flip-flops, 47 s), the pin
comparison against A0's final DEF of run G2 passed (991 pins, no finding),
and the floorplan check passed (0 failed, 52.4% utilization).
