=====================================================================
A0 and B0 run U: three repairs after release 1.2 (release 1.3)
=====================================================================

1. Repairs
==========

Top-level simulation of release 1.2 (commit 92493cb) against the interface
specification and the protocol models document showed two defects besides
the wrong-length command response that release 1.2 listed as a miss, and
B0's cells stood over the utilization target. The three RTL and flow
changes of the following table were made in one pass, and both revisions
were then laid out once for all of them. Each bench test fails on the RTL
of release 1.2 and passes after its repair.

.. list-table:: Repairs, causes and tests
   :header-rows: 1
   :widths: 22 30 30 18

   * - Defect
     - Cause
     - Repair
     - Test, release 1.2 result
   * - The compare with the most recent IU ended on the status IU of
       another command with the same tag (interface specification 3.2)
     - ``iu_parser`` ended the compare on any status IU taken with the
       compared tag, so the GOOD of an older command ended the compare of
       a rejected IU whose Response IU still waited
     - an IU that claims an entry is covered by it, so the parser holds
       only an IU answered at the check, and ends the compare once no
       answer of its own is open; ``u_egress`` reports each taken status
       IU that releases no entry (commit d34943b)
     - ``tag_recent`` (three cases): "tag_recent case 1: READ (10) with
       tag 16fa reached drive 0 while the most recent IU's Response IU
       waits", and the same for cases 2 and 3
   * - A command response packet of the wrong length was not dropped
       whole (interface specification 5.1)
     - the channel asked for the ERDY at the length word and sent each
       beat as its words arrived, so a short packet was padded and a long
       one cut after its data had left
     - the data waits in words 2 and 3 of every slot of the sense memory,
       which the status builder never used, 128 words and exactly the
       1,024 bytes of the largest response, and the ERDY is asked for once
       the last word has come with the length right (commit fcdc74c)
     - ``mcu_length``: "response of 4 data words for 32 bytes was not
       dropped (1 packets announced, 32 bytes sent)"
   * - B0's cells took 54.2% of its core less macros against 54%
       (requirements, section 5)
     - among the cells added after synthesis were 3,436 diodes that the
       routing stage put at every SRAM input and every load of an SRAM
       output, 18,702 um2 on B0, on the grounds that the SRAM abstracts
       give no antenna areas
     - both kit abstracts give the gate area of every SRAM input, tied
       pins included, and the diffusion area of ``A_DOUT``, and tie cells
       carry a diffusion area of their own, so the SRAM pins are left to
       antenna repair like any other pin (commit 467db09)
     - floorplan check of ``make signoff``: "54.2% of the B0 core less
       macros (target 54%)"

Release 1.2's record of the wrong-length response held that no SRAM had
room for 1,024 bytes at every tag-table depth. The design specification
said that the 22 sense bytes took words 0 to 2 of each slot, but the
status builder writes words 0 (key, ASC, ASCQ, COUNT, DEVICE) and 1 (the
UASP tag) only, so words 2 and 3 of the 64 slots are free at every depth.
The store is a sixth requester of the sense memory's round robin, asks at
most once every two cycles, and reads a beat back in two halves while
``mrd_data`` is free.

The diode change was judged on run S's and run T's databases before the
run. On run T's routed B0, ``check_antennas`` found no violation with the
2,061 diodes at tied pins removed, and 31 nets with all 3,436 removed. On
run S's B0 global routes without them, ``repair_antennas`` found 466
violations in place of 393 and ended at none with 359 diodes and 278
jumpers, against 351 and 211.

2. Run
======

Run U built both revisions of commit fcdc74c (the two RTL repairs) in a
fresh clone with an empty build folder under /var/cache, at seven threads
a stage. ``make REV=a0 THREADS=7 global_place`` ran from 17:13, and the
two revisions then went to their global routes side by side. Commit
467db09 (the diode change) was pulled into the clone before detailed
routing, which is the first stage that it changes, and ``make -k -j2
-Otarget THREADS=7 signoff-build-a0 signoff-build-b0`` ran the rest from
17:57. The commits after 467db09 change the bench, documents and the
pending list, none of them an input of a flow stage.

