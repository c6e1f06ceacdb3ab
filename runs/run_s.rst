==================================================
Run S: the repaired RTL through the flow
==================================================

1. Run
======

Run S built both revisions from the repaired RTL of commit 91260ab
(``runs/rtl_repairs.rst``) with the flow of release 1.1, to judge whether
the repairs keep the layout within its margins before a full sign-off
build. A fresh clone of 91260ab ran ``make REV=a0 THREADS=7 global_place``
and then ``make -k -j2 -Otarget THREADS=7 signoff-build-a0
signoff-build-b0``, the build half of ``make signoff``, in an empty folder
under /var/cache, from 07:16. The commits after 91260ab change only the
testbench, ``design.json``'s bench runs and documents, which no flow stage
reads. Run R synthesized release 1.1's RTL (commit b4007e5) again in the
same way and was stopped in its clock tree stage, to give the baseline for
synthesis and placement on this machine.

Run S was stopped at 10:20, in A0's second routed round and B0's third,
so that the work could land. It signs nothing
off. Its figures are those of the stage logs named in each table.

2. Synthesis and placement
==========================

Synthesis, placement and the tree are compared with run R and with run P,
whose checkpoints run Q repeats, in the following table.

==========================================  ===========================  ===========================
Figure                                      Run R or P (release 1.1)     Run S (repaired)
==========================================  ===========================  ===========================
logic cells, buffers and ties aside (size)  64,538 (R)                   66,330
registers                                   15,229 (R)                   15,488
A0 design area after detailed placement     2,428,338 um2 (R)            2,467,079 um2
A0 setup WNS after the tree                 not recorded                 -0.42 ns, one endpoint
B0 setup WNS after the tree                 not recorded                 0.00 ns
==========================================  ===========================  ===========================

A0's one endpoint after the tree is the enable of the pending register's
clock gate in ``u_command.u_queue0``, reached from ``u_command.retired_write``
through an unsized inverter and buffer (fanout 8, 0.92 ns of slew at the
register's output). The gate's clock arrives 1.2 ns before its
registers', since the tree by region joins gates two levels above their
own trees, so its enable has the least room. The route repair sized that
path (section 3).

3. Route repair and global route
================================

The route repair and the fresh global route read the figures of the
following table (setup WNS / TNS at the slow corner and hold WNS, in ns,
from the stage logs).

==========================================  ===========================  ===========================
Stage (log)                                 A0                           B0
==========================================  ===========================  ===========================
route repair, on entry                      -0.82 / -55.14, -0.03        -1.09 / -95.12, -0.09
after repair, before the recovery           -0.04 / -0.09, +0.03         -0.01 / -0.02, +0.02
after the recovery and repair               -0.01 / -0.01, +0.03         -0.00 / -0.00, +0.03
design area after the recovery              2,519,211 um2                2,513,572 um2
run P after the recovery                    -0.02 / -0.03 ns,            +0.01 / 0.00 ns,
                                            2,477,764 um2                2,474,060 um2
fresh global route                          -0.26 / -0.74, -0.00         -0.34 / -2.33, -0.14
global route overflow                       0                            0
==========================================  ===========================  ===========================

The repaired RTL reaches detailed routing with the same slack as release
1.1's and 41,447 um2 (A0) and 39,512 um2 (B0) more design area, the repairs'
259 registers and 1,792 logic cells. B0's standard cells after the route
repair, 1,624,458 um2, are 52.5% of its core less macros. Release 1.1's
routed rounds added 53,098 um2 to B0 (run P's route repair to run Q's final
1,638,044 um2); the same growth would put B0 at 54.2%, over the floorplan
settings' 54%.

4. Detailed routing and the first routed round
==============================================

Detailed routing took 3,669 s on A0 and ended with no violations on both
revisions. The routed rounds read the figures of the following table
(setup WNS / TNS at the slow corner and hold WNS at the worse corner in
ns; pins over the slew limit and over 0.27 pF), with run P's first round,
whose checkpoints run Q repeats, for comparison.

==================  ====================================  ====================================
Round (log)         A0                                    B0
==================  ====================================  ====================================
one, before         -0.803 / -3.829, -0.032; 50 / 442     -0.507 / -5.702, -0.024; 51 / 390
one, estimates      +0.062, +0.009; 1 / 0                 +0.058, +0.024; 3 / 0
one, extracted      -3.849 / -232.574, +0.017;            -0.926 / -33.115, +0.035;
                    114 / 222                             10 / 171
run P, one          -0.419 / -0.423, +0.032; 1 / 69       -0.494 / -22.615, +0.040; 0 / 82
two, estimates      +0.110, +0.017; 2 / 0                 +0.075, +0.011; 0 / 0
two, extracted      not reached                           -0.126 / -0.126, +0.048; 3 / 16
round one time      3,882 s                               2,625 s
==================  ====================================  ====================================

Each round repairs on estimates after legalization to within its margins
and then routes the touched nets again, 3,314 nets on A0 and 3,109 on B0.
On the extracted routes A0 lost 3.9 ns. Its worst paths start at the
output registers of the ``usb_din_`` skid buffer (``u_egress.u_din_buffer
.out_data``), which the placement put near x = 2,165 um, 2.15 mm from the
west pins. Their outputs reach the pins through three ``sg13g2_buf_8`` wire
buffers at x = 1,644, 1,119 and 523 um. After the round, ``out_data[9]``
drives 1.024 pF (6.42 ns of slew) to the first of them, 521 um away, so
its routed net is several times longer than that distance. The same holds
for the other bits named in the round's electrical report
(``9_eco_electrical_after.rpt``, up to 6.83 ns of slew), whose scan
connections share the nets. The placement is the likely start: after
detailed placement ``out_data[9]`` stands at x = 2,165.8 um in run S and at
x = 1,793.3 um in run R (release 1.1's RTL), so the repaired RTL's
placement pulled the ``usb_din_`` output registers 370 um further from the
west pins that their 3.2 ns budget serves. Before the round the register
drove its first wire buffer 1,046 um away, and the round's new buffer
between them (``wire50679``, 521 um away) left a routed net of 1.024 pF. Why that net's route grew so long, and whether the output
registers should be held to the west column by a region, was not settled
before the run was stopped; release 1.1's first round on A0 ended at
-0.419 ns.

B0's second round brought it to -0.126 ns, against +0.043 ns in release
1.1's second round (run P). B0's worst path after the first round ends at the staging registers
``u_port0.u_segbuf.g_stage[2].write_word``. It starts at ``skid_head``,
takes 1.9 ns of logic to the skid entry select, and then a buffer chain of
one ``sg13g2_buf_1`` at 0.301 pF (1.90 ns of slew) and five more in series
before the 64 register inputs of each bank. The repair for the read rate
made that input a three-way choice (held drive word, second skid entry,
first skid entry); the skid entry select itself, and its fanout, are
release 1.1's.

5. What failed or went unchecked
================================

- The run reached A0's second and B0's third routed round and was
  stopped. No final
  database, GDS, views or sign-off run exists for the repaired RTL.
- A0's first round on the repaired RTL ends 3.4 ns worse than release
  1.1's, on long routed nets of the ``usb_din_`` output registers; the cause
  is not found. B0's first round ends 0.43 ns worse, on the staging select
  of the segment buffer, and its second 0.17 ns worse than release 1.1's.
- B0's cells will likely exceed the floorplan settings' 54% (section 3).
- The placements and tree of run S were not compared with run P's by
  picture or by clock report.

