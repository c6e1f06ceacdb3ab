==================================================
A0 first full pass
==================================================

1. Run
======

Run F is ``make finish REV=a0 THREADS=8`` on the flow of commit 81e7c43
(later commits changed only documents and the Makefile's sign-off target): the
outline of RTL freeze, the own clock trees with tap buffers
(``a0_gate_on_gate``), repair with global-route parasitics, a fresh global
route, detailed routing with antenna diodes at the SRAMs, timing repair on
the routed database, fill, the final database, GDS and timing views. The
stages up to placement are those of run D, since no input of theirs changed.

2. Clock tree and global route
==============================

The tree stage reported::

   clock tree clk       10394 sinks, 9 stages, 3749 buffers, 122 clock gates
   clock tree mcu_clk     476 sinks, 5 stages, 90 buffers, 0 clock gates
   [INFO RSZ-0032] Inserted 1653 hold buffers.
   worst slack max -0.11
   worst slack min -0.13

The clock report of the tree checkpoint is listed in the following table,
in ns, with placement parasitics.

==========  ========  =====  =====  =====  =====  ==============
Corner      Clock     Min    Max    Mean   Skew   SRAM lead
==========  ========  =====  =====  =====  =====  ==============
slow        clk       2.232  3.263  2.739  1.031  0.504 to 0.678
slow        mcu_clk   1.440  1.640  1.486  0.200  n/a
==========  ========  =====  =====  =====  =====  ==============

Repair with global-route parasitics reached 0.01 ns of setup and -0.05 ns
of hold on its incremental routes. The fresh global route of the repaired
placement ended with no overflow::

   Metal2          409868        181499           44.28%             0 /  0 /  0
   Metal3          782839        407730           52.08%             0 /  0 /  0
   Metal4          831886        158165           19.01%             0 /  0 /  0
   Metal5          984950        326428           33.14%             0 /  0 /  0
   Total          3009543       1073822           35.68%             0 /  0 /  0
   worst slack max -0.10
   tns max -0.48
   worst slack min -0.28
   tns min -17.05
   Design area 2544055 um^2 56% utilization.

Sign-off's logic checks, run early on the global-route checkpoint with a
scratch configuration that names it, and the scan shift simulation of that
checkpoint (``make scan-shift CHECKPOINT=8_global_route.odb``) gave::

   PASS  structure    6 of 6 items passed, 38 s
   PASS  crossings    6 of 6 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  gatesim      24 of 24 items passed, 208 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  macros       11 of 11 items passed, 60 s
   PASS scan_shift: 16 chains, 14968 flip-flops (88 s)

3. Detailed routing
===================

Detailed routing took 72.6 minutes at eight threads (7.1 GB), most of it in
the first route and three antenna rounds. Before routing, 1,356 diodes were
placed at the SRAMs' driven pins and 2,081 at their tied pins, and the
global routes' antenna repair added 9 more. The first route ended with no
violation, and the rounds then repaired 60, 4 and 1 nets::

   [INFO DRT-0199]   Number of violations = 46145.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 60 net violations.
   [INFO ANT-0002] Found 4 net violations.
   [INFO ANT-0002] Found 1 net violations.
   detail_route: 0 routing violations, 2 nets with antenna violations

4. Timing after routing
=======================

With extracted parasitics (the flow's nominal extraction) setup fell from
-0.10 ns at global route to -0.951 ns (TNS -191.4 ns), and hold from -0.28
to -0.157 ns. The worst path is listed in the following table, stage by
stage, against the same path at global route.

==================  ========================  =========================
Stage               Global route (ns, fF)     Extracted (ns, fF)
==================  ========================  =========================
launch clock        2.317                     2.641
``_121887_`` inv_1  0.443 at 98 fF            0.684 at 169 fF
``_121914_`` inv_1  0.374 at 47 fF            0.552 at 89 fF
``_214044_`` o21ai  0.197 at 19 fF            0.310 at 41 fF
capture clock       2.102                     2.395
arrival, slack      8.651, +0.134             9.976, -0.951
==================  ========================  =========================

Over a sample of 404 nets the extracted wire capacitance is 0.97 of the
global-route estimate in sum (median 0.81, 90th percentile 1.18), so the
estimate is right on average, but single nets of this path doubled, and
the clock network arrived about 0.3 ns later on both sides. The path splits
into logic and wire (``make path-shares``) as follows: setup, slow corner,
``tx_in_flight[0]`` to ``u_tx_queue.storage[29]``: logic 7.207 ns (98%),
wire 0.125 ns (2%), 17 cells; hold, fast corner, ``u_core_reset.stage2`` to
``u_port1.u_sata.done[92]``: logic 0.381 ns (99%), wire 0.004 ns (1%). The
wire's RC delay is small. The miss lies in weak cells driving nets whose
capacitance the estimate set too low, which only repair with extracted
parasitics can see.

5. Repair on the routed database
================================

The repair stage reads the routed checkpoint with the parasitics of a
separate extraction, since extraction drops the router's patches. Its
first run stopped in setup repair::

   [WARNING EST-0026] Missing route to pin _122406_/Y in net _054482_.
   Signal 11 received

The diodes of the routing stage joined their nets after global routing, so
the saved routes missed their pins. The stage was stopped, fill and the
final database were made from the routed checkpoint without repair, and the
first sign-off run (section 6) was started on it. The stage now routes
globally again before repair, keeping the detailed wires. Its second run,
at six threads (``make eco REV=a0 THREADS=6``; its input checkpoint is that
of the eight-thread route), gave::

   [INFO RSZ-0051] Resized 23 instances: 23 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 61 hold buffers.
   eco: 1370 nets to route again
   eco: 0 routing violations, 6 nets with antenna violations

With the flow's nominal extraction, setup rose from -0.951 to -0.100 ns
(TNS -191.4 to -0.27 ns) and hold from -0.157 to +0.023 ns. The worst setup
path is now ``u_command.retired_write`` to the enable of
``u_command.u_queue0.u_pending_gate`` (logic 5.291 ns, 97%, wire 0.141 ns, 3%,
7 cells). Fill, the final database, GDS and views were then made from the
repaired checkpoint, and the second sign-off run (section 6) read them.

A second round, with ``repair_design`` ahead of setup repair and a setup
margin of 0.3 ns for sign-off's larger capacitance, was tried and dropped.
Repair read +0.214 ns, but after rerouting 1,792 nets setup read -1.046 ns
(TNS -49.6 ns). Among the worst paths, ``repair_design`` had put an
``sg13g2_buf_1`` (``fanout46790``) behind the input ``usb_sts_ready`` that
drives 0.266 pF in 1.25 ns once routed. The stage was returned to the first
round and rerun at six threads on the same routed checkpoint.

6. Sign-off
===========

``signoff run signoff/satl_a0.toml`` was run in full on the routed database
before repair (run 1, 49 minutes, 48 of them in DRC), and without DRC on
the repaired database (run 2). Their results are listed in the following
table.

============  ===========================================  ==================================
Check         Run 1, routed                                Run 2, repaired
============  ===========================================  ==================================
lock, design  pass                                         pass
bench         16 of 16                                     16 of 16
coverage      pass, 98.5% lines, 98.1% branches            pass
mutants       pass                                         pass
gatesim       24 of 24                                     24 of 24
size          pass                                         pass
equiv         pass                                         pass
rtl           fail, 4,914 registers differ (naming)        fail, the same
structure     pass                                         pass
crossings     pass                                         pass
placement     pass                                         pass
macros        pass                                         pass
grid          pass                                         pass
routing       pass                                         pass
antenna       fail, 2 nets                                 fail, 6 nets
power         pass, 146.2 mW                               pass, 146.2 mW
ir            pass, 0.21% VDD, 0.20% VSS                   pass
drc           pass, 862 rules, no marker (2,905 s)         not run
lvs           pass, 11 of 11                               pass
corners       pass                                         pass
parasitics    pass                                         pass
slack         setup -1.546 ns, hold -0.145 ns              setup -0.662 ns, hold met
clocks        fail, clock slew 174.6 ps at typical         fail, 174.8 ps
electrical    fail, 1 of 19                                fail, 1 of 19
sdc etc.      pass (sdc, constrained, exceptions)          pass
goals         pass                                         pass
record        error, no runs/signoff.csv yet               error, the same
============  ===========================================  ==================================

The block is one flat level, so its timing is flat and ``levels`` does not
apply. Power on the workload is 146.2 mW at the typical corner: 59.1 mW
in the clock network, 63.1 mW sequential, 15.7 mW in the SRAMs and 8.3 mW
combinational. The specification's estimate of 40 mW left out the clock
tree and the registers. Static drop is 2.56 mV (0.21%) on VDD at the 418
VDD and 370 VSS feed points, against the specification's 1.0% block share.
Port skew is 0.474 ns on ``clk`` against sign-off's 0.5 ns. DRC was then
run alone on the repaired GDS (``signoff run --only drc``, 2,761 s) and
passed: 3 of 3 items, no marker of the kit's deck.

Run 3 repeated run 2 on the repaired database rebuilt from the committed
flow (the repair stage again at six threads), without DRC and ``rtl``, with
``--record``. Its figures equal run 2's (setup -0.66203 ns, hold +0.007792
ns, 146.21 mW), and it wrote ``runs/signoff.csv``, which the ``record`` check
compares later runs with. With the pending list in place it ended::

   SIGNOFF PARTIAL satl_a0 (not signed off): 23 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: rtl, drc

The remaining misses stand in the pending list with these figures. The
worst setup path of run 2 runs from ``u_port0.u_trim.entries[21]`` to
``u_port0.u_trim.blocks_some``.
