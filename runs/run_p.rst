=====================================================================
A0 and B0 run P: make signoff of the release 1.1 candidate
=====================================================================

1. Run
======

Run P is ``make signoff THREADS=7`` of commit 55828fa from an empty build
folder in a fresh clone of the repository, started at 08:27. It differs
from run O2 (``runs/run_o.rst``, commit 3cfb903) by two commits:

- 95e33d1: the recovery after the route repair (``flow/recover.tcl``)
  sizes logic only; buffers and delay cells keep their size and no cell
  becomes a delay cell.
- 55828fa (``flow/eco_lib.tcl``): the routed repair rounds read the
  routed parasitics before the constraints, and a net over the
  capacitance limit whose near loads also lie across a macro gets a
  second buffer halfway around that macro (section 2).

2. The two causes of run O2's B0 misses
=======================================

Both were read on O2's final B0 database and its input to the last round,
in OpenROAD sessions run by hand outside the flow.

Setup. O2's last round timed ``usb_din_data[35]`` at +0.055 ns and
sign-off at -0.026 ns. The two SPEF files (the flow's and sign-off's slow
corner) gave the same path delays, 6.231 ns of arrival, in a session with
the flow's constraints. The difference is the register that the output
budget counts from: the constraints choose, when they are read, the
register nearest the mean clock arrival (``constraints/satl_interface.tcl``),
and the rounds read the constraints before any parasitics. The rounds
chose ``u_command.u_queue1.pending[101]`` (clock arrival 2.544 ns at the
slow corner) and sign-off ``u_command.u_tags1.g_entry[3].stored_tag[12]``
(2.463 ns), 81 ps earlier. The rounds now read the routed parasitics
first. With that order, the last round's script on O2's B0 input read the
worst setup slack as -0.026 ns, the figure of sign-off, where O2's log
had read +0.056 ns.

Capacitance. O2 left ``load_slew38148/X`` at 380.9 fF and
``place30772/X`` at 332.8 fF. Each drives a split buffer 420 to 480 um
along one side of a macro and a gate straight across it, 344 to 355 um
away: the split had parted the far loads and left the near ones, whose
wire goes around the macro too. A near group across a macro now gets a
buffer halfway around it. The last round's script on O2's B0 input at two
threads parted four nets this way and ended, on its own extraction, with
one pin over 0.27 pF (``wire38509/X`` at 0.27 pF) against two, worst
setup +0.052 ns and hold +0.051 ns.

3. Up to detailed routing
=========================

By SHA-256 the tree checkpoints (``7_cts.odb``) of both revisions, and
A0's ``1_synth.v`` and both ``5_global_place.odb``, equal run O's, so the
tree figures are those of runs N7 and O (``runs/run_n.rst``,
``runs/run_o.rst``). The route repair's checkpoint differs by the
recovery:

==========================================  ===========================  ===========================
Route repair (log)                          A0                           B0
==========================================  ===========================  ===========================
setup WNS / TNS before the recovery         -0.03 / -0.09 ns             -0.02 / -0.02 ns
buffers and delay cells kept                16,659                       16,368
design area before / after sizing down      2,477,917 / 2,477,489 um2    2,474,295 / 2,473,929 um2
after repair of setup and hold              2,477,764 um2                2,474,060 um2
setup WNS / TNS after                       -0.02 / -0.03 ns             +0.01 / 0.00 ns
==========================================  ===========================  ===========================

The recovery gives up 153 um2 (A0) and 235 um2 (B0) of the 2.47 mm2 of
design area: with buffers and delay cells kept, it has almost nothing to
size down at 0.15 ns of slack margin.

Detailed routing took 4,505 s (A0) and 4,840 s (B0) and ended with no
violations; B0 kept one net with an antenna violation, which the
repair rounds route again.

4. Routed repair rounds
=======================

The rounds' logs read the figures of the following table on the extracted
routes of each round (setup WNS / TNS at the slow corner and hold WNS at
the worse corner in ns; pins over the slew limit and over 0.27 pF), with
the stage time of each round's ``.time`` file. "before" is the first
round's reading before repair; the rounds after read their input again
with their own choice of port registers, which moved A0's -0.419 to
-0.378 ns.

==================  ================================  ================================
Round               A0                                B0
==================  ================================  ================================
one, before         -0.394 / -3.183, -0.026; 2 / 321  -0.177 / -0.846, -0.000; 0 / 294
one                 -0.419 / -0.423, +0.032; 1 / 69   -0.494 / -22.615, +0.040; 0 / 82
two                 -0.300 / -0.300, +0.049; 0 / 8    +0.043 / 0.000, +0.049; 0 / 6
three               -0.291 / -0.291, +0.050; 0 / 3    +0.110 / 0.000, +0.051; 0 / 1
clock round         -0.291 / -0.291, +0.050; 0 / 3    +0.110 / 0.000, +0.051; 0 / 1
last                -0.292 / -0.292, +0.050; 0 / 1    +0.109 / 0.000, +0.050; 0 / 0
round times (s)     3,155, 2,273, 1,510, 900, 1,689   4,697, 2,319, 1,321, 757, 1,706
==================  ================================  ================================

