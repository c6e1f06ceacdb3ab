=====================================================================
A0 and B0 run L: make signoff from a clean checkout, release 1.0
=====================================================================

1. Run
======

Run L built both revisions from an empty build folder in a fresh clone of
the repository, with the specification's lock folder beside it, at seven
threads a stage. The clone started on commit 6dbc8a0, whose ``make
signoff`` builds A0's global placement first and then both revisions side
by side. ``make REV=a0 global_place`` and then ``make -k -j2
signoff-build-a0 signoff-build-b0``, the build half of ``make signoff``,
ran from 05:47 to 08:59. Both builds reached their views and then failed
in ``clock-report``, an own check of the tree checkpoint, which in that
commit belonged to the build target, so ``make signoff`` would have run
none of the checks.
Commit 7ae1fb4 moved the clock report among each revision's checks, and
the testbench commit adc9ca5 came in between. ``make signoff`` then ran
on 7ae1fb4 in the same clone from 09:11. It found every stage of both
revisions current, since the stamps hash their inputs and neither commit
changed one, and ran the checks.

The build repeated run K exactly. Every checkpoint that run K kept was
compared by its SHA-256 with run L's, and all were equal: synthesis,
global placement, the clock tree and global route against run J5, and
detailed route, the three repair rounds, the clock round, the last round
and ``11_final.odb`` of both revisions against run K (A0 K3 and B0 K2).
The rounds one to three that run K had carried forward from J5 are
therefore what the committed scripts make from an empty folder, and the
committed views equal the built ones.

2. Build
========

The stage times are those of ``build/REV/logs/*.time``, with A0 and B0
side by side on 15 cores.

====================  ==========  ==========
Stage                 A0          B0
====================  ==========  ==========
synthesis to route    12 min      17 min
detailed route        3,582 s     3,520 s
repair round one      3,788 s     2,103 s
repair round two      1,219 s     1,681 s
repair round three    742 s       771 s
clock round           612 s       1,033 s
last round            648 s       688 s
fill, final, views    2 min       2 min
whole build           3 h 12 min  3 h 3 min
====================  ==========  ==========

3. Checks
=========

``make signoff`` ran in 3,207 s, both revisions' checks side by side at
seven threads each, and ended with exit status 2 on the project's own
misses below. Both sign-off runs passed; ``lock`` passed as well, since the
clone had the specification's lock folder beside it.

===========  ==================================================
Revision     ``signoff run --record`` within ``make signoff``
===========  ==================================================
A0           SIGNOFF PASS: 30 passed; N/A frozen, levels,
             faults, record
B0           SIGNOFF PASS: 31 passed; N/A levels, faults, record
===========  ==================================================

The figures equal run K's (``runs/signoff.csv`` did not change), apart
from the bench, which now drives ``test_mode`` (commit adc9ca5). A0's
worst setup path runs from ``u_port1.u_sata.sactive[13]`` to
``u_port1.u_segbuf.drive_none[0]`` and B0's from ``u_sched.grant_read[1]``
to ``u_sched.grant_used[1]``, as in run K.

=========================  ==================================  ==================================
Check                      A0                                  B0
=========================  ==================================  ==================================
setup, slow corner         +0.0337 ns                          +0.0120 ns
hold, every corner         +0.0478 ns at fast                  +0.0502 ns at fast
capacitance, slow corner   0 pins, worst 299.3 fF              0 pins, worst 299.9 fF
clock slew, typical        84.5 ps, 0 of 15,229 pins           104.1 ps, 0 of 15,229 pins
port register skew         0.367 ns                            0.169 ns
DRC                        pass, 862 rules, 2,971 s            pass, 862 rules, 2,937 s
LVS                        11 of 11                            11 of 11
IR drop, VDD / VSS         0.103% / 0.109%                     0.100% / 0.103%
power, workload, typical   125.8 mW                            125.7 mW
frozen against A0          n/a                                 3 of 3
mutants                    29 of 30, 20 of 20                  29 of 30, 20 of 20
coverage, lines/branches   98.50% / 98.29%                     the same
gate simulation            24 of 24                            24 of 24
rebuilt views              5 of 5                              5 of 5
=========================  ==================================  ==================================

The project's own checks ran within the same command:

=====================  ==================================  ==================================
Check                  A0                                  B0
=====================  ==================================  ==================================
scan shift             pass, 16 chains, 48 s               pass, 16 chains, 42 s
views check            39 of 39, within 0.23 ps            39 of 39, within 0.30 ps
floorplan check        0 failed (45.4%)                    1 failed: utilization 54.015%
                                                           (1,672,567 um2) against 54%
clock report           failed: ``clk`` skew 0.328 ns       failed: ``clk`` skew 0.308 ns
                       at slow, clock slew 157 ps at       at slow, ``mcu_clk`` 0.158 ns
                       typical
path shares            written                             written
pin comparison         991 pins, 0 findings                the same run
four-state reset run   2 of 2                              the same run
=====================  ==================================  ==================================

The clock report reads the tree checkpoint with placement estimates, before
routing and before the routed clock edits; its slew of 157 ps on A0 was
there in runs H, J5 and K alike (the same tree) and had not been listed.
Sign-off reads the routed tree at 84.5 ps. Both misses of the clock report
and the utilization miss stand in ``signoff/pending`` or below.

``signoff run signoff/satl_REV.toml --release -j 7`` then ran on both
revisions side by side in the same clone, on commit 7cc65ce (its pending
list names the clock report's slew miss), each with its own ``--out``.
Both gave SIGNOFF PASS: A0 31 passed (N/A frozen, levels, faults) and B0
32 passed (N/A levels, faults), ``record`` 18 of 18 on each against the
figures just recorded. Its DRC ran 3 items in 944 s and 975 s and left
out the kit's extra rules, which it does not run on a release of over
10,000 cells; the run within ``make signoff`` passed all 862 rules. The
release commit was tagged ``v1.0``.

4. Left
=======

- B0's utilization is 464 um2 over the project's 54% check, as in run K.
  The floorplan check's key has no revision, so it has no pending row
  (one would fail A0, which passes).
- The ``clk`` tree misses the own 150 ps skew target on both revisions, and
  A0's tree checkpoint the own 150 ps clock slew target at typical
  (``signoff/pending``).
- The margins stay thin: B0 meets setup by 12 ps, and the worst
  capacitance pins stand within 1 fF of 0.3 pF.
- Mutant 19 (``A_REN`` held high in a bank wrapper) survives. The macro's
  model then writes through to its read data, which the segment buffer
  registers but uses only after a granted read, so no port can differ; the
  bench may not reach inside the design, and the gate-level runs have no
  hierarchy.
- The build half and the check half of ``make signoff`` ran as two
  commands on two commits (section 1); neither commit changes a stage
  input, and the stamps showed every stage current.
- ``make signoff`` at the default output sync still interleaves the two
  revisions' sign-off lines in its log; each run's own log is in
  ``build/signoff/satl_REV``.
- The duplicate-code probe over this run's changes finds the core reset
  pulse of the new test-mode step written out as in the steps before it
  in the bench's ``core_reset`` case (seven lines of the same shape); it
  was left, since the bench had been signed off as it stands.
