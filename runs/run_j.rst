====================================================
A0 and B0 run J: routed repair around the SRAM pairs
====================================================

1. Run
======

Run J repeated the routed repair of runs H and I. For attempts J1 to J4
a clone of the repository was given a build folder whose stages up to
detailed routing are run H's (the same files, linked), and
``make REV=a0 THREADS=7 finish`` and ``make REV=b0 THREADS=7 finish`` ran
side by side; make found every stage up to detailed routing unchanged and
ran the routed repair (``eco``, ``eco2``), fill, final database, GDS and
views again. The first three attempts were stopped once their cause was
read (section 3). The fourth, on commit e19788f, was cut off in its second
repair round when its machine was shut down, and its build folder was lost
with it. Attempt J5 ran the same two commands on the same commit from an
empty build folder on a new machine of the same kind, so every stage from
synthesis on was made again at seven threads; the figures of section 4
come from J5.

2. Causes found in run I
========================

The SRAM pairs stand across the block (ports 0 and 1, banks 2 and 3, back
to back, from y 593 to 831 um), and the only ways through them north to
south are the 100 um channel between the two pairs, the west end and the
east end. Run I placed every new cell by the centre of its loads alone:

- A0's copies ``clock_clone_0`` and ``clock_clone_2`` went about 340 um
  north of their parents' drivers (``clock_clk_2232``, ``clock_clk_2225``,
  south of the bank 3 pair), so each parent net gained a branch across the
  pair. The routed A0 of run I has no Metal4 wire over any SRAM; the router
  took those two branches over the pair on Metal5 with vertical jogs through
  the pair's supply straps, and left 96 shorts in round one and 48 in round
  two.
- A0's ``clock_clk_205`` (520 fF at sign-off) and B0's ``clock_clk_207``
  (465 fF) drive a copy or a tree buffer on the far side of a pair, so their
  nets run around its end.
- The capacitance step placed ``capacitance_split_1954745`` at the centre
  of loads 580 um north, across the bank 2 pair, from
  ``u_command.u_queue0.issue_cmd[123]`` (a register of the smallest size),
  whose net then ran around the pair's west end: 3.322 ns of slew at the
  buffer's input against 2.507.

3. Attempts and changes
=======================

=====  ========  ===================================================================  ==================================================
Try    Commit    Change                                                               Outcome
=====  ========  ===================================================================  ==================================================
J1     68a2b09   copies and capacitance buffers placed halfway along the shortest     B0 stopped in the clock step: the capacitance
                 path around the macros where a direct connection crosses one;        report lists the input port usb_dout_data[29],
                 clock nets over the capacitance limit parted too; design rules       which the pin search does not find
                 repaired again after the capacitance split
J2     68f750a   violators found as cell pins or ports                                B0 round one: setup -0.711 ns, hold -0.214 ns,
                                                                                      0 routing violations, 31 capacitance pins; A0's
                                                                                      router at 45 to 48 Metal5 shorts after 57
                                                                                      iterations, on the parents of the copies placed
                                                                                      around the bank 3 pair; both stopped
J3     c2d7e35   Metal4 over each macro given no global-route capacity; a clock net   A0: 24 Metal5 shorts after the first routing,
       39b4430   parted only below a buffer at least as strong as its driver          those of J2 at J2's coordinates; B0: 18 Metal4
                                                                                      shorts and 2 Metal5 spacing violations; both
                                                                                      stopped in their router
J4     e19788f   Metal4 capacity restored; a clock net whose groups of loads lie      cut off by the machine's shutdown in round two;
                 across a macro from its parent's driver is not parted                round one, as its log read before: B0 parted no
                                                                                      clock net, 27 capacitance buffers, 0 routing
                                                                                      violations, setup -0.376 ns, hold +0.022 ns; A0
                                                                                      parted clock_clk_205 alone, 31 capacitance
                                                                                      buffers, 0 routing violations
J5     e19788f   none; every stage made again from an empty build folder, up to       round two: A0 setup -0.018 ns, hold +0.035 ns;
                 the second repair round                                              B0 setup -0.096 ns, hold +0.050 ns (section 4)
J5     722ba4d   a third repair round (eco3) on the second's results                  both stopped in the third round's legalization
                                                                                      check: 6 A0 and 41 B0 new tie cells off the
                                                                                      sites (DPL-0033)
J5     2807b4d   every new tie cell listed as movable in legalization; the first      section 4
                 two rounds' results carried forward
=====  ========  ===================================================================  ==================================================

