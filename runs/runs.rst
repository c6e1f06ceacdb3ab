==================================================
Runs
==================================================

1. Table of runs
================

The runs that decided something are listed in the following table, with
the stage that each reached. Timing is at the slow corner with placement
parasitics and 5 % derates, with ideal clocks up to placement and propagated
clocks from the clock tree on, where hold is the worse of the slow and fast
corners. Area is the standard-cell area without macros.

==============================  ====================  ========  =========  =========  ========  ===  ==========
Run                             Stage reached         WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC  Area (mm2)
==============================  ====================  ========  =========  =========  ========  ===  ==========
a0_synth_memories               synthesis, failed     n/a       n/a        n/a        n/a       n/a  n/a
a0_grid_metal5                  grid, failed          n/a       n/a        n/a        n/a       n/a  n/a
a0_sram_capacitance             placement, failed     n/a       n/a        n/a        n/a       n/a  n/a
a0_scan_constraints             placement             n/a       n/a        n/a        n/a       n/a  n/a
a0_first_placement              placement             -4.78     -8,102.91  -0.71      n/a       n/a  1.725
a0_grid_metal5_rails            grid                  n/a       n/a        n/a        n/a       n/a  n/a
a0_tie_cells                    placement             n/a       n/a        n/a        n/a       n/a  n/a
a0_trial_outline                placement             -2.98     -588.77    -0.72      n/a       n/a  1.662
a0_trial_placement (a8d2106)    placement             -2.11     -409.26    -0.71      n/a       n/a  1.488
a0_trial_placement (c772596)    placement             -1.63     -371.58    -0.71      n/a       n/a  1.491
a0_clock_tree                   clock tree            -2.10     -493.51    -0.11      n/a       n/a  1.955
a0_global_route                 global route, failed  n/a       n/a        n/a        39,487    n/a  1.955
a0_edge_floorplan (d306868)     global route, failed  -0.33     -1.70      -0.44      35        n/a  1.630
a0_freeze_outline B             global route, failed  -0.05     n/a        +0.02      1,279     n/a  1.658
a0_freeze_outline C1            global route, failed  -0.03     -0.03      -0.03      45        n/a  n/a
a0_freeze_outline C2            global route          -0.65     -2.39      -0.16      0         n/a  1.659
a0_freeze_outline D (f9c20ab)   global route          -0.10     -0.18      -0.17      0         n/a  1.657
a0_gate_on_gate E               clock tree, stopped   -0.06     -0.22      -0.19      n/a       n/a  1.664
a0_full_pass F                  global route          -0.10     -0.48      -0.28      0         n/a  1.655
a0_full_pass F, routed          detailed route        -0.95     -191.36    -0.16      0         0    1.676
a0_full_pass F, repaired        routed repair         -0.10     -0.27      +0.02      0         0    1.679
sign-off of F, routed           sign-off run 1        -1.55     n/a        -0.15      0         n/a  n/a
sign-off of F, repaired         sign-off run 2        -0.66     -58.26     >= 0       0         n/a  n/a
a0_closure G (586936d)          global route          -0.33     -5.36      +0.01      0         n/a  1.590
a0_closure G1, routed           detailed route        -1.39     -130.4     -0.01      0         0    n/a
a0_closure G2 (6e15c9e)         routed repair x1      -0.36     -8.93      -0.11      0         0    1.619
a0_closure G3 (7e738b5)         routed repair x2      -0.09     -1.34      -0.01      0         0    1.622
b0_outline on F                 global route          -0.28     -0.72      -0.06      0         n/a  1.639
b0_outline G (586936d)          global route          -0.39     -3.94      -0.08      0         n/a  1.595
b0_outline G, repaired          routed repair         -0.51     -5.26      +0.00      0         0    1.622
run_h A0 (13a41de)              global route          -0.26     -3.68      -0.14      0         n/a  1.611
run_h A0, routed                detailed route        -0.25     -0.42      -0.10      0         0    n/a
run_h A0, repair stopped        routed repair         n/a       n/a        n/a        n/a       n/a  n/a
run_h A0 (b8d27cc)              routed repair x2      -0.15     -0.54      -0.07      0         0    1.665
run_h B0 (13a41de)              global route          -0.08     -0.16      -0.02      0         n/a  1.618
run_h B0, routed                detailed route        -0.38     -8.95      -0.06      0         0    n/a
run_h B0 (b8d27cc)              routed repair x2      -0.08     -0.22      +0.03      0         0    1.671
run_i A0 (459332d)              routed repair x2      -0.09     -0.25      +0.03      0         48   n/a
run_i B0 (459332d)              routed repair x2      +0.04     0.00       +0.05      0         0    n/a
run_j J2 A0 (68f750a)           repair, stopped       n/a       n/a        n/a        0         45   n/a
run_j J3 A0 (39b4430)           repair, stopped       n/a       n/a        n/a        0         24   n/a
run_j J3 B0 (39b4430)           repair, stopped       n/a       n/a        n/a        0         20   n/a
run_j J5 A0 (2807b4d)           routed repair x3      -0.05     -0.10      +0.05      0         0    1.668
run_j J5 B0 (2807b4d)           routed repair x3      +0.03     0.00       +0.05      0         0    1.672
run_k K1 A0 (23ed7cf)           clock edits, last     +0.04     0.00       +0.05      0         0    n/a
run_k K1 B0 (23ed7cf)           clock edits, last     +0.01     0.00       +0.05      0         0    n/a
run_k K2 A0 (ecd0533)           clock edits, stopped  n/a       n/a        n/a        0         12   n/a
run_k K3 A0 (8210cb3)           clock edits, last     +0.03     0.00       +0.05      0         0    1.668
run_k K2 B0 (ecd0533)           clock edits, last     +0.01     0.00       +0.05      0         0    1.673
run_l A0 (7ae1fb4)              make signoff          +0.03     0.00       +0.05      0         0    1.668
run_l B0 (7ae1fb4)              make signoff          +0.01     0.00       +0.05      0         0    1.673
run_n M A0 (ac99a4f)            global route          -0.26     -3.68      -0.14      0         n/a  1.611
run_n M B0 (ac99a4f)            global route          -0.08     -0.16      -0.02      0         n/a  1.618
run_n N1 A0                     clock tree            -0.01     -0.02      +0.02      n/a       n/a  n/a
run_n N2 A0                     clock tree            -0.02     -0.03      +0.02      n/a       n/a  n/a
run_n N3 A0                     clock tree            n/a       n/a        n/a        n/a       n/a  n/a
run_n N4 A0                     clock tree            n/a       n/a        n/a        n/a       n/a  n/a
run_n N5 A0                     global route          -0.55     -79.07     +0.03      0         n/a  1.578
run_n N5 B0                     global route          -0.35     -7.36      +0.01      0         n/a  1.586
run_n N6 A0                     global route          -0.39     -13.61     +0.03      0         n/a  1.578
run_n N6 B0                     global route          -0.51     -14.32     -0.01      0         n/a  1.575
run_n N7 A0                     global route          -0.27     -10.93     +0.03      0         n/a  1.579
run_n N7 B0                     global route          -0.52     -9.26      -0.00      0         n/a  1.579
run_o O1 A0 (43edcf4)           repair, stopped       -1.52     -123.97    -0.03      0         0    n/a
run_o O1 B0 (43edcf4)           repair, stopped       -1.05     -100.29    -0.00      0         0    n/a
run_o O2 A0 (3cfb903)           make signoff          +0.04     0.00       +0.05      0         0    1.638
run_o O2 B0 (3cfb903)           make signoff, failed  -0.03     -0.06      +0.05      0         0    1.636
run_p A0 (55828fa)              make signoff, failed  -0.29     -0.29      +0.05      0         0    1.644
run_p B0 (55828fa)              last round            +0.11     0.00       +0.05      0         0    1.638
run_q A0 (f8cbbc1)              make signoff          +0.09     0.00       +0.05      0         0    1.643
run_q B0 (f8cbbc1)              make signoff          +0.11     0.00       +0.05      0         0    1.638
run_r A0 (b4007e5)              clock tree, stopped   n/a       n/a        n/a        n/a       n/a  1.539
run_s A0 (91260ab)              round two, stopped    -3.85     -232.57    +0.02      0         0    1.630
run_s B0 (91260ab)              round two, stopped    -0.93     -33.12     +0.04      0         0    1.624
run_t A0 (f1a31e2)              make signoff          +0.08     0.00       +0.02      0         0    1.688
run_t B0 (f1a31e2)              make signoff          +0.10     0.00       +0.05      0         0    1.680
run_u A0 (0a56b3e)              make signoff          +0.09     0.00       +0.05      0         0    1.675
run_u B0 (0a56b3e)              make signoff          +0.18     0.00       +0.05      0         0    1.666
run_v A0 (2cc1295)              make signoff          +0.09     0.00       +0.05      0         0    1.675
run_v B0 (2cc1295)              make signoff          +0.18     0.00       +0.05      0         0    1.666
==============================  ====================  ========  =========  =========  ========  ===  ==========

