=====================================================================
A0 and B0 run V: antenna repair at the SRAM inputs (release 1.4)
=====================================================================

1. Cause
========

Release 1.3 (run U) routed the SRAM pins without diodes of their own
(commit 467db09), on the grounds that the kit's SRAM abstracts give the
gate area of every input, so that antenna repair judges the SRAM inputs
like any other pin. The kit's antenna deck, made stricter as the sign-off
command's closing notes give it (a diode or driver counts only at the
layers that join it to the gate), read cumulative Metal3 ratios over the
220 that those notes let stand at gates inside three SRAMs of run U's
final GDS: 249.5 and 223.9 on A0, 238.8, 234.3 and 220.1 on B0, against
the rule's 200 (``runs/run_u.rst``, section 7).

Run U's record held that the abstracts' gate area of 0.20085 um2 was
about three times what the GDS connects to these pins. The measurements
of this run show that this is not so:

- ``scripts/sram_antenna.py`` extracts the kit's GDS of each SRAM with
  KLayout (gate as poly over active, field poly, contacts, Metal1 to
  Metal4 and their vias) and measures, for every input pin, the gate
  area and the metal area of the net that the pin's Metal2 shape
  touches. Every input reaches 0.20085 um2 of gate, as the abstract
  says, except ``A_DLY`` (0.3367 um2, as the abstract says) and the tied
  ``A_BIST_EN`` (about 50 um2, where the abstract gives 1.43).
- The same nets carry metal inside the macro of up to 74.2 times the gate
  area (``A_ADDR[3]``; ``A_ADDR[5]`` 70.6, ``A_ADDR[7]`` 63.1; the data
  inputs about 10, ``A_CLK`` 21.4). The abstracts give this as
  ``ANTENNAMAXAREACAR``, equal to the measurement within 1 on every input
  but ``A_ADDR[2]``, ``A_ADDR[3]``, their BIST twins and ``A_BIST_EN``,
  where they give less (9.42 and 20.93 for 62.7 and 74.2).
- The markers of run U's deck run were traced to their pins: each lies on
  the gate of an address input, ``A_ADDR[7]``, ``A_ADDR[5]`` and
  ``A_ADDR[4]`` of A0's ``u_port0.u_segbuf.u_bank2``, ``A_ADDR[7]`` and
  ``A_ADDR[1]`` of B0's ``u_port0.u_segbuf.u_bank3``, and ``A_ADDR[1]``
  of B0's ``u_port1.u_segbuf.u_bank2``.
- On A0's ``A_ADDR[7]`` (net ``net47197``), ``check_antennas -verbose``
  on run U's final DEF reads a cumulative ratio at Metal3 of 186.40
  (Metal2 9.25, Metal3 177.15) against 200, and the deck reads 249.5:
  the top's Metal2 and Metal3 plus the macro's own 62.7 of Metal2.

So OpenROAD's antenna check and repair count only the top's routes at an
SRAM input and leave out the metal that the macro itself connects to the
gate. Where a net reaches the pin on Metal2 and Metal3 and is joined to
its driver only above, the two together break the rule. Release 1.2's
diode at every SRAM pin hid this (run T's B0: at most 201.9 in the same
deck).

2. Repair
=========

The repair gives the SRAM inputs an antenna model that counts the inner
metal, and lets the tools' own antenna rounds repair what it finds.

- ``scripts/sram_antenna.py`` writes the measurements of section 1 for
  each SRAM type into ``build/REV/kit/CELL_antenna.csv`` at build time,
  from the kit's GDS and abstract, and stops on a pin that touches no net
  or reaches no gate.
- ``flow/sram_antenna.tcl`` gives every SRAM input listed there a new
  default antenna model whose gate area is the measured one scaled by
  the share of the limit that the inner metal leaves to the top's routes,
  less a margin of 10: gate area x (200 - 10 - inner ratio) / 200. The
  top's routes then read over 200 in ``check_antennas`` exactly when
  routes and inner metal together read over 190.