The repaired RTL placed worse than release 1.2's at first. After detailed
placement the worst path with placement estimates read -2.32 ns on A0
(``u_port1.u_sata.command_request`` to ``u_port1.u_segbuf.drive_left``, 21
cells), against -0.71 ns in run S, and the setup repair after the tree
started at -2.54 ns with 692 failing endpoints, against -2.04 ns and 256.
The path runs inside the drive port, which neither repair touched, so the
synthesis of the flat netlist and its placement differ from run S's. The
tree's repair left -0.45 ns (run S: -0.42 ns), and the route repair B0 at
-0.21 ns (run S: -0.01 ns).

3. Routed rounds
================

The rounds' logs read the figures of the following table on the
extracted routes (setup WNS / TNS at the slow corner and hold WNS at the
worse corner, in ns), with each round's stage time.

==================  ==================================  ==================================
Round               A0                                  B0
==================  ==================================  ==================================
detailed routing    0 violations, 0 antenna nets        0 violations, 0 antenna nets
one, before         -0.812 / -3.046, -0.019             -0.359 / -4.914, -0.020
one                 -0.107 / -0.172, +0.036             +0.141 / 0.000, +0.038
two                 +0.006 / 0.000, +0.048              -0.067 / -0.124, +0.050
three               +0.044 / 0.000, +0.049              +0.176 / 0.000, +0.051
last                +0.087 / 0.000, +0.050              +0.176 / 0.000, +0.051
final report        +0.087 / 0.000, +0.043              +0.176 / 0.000, +0.051
rerouted nets       3,285, 448, 55, 3, 15               3,332, 326, 40, 0, 8
round times (s)     4,742, 2,704, 2,102, 871, 1,240     4,037, 2,135, 1,318, 913, 1,208
==================  ==================================  ==================================

Detailed routing took 3,715 s on B0. Without the SRAM diodes the first
antenna round after it found 97 nets on A0 and 71 on B0 (62 in run S),
and the rounds ended with none.

B0's last round first ran on commit 467db09's flow and ended at +0.176 /
+0.051 ns, but its final timing report listed two pins over their slew
limit on one net: ``_192777_``, an ``sg13g2_a22oi_1``, drove
``_192781_/A2`` about 430 um away across the middle macro row at 3.12 ns
against 2.51 ns. Every round had left it, since its path had slack, and
the last round's weak-driver step looks only at paths within the setup
margin. Commit e85f86a makes the last round put an ``sg13g2_buf_4``
beside every logic output over its slew limit. ``make REV=b0 THREADS=7
finish`` on that commit ran B0's last round and final stages again from
21:50: it buffered ``_192777_`` alone (``slew_drive_0``), sized the
driver of ``u_port0.u_segbuf.u_bank2.u_sram/A_DIN[25]`` up as before,
rerouted eight nets with no routing or antenna violation, and ended with
no pin over its slew limit at +0.176 / +0.051 ns. A0's last round started
after the commit and ran with it: it buffered one weak driver on a path
within the setup margin, sized the driver of
``u_port0.u_segbuf.u_bank2.u_sram/A_DIN[47]`` up, found no other logic
output over its slew limit, and ended at 22:25 with no routing or antenna
violation. The final timing reports (``11_timing_func.rpt``) list no pin
over its slew or capacitance limit on either revision.

4. Area
=======

The floorplan check on B0's final DEF reads 1,666,225 um2 of cells, 53.8%
of its core less macros, within the 54% target (1,666,211 um2 before the
last round was run again). Run T's B0 read 1,679,717 um2 (54.2%). Cell area by class (the counting of ``scripts/cell_area.tcl``)
is listed in the following table for B0's checkpoints.

=====================  ==============  ==============
B0 cells (um2)         run T           run U
=====================  ==============  ==============
after detailed route   1,645,534       1,630,839
after the first round  1,676,622       1,664,375
final                  1,679,717       1,666,225
antenna diodes, first  21,898 (4,023)  2,863 (526)
round (count)
=====================  ==============  ==============