The first four runs were made on a netlist with the frozen ports and the
ten macros before the RTL was complete, so their timing and area say
nothing about the design and are not given. The clock tree and global route
runs and the trial outline run were made on commit de9704b with the
uncommitted retiming of six command-unit files (``TAG_ENTRIES`` 32), before
commit c772596. The global route run ended with overflow after five rip-up
rounds, so its timing is not given. The DRC column gives the detailed
router's own count; the kit's deck ran only in sign-off run 1. From ``a0_edge_floorplan`` on, timing is given at global
route with global-route parasitics and propagated clocks, and area includes
the tree and repair buffers. For runs B and C1 the figures are those of the
repair stage on its incremental routes, since their final route failed; C2
ran at six threads, and its final route is the repeat with 30 rip-up
rounds. Run D's route and everything built on it used a tree that hung
clock gates below other gates (``a0_gate_on_gate``), so its logic was wrong.
Routed rows give the flow's nominal extraction, sign-off rows sign-off's
slow corner (1.12 times the extracted capacitance) for setup and the worst
corner for hold. Sign-off run 1 judged the routed database before repair,
and run 2 the repaired one, without DRC (``a0_full_pass``). From run G on,
routed rows give sign-off's slow corner, which the flow now reads exactly
(``a0_closure``), and the area of G is the design area of the global-route
log less the ten macros. The B0 rows are placed and routed from A0's
netlist in the B0 outline (``b0_outline``). Run H (``run_h``) built both
revisions at seven threads with estimates fitted to extraction; its routed
repair on A0 was stopped ten minutes in and started again on commit
b8d27cc, which buffers long nets. Run I (``run_i``) repeated the routed
repair of both revisions on run H's detailed routes with the clock nets
parted by driver copies; its A0 ended with 48 routing violations (the DRC
column gives the router's count), and its area was not measured. Run J
(``run_j``) placed the cells of the routed repair around the SRAM pairs;
its attempts J2 and J3 were stopped in the router on the shorts given, and
J5 built both revisions again from an empty build folder at seven threads
(the same routed databases as run H) with three repair rounds, the first
two on commit e19788f; its area is that of the floorplan check on the final
DEF. Run K (``run_k``) added the clock edits and a last repair round
after J5's third round, in build folders that held J5's stages; K1 failed
sign-off's clock slew check, K2's A0 stopped in the router on the Metal5
shorts given, and K3 (A0) and K2 (B0) were the layouts of ``views/``. Run L (``run_l``)
built both revisions from an empty build folder and ran ``make signoff``;
every checkpoint equals run J5's and run K's, and its layouts are those of
``views/`` and release 1.0.
Run M (``run_n``) rebuilt release 1.0 from an empty build folder as the
baseline of the clock tree by region; runs N1 to N7 built that tree on run
M's placement, N1 to N4 on A0 alone at the tree checkpoint (the slacks are
those of the tree stage's log after its repair, n/a where the log was not
kept), N5 to N7 on both revisions up to global route. N1 to N5 ran
uncommitted states of the tree script that the record describes, N6 the
tree of commit 25be1da, and N7 is ``CLOCK_TREE=regions`` of the commit
that adds its figures. The area of the
M and N rows is the standard-cell area of the global-route checkpoint by
``scripts/cell_area.tcl``.
Run O (``run_o``) is ``make signoff`` with the tree by region as the
default, from an empty build folder; its tree checkpoints and global
routes equal N7's. O1 stopped in the first routed repair round on both
revisions; its rows give that round's figures on the extracted routes
before repair, and the DRC column the detailed router's count. O2 ran
``make signoff`` again in the same clone on commit 3cfb903 from the first
repair round; its rows give sign-off's slack check of a run of its own
(``--only``), B0's TNS as the sum of its five output misses, the DRC column
the router's count of the last round, and the area that of the floorplan
check on the final DEF.
Run P (``run_p``) is ``make signoff`` of commit 55828fa from an empty
folder; its A0 row gives sign-off's slack check of a run of its own and the
floorplan check's area on the final DEF, its B0 row the figures of the
last round's log after its route and extraction (B0's checks follow in the
record), the DRC column the router's count of the round, and the area
that of the floorplan check on the final DEF.
Run Q (``run_q``) built commit 0b66fea from an empty folder and ran ``make
signoff`` on commit f8cbbc1, which adds the views of that build; its rows
give sign-off's slack check within ``make signoff``, the router's count of
the last round and the floorplan check's area on the final DEF. Its
layouts are release 1.1's.
Run R (``run_r``, in ``rtl_repairs.rst``) synthesized release 1.1's RTL
again and was stopped in its tree stage; its row gives the area after
detailed placement. Run S (``run_s``) built the repaired RTL of commit
91260ab and was stopped in the second routed round; its rows give the
first round's log after its route and extraction, the router's count of
detailed routing and the area after the route repair. Run T (``run_t``)
ran the routed rounds and final stages of run S's build with the mended
rounds and ``make signoff`` on commit f1a31e2, which adds the views of
that build; its rows give sign-off's slack check of the record runs (B0's
repeated alone), the router's count of the last round and the floorplan
check's area on the final DEF. Its layouts are release 1.2's.
Run U (``run_u``) built the RTL repaired after release 1.2 (commit fcdc74c)
with the SRAM diodes left out (commit 467db09) from an empty folder, ran
the last round with commit e85f86a and ``make signoff`` on commit
0a56b3e, which adds the views of that build; its rows give sign-off's
slack check of the record runs, the router's count of the last round and
the floorplan check's area on the final DEF. Its layouts are release
1.3's.
Run V (``run_v``) continued run U's build with one more routed round, which
judges the SRAM inputs with the metal inside the macros (commit d28c5a9),
and ran ``make signoff`` on commit 2cc1295, which adds the views of that
build (B0's ``signoff run`` again in a run of its own); its rows give
sign-off's slack check of the record runs, the router's count of the
antenna round and the floorplan check's area on the final DEF. Its
layouts are release 1.4's.
``a0_flow_checks`` records how each stop of the flow was made to fail once.

2. Picture
==========

``a0_place.png`` shows the placed A0 of run G (``a0_closure``) on the RTL
of commit 6009e59, in the outline of RTL freeze, before the clock tree. It
is generated from the placed DEF by ``scripts/layout_image.py`` through
``make place-image``. Cells are green, SRAMs purple and the placement
blockages (channels of the middle pair, A0 strip above row N) hatched in
orange.

``run_o_a0_route.png`` and ``run_o_b0_route.png`` show the routed A0 and B0
of run O2 (tree by region, not a release), drawn from its final GDS files
by ``scripts/layout_image.py`` with the colours below.
``run_p_a0_route.png`` and ``run_p_b0_route.png`` show the routed A0 and
B0 of run P, drawn from its final GDS files in the same way.

``a0_route.png`` and ``b0_route.png`` show the routed A0 and B0 of run V
(release 1.4), drawn from its final GDS by ``scripts/layout_image.py`` as
``make final-image`` calls it: Metal2 red, Metal3 green, Metal4 yellow
and Metal5 blue. The pictures of releases 1.0 (run K's GDS, which run L
rebuilt unchanged), 1.1 (run Q), 1.2 (run T) and 1.3 (run U) are in their
commits; release 1.4's differ from release 1.3's only where the antenna
round rerouted a few nets. Metal5 carries most of the long horizontal routes between the west
pins and the drive ports, over both halves of the logic.

``a0_congestion.png`` shows the overflow of ``a0_global_route`` per 20 um
tile, on a square-root scale from dark blue (none) to red (59, the worst
tile), with the macro outlines in white. It is drawn from the router's
congestion report and the placed DEF by ``scripts/congestion_map.py``
through ``make route-image``.

``a0_freeze_congestion.png`` shows, in the same way, the overflow of run B of
``a0_freeze_outline`` after its incremental route of the repaired nets
(1,279, worst tile 11): the vertical stripes over the middle pair are wires
laid where no track is free, and the cluster north-west of the pair is the
horizontal overflow that the layer reductions then removed. Runs C2 and D
ended with no overflow, so their maps are empty.

``signoff.csv`` holds the main figures of the last record runs of both
revisions, those of run V's ``make signoff`` on commit 2cc1295 (B0's from
``make signoff-check-b0`` on the same commit). It is
written by ``signoff run signoff/satl_REV.toml --record`` and is not
edited by hand.