- A new last routed round, ``flow/eco_antenna.tcl`` (stage
  ``eco_antenna``, after ``eco_final``), opens the last round's routed
  and extracted database, applies the model, makes the global routes
  again for the incremental route, and routes with the antenna rounds of
  the other rounds (detailed routing, then rounds of ``check_antennas``,
  ``repair_antennas`` and detailed routing). Nothing is resized or
  buffered. The model stays on the SRAM masters of the saved database,
  so every later ``check_antennas`` judges the SRAM inputs the same way.

With the model, ``check_antennas`` on run U's final DEFs found 10 nets on
A0 and 6 on B0: the six address inputs of section 1, ``A_ADDR[3]`` of
B0's ``u_port1.u_segbuf.u_bank3``, and nine data inputs of five SRAMs
(``A_DIN`` pins of ``u_port0.u_segbuf.u_bank0``,
``u_port1.u_segbuf.u_bank1`` and ``u_command.u_status.u_sense`` on A0,
of ``u_port1.u_segbuf.u_bank0`` and ``u_port1.u_segbuf.u_bank3`` on B0),
which the deck had read at no more than 220.

The repair was chosen over diodes at chosen pins because the model lets
the tools judge every SRAM input on its routes, in this round and in any
later antenna round, and adds a diode only where one is needed.

3. Run
======

Run V continued run U's build (``runs/run_u.rst``): its folder was
copied under /var/cache, and a clone of commit d28c5a9 (the antenna
round) ran ``make REV=a0 THREADS=7 eco`` and the same for B0 side by side
from 03:49. ``make`` found every stage up to the last round current (the
stamps hash each stage's inputs, and the commits after run U's flow
change none of them), measured the two SRAM types (``sram_antenna``:
282 and 278 inputs) and ran the antenna round only, in 1,460 s (A0) and
1,450 s (B0).

The round's log reads the figures of the following table. Setup WNS at
the slow corner and hold WNS at the worse corner are read on the
extracted routes before and after the round, in ns.

==============================  ==============================  ==============================
Figure                          A0                              B0
==============================  ==============================  ==============================
before the round                +0.087 / +0.050                 +0.176 / +0.051
nets over the model's limit     10                              6
detailed routing, no change     0 violations                    0 violations
antenna round 1                 10 nets, 11 diodes              6 nets, 6 diodes
routing after the diodes        208, 12, 0 violations           145, 4, 1, 0 violations
antenna round 2                 0 nets                          0 nets
after the round, extracted      +0.087 / +0.050                 +0.176 / +0.051
pins over the rounds' limits    none                            one (``clock_clk_573/X``, 0.28
                                                                pF, as in run U)
cells (design area)             +60 um2                         +33 um2
==============================  ==============================  ==============================

The router rerouted the diodes' nets and, to clear its violations, some
of their neighbours: the timing models of the views (commit 2cc1295)
differ from run U's in about 900 to 1,200 lines each, by up to 26.5 ps on
A0 and 49.2 ps on B0 (``scan_out[6]``, clock to output at the slow
corner). The abstracts and pin files are unchanged.

The round's report of the nets before repair
(``eco_antenna/reports/9_eco_antennas_before.rpt``) came out empty,
although the log counts 10 and 6 nets; the nets of section 2 come from
the same check, with the same model, on run U's final DEFs in a session
of their own, where the report was written.

4. Stricter antenna deck
========================

``make antenna-strict REV=a0`` and ``REV=b0`` ran on run V's final GDS
files side by side, at one thread each, on commit 0886f1b, from 04:58 to
about 05:31. The target writes the stricter copy of the kit's deck from
the kit's own by the closing notes' sed recipe, and judges its marker
database with ``scripts/check_antenna_strict.py``.

========  ===================================  ==========================================
Layout    Run U (release 1.3)                  Run V (release 1.4)
========  ===================================  ==========================================
A0        90 markers, worst 249.5: FAIL        8 markers, worst 200.5 (Metal4): PASS
B0        74 markers, worst 238.8: FAIL        44 markers, worst 200.2 (Metal5): PASS
========  ===================================  ==========================================