In J2, B0's worst setup path was launched through ``clock_clone_1``, the
copy of ``clock_clk_2347``, whose parent is the delay-trim buffer
``clock_trim_7_0_clock_clk_2347`` (sg13g2_buf_2): with the copy's branch
it drove 0.179 pF at 0.57 ns of slew, and the registers below launched
0.45 ns late. Hence the rule of commit 39b4430. In J3 the global router,
with no Metal4 capacity over the SRAMs, still sent A0's two parent nets
across the bank 3 pair (the router's report after its first routing
listed the same 24 Metal5 shorts at the same coordinates in J2 and J3), so the
capacity of the SRAMs was not the cause, and on B0 the changed capacity
gave new Metal4 shorts; commit e19788f takes it back and leaves such
clock nets unparted. The capacitance buffers keep their placement around
the macros: in J2, J4 and J5 their nets routed without a violation.

J5 made every stage from synthesis to detailed routing again at seven
threads, and its routed database read what run H's did (setup -0.247 ns
and hold -0.098 ns on A0, -0.377 ns and -0.055 ns on B0, before repair).
Its second round left one worst path on each revision:

- A0, -0.018 ns: ``u_port1.u_sata.sactive[13]`` to
  ``u_port1.u_segbuf.drive_none[0]``, the logic path of runs H and I (19
  cells, ``nand4_1`` at 0.82 ns and ``nor3_2`` at 0.77 ns).
- B0, -0.096 ns: ``u_port0.u_sata.data_request`` to
  ``u_port0.u_sata.u_tx_queue.out_data[31]``, where ``_194996_``
  (``sg13g2_a22oi_1``) drives 0.132 pF at 1.71 ns of slew into a
  ``buf_16`` on a net that the round had routed again; the round's repair
  had read +0.075 ns before routing.

After round one A0 had read -0.881 ns at ``usb_dout_data[97]``, where
``_227928_`` (``sg13g2_nand2_1``) drove 0.256 pF at 2.37 ns of slew, and
round two repaired it. Since each round repairs what the round before left
on nets whose routes extract above their estimate, and the rounds went
from -0.881 to -0.018 ns (A0) and -0.376 to -0.096 ns (B0), commit
722ba4d added a third round.

That round stopped in the check after its first legalization: new SRAM
tie cells stood off the sites. The tie step removes each tie cell that it
empties and names new ones by the first free number, so a new cell could
take the name of one removed in the same round; the list of masters taken
at the start of the round then held it as unchanged, and legalization
locked it where it was made. Commit 2807b4d lists every new tie cell as
movable. Rounds one and two were not made again on that commit: their
stamps were carried forward by hand, since their logs show no tie cell off
the sites, so no reused name arose in them, and the change touches nothing
else. A build from an empty folder on commit 2807b4d makes them again and
was not run. The tie step also splits SRAM tie nets again in every round
(A0: 913, 326 and 150 pins moved in rounds one to three), since
legalization moves the new tie cells up to 60 um, beyond the 50 um reach;
this churn was not changed.

4. Figures
==========