Before the first repair both revisions start close to run M's (release
1.0: -0.247 / -0.418 and -0.377 / -8.945 ns), where O1 started at -1.523
and -1.052 ns: the recovery no longer makes wire buffers delay cells.

A0's one failing endpoint from the second round on is
``u_port1.u_sata.ended_no_drive``. The second round's setup repair left
33 ``sg13g2_buf_1`` in series on its path (``rebuffer54528`` to
``rebuffer54560``, 2 to 49 um apart, each driving 3 to 9 fF), 3.9 ns of a
path whose logic takes 2.7 ns. The rounds' setup repair keeps every
buffer (``-skip_buffer_removal``, run O), so the third and last rounds
could only size them. The first round's output has no such chain on
either revision (read by the chain search below on its checkpoint).

Commit abbdf9e removes such chains at the start of a round, before its
global routes are made (``remove_buffer_chains``, ``flow/eco_lib.tcl``).
Tried by hand on A0's second-round output at two threads:

- the search alone found the one chain and removed its 33 cells; on
  estimates for the 34 changed nets the worst setup slack went from
  -0.300 to +0.086 ns, the path to +3.659 ns, and hold on it read
  +0.431 ns at the fast corner;
- ``flow/eco_final.tcl`` of that commit on the same input ended, after its
  detailed route (0 violations, 0 antenna nets) and extraction, at setup
  +0.086 ns, hold +0.050 ns and one pin over 0.27 pF;
- with ``remove_buffers`` given the list of names as one argument, it
  removed 18,012 cells, every buffer of the design; the stage now gives
  the names as arguments and stops when the count of removed cells is not
  the count of the chain (``runs/a0_flow_checks.rst``).

That commit has not been built in a full run.

5. Sign-off
===========

A0's build ended at 12:45. ``signoff run signoff/satl_a0.toml --only
slack,clocks,electrical,power -j 2`` in a folder of its own, from 12:46,
gave SIGNOFF FAIL with three passed:

- slack failed: setup -0.29196 ns at the slow corner, from
  ``u_port1.u_sata.command_request`` to ``u_port1.u_sata.ended_no_drive``,
  1 of 31,293 endpoints; the last round's log read -0.292 ns on the same
  path, so flow and sign-off now agree where run O2 was 81 ps apart;
- hold +0.050 ns (fast corner), clock slew 111.3 ps at typical, port skew
  0.131 ns;
- electrical passed, 19 of 19; the worst capacitance is the SRAM output
  ``u_port1.u_segbuf.u_bank3.u_sram/A_DOUT[41]`` at 62.36 fF of its own
  64 fF;
- workload power at typical 115.35 mW, of which the clock network 27.17
  mW and sequential cells 63.59 mW (release 1.0, run M: 125.80 mW and
  37.12 mW), 8.3% lower.

``runs/run_p_a0_route.png`` and ``runs/run_p_b0_route.png`` are drawn
from the final GDS files by ``scripts/layout_image.py`` (KLayout, as
``make final-image`` runs it, to other file names, since run P is not a
release).

The floorplan check on the final DEFs read 1,643,569 um2 of cells on A0,
44.7% of A0's core less macros, and 1,638,044 um2 on B0, 52.9% of B0's
(target 53.8%; release 1.0 54.015%).

B0's build ended at 13:14. The same command on B0 (``satl_b0.toml``,
``-j 3``) from 13:15 gave SIGNOFF PARTIAL with all four passed:

- slack passed, 36 of 36: setup +0.109 ns (release 1.0: +0.012 ns), hold
  +0.050 ns;
- clock slew 108.3 ps at typical, port skew 0.178 ns;
- electrical passed, 19 of 19; the worst capacitance is the SRAM output
  ``u_port0.u_segbuf.u_bank3.u_sram/A_DOUT[62]`` at 59.04 fF of its own
  64 fF;
- workload power at typical 114.99 mW, of which the clock network 27.13
  mW and sequential cells 63.51 mW (release 1.0, run M: 125.66 mW and
  37.12 mW), 8.5% lower.

``make signoff``'s own runs of all checks began at 12:45 (A0) and 13:14
(B0); neither had ended when this record was written (13:33), and both
were stopped for it, so run P has no full verdict. By then they had
printed:

- A0: 26 checks passed, among them electrical, clocks, power, gatesim
  (24 of 24), lvs (11 of 11), ir, routing, antenna, mutants and coverage;
  slack failed as above; ``rebuilt`` failed, 2 of 5, since the committed
  ``views/`` are release 1.0's and differ from the build's (a release
  commits the build's views); drc and the later checks had not ended.
- B0: 25 checks passed, among them slack (36 of 36), electrical, clocks,
  power, frozen, routing and antenna; ``rebuilt`` failed, 2 of 5, for the
  same reason; gatesim, lvs, mutants, drc and the later checks had not
  ended.

The build folder is kept outside the repository.