Every marker left lies on a gate outside the SRAMs (A0 at (2252.2,
458.2), B0 at (849.1, 388.1) and (721.9, 851.1), among others), at 200.0
to 200.5 against 200, which the closing notes let stand up to 220. The
target itself also ran on run U's A0 GDS, from 06:41 to 07:23 on commit
2cc1295 (``ANTENNA_STRICT_GDS`` pointing at run U's build), and failed:
90 markers, 20 of them over 220 (249.5 and 223.9). Run U's B0 column is
the verdict of the same script on the marker database of run U's deck
run (``runs/run_u.rst``, section 7), made with the same recipe by hand;
the target was not run on run U's B0 GDS. The check
script's own cases (``tests/test_check_antenna_strict.py``, in CI) fail it
on a ratio over the allowance, a marker of a rule without a ratio, a
marker without its ratio, a category without a limit and a missing or
cut report.

The target's first two runs failed without a verdict: the two revisions
wrote the same copy of the deck at once (commit 7db0d48 gives each its
own), and the deck took the report's relative path from the GDS's folder,
could not write it and exited with 0, which the verdict script caught as a
missing report (commit 0886f1b makes the paths absolute and reads the
deck's log for errors).

5. Sign-off
===========

``make signoff THREADS=7`` ran three times on run V's build, from clones
in the project's usual folder whose ``build`` link led to it.

- On commit 83bee64, from 04:14, it built fill, the final database, GDS
  and views (A0 and B0 in about 6 minutes) and started the checks. Both
  ``signoff run``\ s failed ``rebuilt``, since ``views/`` still held
  release 1.3's timing models, and the kernel stopped B0's ``signoff
  run`` for memory 26 minutes in, while two runs of the stricter deck
  shared the machine. It was stopped.
- Commit 2cc1295 copied the views of the build, and ``make signoff
  THREADS=7`` on it ran from 05:05 to 06:52, finding every stage
  current. The kernel stopped B0's ``signoff run`` for memory again, 16
  minutes in, while the two deck runs of section 4 still ran; the rest of
  B0's checks in it ran, and A0's all passed but the two below.
- ``make signoff-check-b0 THREADS=7 SIGNOFF_FLAGS=--record`` on the same
  commit ran B0's ``signoff run`` and checks again, from 05:36 to 07:10.

The clone stood in the project's usual folder, so ``lock`` ran in these
runs (3 of 3 on each). The verdicts are listed in the following table.

========  ====================================================================
Revision  ``signoff run signoff/satl_REV.toml -j 7 --record``
========  ====================================================================
A0        SIGNOFF PASS: 30 passed; N/A frozen, levels, faults, record
B0        SIGNOFF PASS: 31 passed; N/A levels, faults, record
========  ====================================================================

B0's ``frozen`` check passed 3 of 3 against A0's final database. The
figures of the record runs (``runs/signoff.csv`` and each run's report)
are listed in the following table.

==============================  ========================================  ========================================
Figure                          A0                                        B0
==============================  ========================================  ========================================
setup, slow                     +0.087 ns                                 +0.176 ns
hold, fast                      +0.050 ns                                 +0.051 ns
worst capacitance               SRAM ``A_DOUT[31]``, 62.52 of 64 fF       SRAM ``A_DOUT[27]``, 56.01 of 64 fF
worst slew, slow                SRAM ``A_DIN[55]``, 0.511 of 0.595 ns     SRAM ``A_DIN[21]``, 0.592 of 0.595 ns
port register skew, slow        0.160 ns                                  0.173 ns
clock slew, typical             112.6 ps                                  108.8 ps
workload power, typical         117.7 mW (clock network 27.8 mW)          117.3 mW (clock network 27.9 mW)
static IR drop, VDD / VSS       0.082% / 0.091%                           0.086% / 0.107%
LVS                             11 of 11, 217,121 instances               11 of 11, 207,577 instances
DRC                             862 rules, none violated (5,122 s)        862 rules, none violated (5,048 s)
antenna (OpenROAD's check)      1 of 1                                    1 of 1
logic cells (``size``)          66,774, 15,504 registers                  the same netlist
cells, floorplan check          1,674,813 um2                             1,666,258 um2, 53.8% of the core less
                                                                          macros
==============================  ========================================  ========================================

Sign-off's antenna check reads the final database, which carries the
antenna model of ``flow/sram_antenna.tcl`` on its SRAM masters, so it
judged the SRAM inputs with their inner metal counted.

``make signoff`` exited with status 2, and ``make signoff-check-b0`` with
status 2, for two of the project's own checks, as in release 1.3:

- the clock reports fail on the tree's spread, ``clk`` 0.308 ns (A0) and
  0.301 ns (B0) and A0's ``mcu_clk`` 0.195 ns, against 150 ps
  (``signoff/pending``, clock_skew); the tree is run U's;
- the floorplan check fails on A0: its cells, read in the B0 core, take
  54.1% (``signoff/pending``, b0_utilization). On B0 it passed at 53.8%.

Every other check passed: the scan shift (16 chains, 15,504 flip-flops,
127 s on A0 and 114 s on B0), the views check (timing models within
0.88 ps (A0, ``usb_din_data[9]`` clock to output at the slow corner) and
0.23 ps (B0) of flat timing), the pin comparison (991 pins, no finding)
and the four-state reset run (2 passed). ``make final-image`` drew
``a0_route.png`` and ``b0_route.png`` from run V's final GDS.

6. Release runs and open items
==============================

``signoff run signoff/satl_REV.toml --release -j 7`` ran on each revision
on commit a34dabf, which adds the record of section 5 and the pictures, in
an output folder of its own, from a clone in the project's usual folder
whose ``build`` link led to run V's build folder, from 07:08 to 07:40. A0
gave SIGNOFF PASS with 31 passed (N/A frozen, levels, faults) and B0
SIGNOFF PASS with 32 passed (N/A levels, faults). ``lock`` passed 3 of 3
and ``record`` 18 of 18 on each, and B0's ``frozen`` 3 of 3. Their DRC
leaves out the kit's extra rules on a release of over 10,000 cells, which
the runs of section 5 passed with all 862 rules.

The following items stay open.

- The routing stage's own antenna repair (``flow/detail_route.tcl``) and
  the rounds before the antenna round still judge the SRAM inputs without
  their inner metal, so a build from an empty folder routes them as run U
  did and the antenna round repairs them last. Applying the model there
  too would change detailed routing and every later stage, and was not
  run.
- The antenna round's report of the nets before repair came out empty
  (section 3).
- The model's margin of 10 was chosen from one net's difference between
  the deck and ``check_antennas`` (0.4) and was not varied; the deck
  reads every SRAM gate of run V under 200.
- The clock tree, the SRAM pin margins, the routed recovery stage, A0's
  cells read in the B0 core and the logic cell ceiling stay open as in
  release 1.3 (``signoff/pending``).
- ``buffer_slew_drivers`` in ``flow/eco_final.tcl`` repeats the insertion
  loop of ``buffer_weak_drivers``; merging them runs the last round
  again.

7. RTL checks and CI
====================

The RTL is release 1.3's. The record runs of section 5 ran sign-off's
bench (16 of 16 items), mutation and coverage checks on it again: 98.71%
of lines and 98.35% of branches, and 28 of 30 and 20 of 20 mutants
caught, as in release 1.3 (``runs/run_u.rst``, section 8).

The CI rehearsal (a clean clone, empty HOME, ``.ci/run`` at the lowest
priority beside the two ``--release`` runs) gave rc 0 in 2,183 s on commit
a34dabf, with 102 pytest cases passed (the new
``tests/test_check_antenna_strict.py`` among them) and one skipped, the
full-netlist scan shift that ``make signoff`` runs instead. The commits
after a34dabf change documents, the pending list and comments of
``flow/detail_route.tcl``, which CI does not run.