The floorplan check also judges A0's cells in the B0 core. On A0's final
DEF it reads 1,674,753 um2, 54.1% of the B0 core less macros (45.6% of
A0's own), and fails on A0 as it did in run T.

5. Tree
=======

The clock report on the tree checkpoints (slow corner, placement
estimates) reads the figures of the following table, against run S's.

================================  ======================  ======================
Figure                            A0, run S / run U       B0, run S / run U
================================  ======================  ======================
``clk`` spread (1st to 99th)      0.384 / 0.308 (0.188)   0.284 / 0.301 (0.165)
``mcu_clk`` spread                0.122 / 0.195           0.152 / 0.097
latest ``clk`` insertion          3.022 / 2.741           2.901 / 2.723
delay trims                       372 / 209               448 / 321
tree buffers                      2,524 / 2,535           2,504 / 2,509
================================  ======================  ======================

The flow's tree scripts did not change, so the differences come from the
netlist and its placement.

6. Sign-off
===========

Commit 0a56b3e copied the views of run U into ``views/``, and ``make
signoff THREADS=7`` ran on it in the same clone and folder from 22:55 to
00:25 (89 min). ``make`` found every stage current, since the commits
after e85f86a change documents, the pending list and the views, none of
them an input of a flow stage. The clone stands outside the project's
usual folder, where the specification's locked limits cannot be read, so
sign-off's ``lock`` check was not applicable in these runs; ``make test``
runs it on every commit, and the ``--release`` runs of section 7 ran it.
The verdicts are listed in the following table.

========  ====================================================================
Revision  ``signoff run signoff/satl_REV.toml -j 7 --record``
========  ====================================================================
A0        SIGNOFF PASS: 29 passed; N/A lock, frozen, levels, faults, record
B0        SIGNOFF PASS: 30 passed; N/A lock, levels, faults, record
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
worst slew, slow                SRAM ``A_DIN[55]``, 0.512 of 0.595 ns     SRAM ``A_DIN[21]``, 0.592 of 0.595 ns
port register skew, slow        0.160 ns                                  0.172 ns
clock slew, typical             112.6 ps                                  108.8 ps
workload power, typical         117.7 mW (clock network 27.8 mW)          117.3 mW (clock network 27.9 mW)
static IR drop, VDD / VSS       0.082% / 0.091%                           0.086% / 0.107%
LVS                             11 of 11, 217,109 instances               11 of 11, 207,568 instances
DRC                             862 rules, none violated                  862 rules, none violated
logic cells (``size``)          66,774, 15,504 registers                  the same netlist
==============================  ========================================  ========================================

``make signoff`` exited with status 2, for two of the project's own
checks:

- the clock reports fail on the tree's spread, ``clk`` 0.308 ns (A0) and
  0.301 ns (B0) and A0's ``mcu_clk`` 0.195 ns, against 150 ps
  (``signoff/pending``, clock_skew);
- the floorplan check fails on A0: its cells, read in the B0 core, take
  54.1% (``signoff/pending``, b0_utilization). On B0 it passed at 53.8%.

Every other check of ``make signoff`` passed: the scan shift (16 chains,
15,504 flip-flops, 119 s on A0 and 117 s on B0), the views check (timing
models within 0.39 ps (A0) and 0.23 ps (B0) of flat timing), the pin
comparison (991 pins, no finding) and the four-state reset run (2
passed). The pictures ``a0_route.png`` and ``b0_route.png`` are drawn
from run U's final GDS.

7. Release runs and open items
==============================

``signoff run signoff/satl_REV.toml --release -j 7`` ran on each revision
on commit 0e321e7, which adds the record of section 6 and the pictures,
in an output folder of its own, from a clone in the project's usual
folder whose ``build`` link led to run U's build folder, from 00:33 to
01:04. A0 gave SIGNOFF PASS with 31 passed (N/A frozen, levels, faults)
and B0 SIGNOFF PASS with 32 passed (N/A levels, faults). ``lock`` passed
3 of 3 and ``record`` 18 of 18 on each, and B0's ``frozen`` 3 of 3. Their
DRC leaves out the kit's extra rules on a release of over 10,000 cells,
which the runs of section 6 passed with all 862 rules.

The following items stay open.

- B0's last round leaves one clock buffer output, ``clock_clk_573/X``,
  at 0.28 pF, over the rounds' 0.27 pF margin and under the SDC's 0.3 pF
  (its ``9_eco_electrical_after.rpt``).
- B0's worst slew at sign-off is an SRAM data input at 0.592 of 0.595 ns,
  and A0's worst capacitance an SRAM output at 62.52 of 64 fF, both
  within 10% of their limits (``signoff/pending``, capacitance_margin).
- The views of run U put 957 of the 991 pins at other places than
  release 1.2's, on the same edges and layers (up to 343 um), and the
  pins of the east edge's port 0 and of the north edge take a shorter
  span, so the chip takes run U's pin files. A flow step that holds a
  release's pin places is not written.
- Antenna ratios at SRAM pins. Sign-off's antenna check (OpenROAD's,
  on the kit's abstracts) and its DRC pass, but the kit's antenna deck
  made stricter as the sign-off command's closing notes give it (no
  credit for a driver that only a higher metal joins; KLayout, about 33
  minutes a run) reads, on run U's final GDS, cumulative Metal3 ratios
  over the 220 that those notes let stand at gates inside the SRAMs: on
  A0 249.5 and 223.9 (two gates of ``u_port0.u_segbuf.u_bank2``), on B0
  238.8 and 234.3 (``u_port0.u_segbuf.u_bank3``) and 220.1
  (``u_port1.u_segbuf.u_bank2``). The gates lie under address pins
  (``A_ADDR[7]``, ``[5]`` and ``[4]`` on A0, ``A_ADDR[7]`` and ``[1]``
  of one SRAM and ``A_ADDR[1]`` of the other on B0, traced in run V; an
  earlier reading here took two of B0's for ``A_CLK``). The other markers read 200.0 to 207.0. Run on release 1.2's
  B0 GDS (run T, a diode at every SRAM pin), the same deck read at most
  201.9, and run on the kit's SRAM GDS alone it reads nothing, so these
  come from the SRAM pins' routes without their own diodes (commit
  467db09). OpenROAD's check reads the same nets under 200 (``A_ADDR[7]``
  of A0's ``u_port0.u_segbuf.u_bank2``: 186.4 at Metal3), so antenna
  repair leaves them. The cause is that OpenROAD counts only the top's
  routes at an SRAM input and leaves out the metal that the macro
  connects to the gate inside; the abstracts' gate areas match the GDS
  (``runs/run_v.rst``, section 1, which also shows that this record's
  first reading, a gate area three times too large, was wrong). Release
  1.4 (run V) repairs it.
- ``buffer_slew_drivers`` in ``flow/eco_final.tcl`` repeats the insertion
  loop of ``buffer_weak_drivers``; one procedure would serve both, and
  the change would run the last round again.

8. RTL checks and CI
====================

``signoff run signoff/satl_a0.toml --only lock,design,bench,mutants,coverage``
on commit f602f77 passed: the twelve bench runs (27 tests, ``mcu_length``
and ``tag_recent`` among them), 98.711% of lines and 98.346% of branches,
and 28 of 30 and 20 of 20 mutants caught. The two survivors are release
1.2's (a constant bit of the ATA PASS-THROUGH block count and ``~write``
stuck at 1 in a bank wrapper), and every mutant drawn in the new store and
compare logic was caught. The CI rehearsal (a clean clone, empty HOME,
``.ci/run`` at the lowest priority beside run U's routed rounds) gave rc 0
in 2,010 s on commit 10e06a8 and in 1,367 s on commit 7dd5c46, and
on commit 94ed7be (release documents, beside two runs of the stricter
antenna deck) in 1,629 s. The commits after 94ed7be change documents
and the text of pending rows.