Timing is the flow's own on extracted parasitics, setup at the slow corner
and hold the worse of slow and fast, in ns, given as setup / hold. Pin
counts are the flow's capacitance violators at the slow corner after each
round. The times are those of ``build/REV/logs/*.time`` of J5, on a
machine of 15 cores with the two revisions side by side at seven threads
each.

=========================  ==================  ==================
Figure                     A0 J5               B0 J5
=========================  ==================  ==================
routed, before repair      -0.247 / -0.098     -0.377 / -0.055
clock nets parted          1 (round one)       none
round 1                    -0.881 / -0.004     -0.376 / +0.022
round 1 capacitance pins   44                  26
round 1 routing            0 violations        0 violations
round 2                    -0.018 / +0.035     -0.096 / +0.050
round 2 capacitance pins   2                   6
round 3                    -0.049 / +0.050     +0.029 / +0.050
round 3 capacitance pins   1                   3
nets routed again          3,093, 760, 145     3,105, 422, 122
routing, every round       0 violations,       0 violations,
                           0 antenna nets      0 antenna nets
detailed route             3,084 s             3,067 s
routed repair              3,725 + 1,265       2,053 + 1,694
                           + 831 s             + 844 s
=========================  ==================  ==================

Sign-off (``signoff run signoff/satl_REV.toml --only
slack,clocks,electrical,routing`` on the final databases of J5) read:

=========================  ==================================  ==================================
Check                      A0 J5                               B0 J5
=========================  ==================================  ==================================
setup, slow corner         -0.049 ns, 3 of 31,293 endpoints,   +0.029 ns, met
                           TNS -0.104 ns
hold, every corner         +0.048 ns, met                      +0.050 ns, met
flow against sign-off      setup within 0.5 ps, hold 1.3 to    setup and hold within 0.5 ps
                           2.3 ps
capacitance, slow corner   1 pin, clock_clk_206/X 473.9 fF     3 pins, place30781/X 364.0 fF
clock slew, typical        184.8 ps, 7 of 15,229 pins          255.05 ps, 3 of 15,229 pins
port register skew         met                                 met
routing                    6 of 6                              6 of 6
=========================  ==================================  ==================================

The flow's figures (``reports/11_timing_func.rpt`` of the final stage) are
given to the picosecond, hence the ranges of the row that compares them.
The full sign-off runs with ``--record`` are given in section 6.


5. Left
=======

- A0 setup: the logic path ``u_port1.u_sata.sactive[13]`` to
  ``u_port1.u_segbuf.drive_none[0]`` (19 cells) misses by 0.049 ns. The
  third round's repair read +0.063 ns on the estimates of the nets that it
  changed, and the same path read -0.049 ns once those nets were routed
  and extracted, so a further round was not run; the path is not retimed
  in the RTL.
- Capacitance: A0's ``clock_clk_206`` (474 fF) is the tree buffer below the
  clock gate of ``u_port0.u_sata``'s pending registers, which the routed
  repair does not part since the gate (``sg13g2_slgcp_1``) is weaker than
  the buffer. B0's ``clock_clk_2347`` (324 fF, below a delay-trim
  ``buf_2``) and ``clock_clk_2236`` (301 fF, whose parent has 8 loads) are
  left by the same rules, and ``place30781`` (364 fF) is a buffer whose
  net the third round read on its estimate.
- Clock slew: A0's 7 pins are on ``clock_clk_190`` below the copy
  ``clock_clone_0``, and B0's 3 on ``clock_clk_193`` below
  ``clock_clk_207``. The routed repair leaves both nets unparted, since a
  group of their loads lies across a macro from their parent's driver. The
  cause lies in the tree, whose leaf clusters take registers on both sides
  of an SRAM pair; the tree was not built again.
- The SRAM tie step splits tie nets again in every round (section 3).
- Rounds one and two of J5 ran on commit e19788f and were carried forward
  to commit 2807b4d without being made again (section 3).
- The duplicate-code probe over the changes of run J finds one pair of
  alike loops in ``flow/eco.tcl`` (``point_free`` and ``path_blocked``),
  which were left as they are.
- ``make signoff`` was not run as one command; J5 ran its make stages, the
  sign-off runs and the project's checks one by one.

6. Full sign-off
================

``signoff run signoff/satl_REV.toml --record -j 7`` ran on the final
databases of J5, both revisions side by side, from the clone in which they
were built (commit 694539e, whose pending list and views are J5's). The
clone has no specification lock folder beside it, so the ``lock`` check
read N/A there; CI runs it.

===========  ==================================================  ==================================================
Revision     Verdict                                             Open
===========  ==================================================  ==================================================
A0           SIGNOFF OPEN: 26 passed; N/A lock, frozen, levels,  slack (setup -0.049 ns), clocks (slew 184.8 ps at
             faults, record                                      7 pins), electrical (1 capacitance pin)
B0           SIGNOFF OPEN: 28 passed; N/A lock, levels, faults,  clocks (slew 255.05 ps at 3 pins), electrical (3
             record                                              capacitance pins)
===========  ==================================================  ==================================================

Both passed DRC (862 rules, 3,339 s on A0 and 3,253 s on B0; density was
not checked), LVS 11 of 11, routing, antenna, equivalence, ``rtl``, gate
simulation 24 of 24, IR drop (A0 0.106% VDD and 0.109% VSS, B0 0.100%
and 0.103%), power (125.9 mW and 125.6 mW on the workload at typical),
bench, coverage, mutants (28 of 30 and 20 of 20), and B0 ``frozen`` 3 of
3. The project's own checks on the same databases: ``make scan-shift``
passed 16 chains on each (51 s, 48 s), ``make check-views`` 39 of 39 items
on each, the floorplan check with no failure (A0 1.668 mm2 of cells, 45.4%;
B0 1.672 mm2, 54.0%), ``make compare-pins`` 991 pins, and ``make
clock-report`` failed its own skew target as in run H (``clk`` 0.328 ns on
A0 and 0.308 ns on B0).
