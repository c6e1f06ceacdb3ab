==================================================
A0 clock tree rebuilt within the limits
==================================================

1. Failure
==========

The own tree of run F (``runs/a0_full_pass.rst``) broke the capacitance,
fanout and clock slew limits at sign-off::

  electrical fail capacitance/func/slow_1p08V_125C 301 pins over; worst clock_clk_984/X 964 fF (at most 300)
  electrical fail fanout/func/slow_1p08V_125C 3 pins over; worst clock_clk_984/X 12 (at most 8)
  clocks fail slew/func/typ_1p20V_25C 174.56 ps (at most 150), u_port0.u_segbuf.g_stage[3].capture[13]$_DFF_P_/CLK

and ``clk`` spread 1.031 ns at the slow corner, behind about 12 stages of
``sg13g2_buf_16`` on every path (latency 2.2 to 3.3 ns).

2. Causes
=========

- A binary split put a buffer on every second level, so each buffer drove
  four loads, not the eight that the Liberty fanout limit allows, and leaf
  groups held five to eight sinks.
- Clock gates hung on tap buffers, and taps near the top of the tree were
  searched with no distance limit. ``clock_clk_984`` at the die centre drove
  four taps up to about 1,000 um away (0.705 pF at placement, 964 fF at
  sign-off).
- The SRAM clock step moved clock pins up the tree with no fanout check,
  which put 12 loads on ``clock_clk_984`` and 9 on two other nets.
- The tree balanced stage counts. A gate, a buffer at 12 loads and one at 4
  do not have equal delays.

3. Fix
======

``flow/clock_tree.tcl`` groups sinks level by level, at most eight a buffer,
0.19 pF planned and 800 um reach, with ``sg13g2_buf_8`` at every level.
Gates and SRAM clock pins join the tree at the level that their lead asks
for. After the buffers are legalized, branches and gates are timed at the
slow corner and trimmed with ``sg13g2_buf_2`` from the top down, and a late
gate moves up a level. The SRAM step checks fanout before it moves a pin,
and aims its lead 50 ps inside the window.

4. Attempts
===========

Each attempt was built on the placement of run F (``build/a0/6_detail_place``
of commit 81e7c43) by the cts stage at four threads, and measured by
``scripts/clock_report.tcl`` at the slow corner with placement parasitics.
The results are listed in the following table. Hold buffers count those of
the tree stage and of the repair at global route.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Run F       Attempt 1   Attempt 2   Attempt 3   Final
==========================  ==========  ==========  ==========  ==========  ==========
clk latency min/max (ns)    2.23/3.26   2.00/2.65   2.50/2.95   2.64/2.96   2.64/2.96
spread max-min (ns)         1.031       0.648       0.447       0.319       0.319
spread 1st-99th pct (ns)    0.858       0.573       0.284       0.187       0.187
mcu_clk spread (ns)         0.200       0.248       0.147       0.147       0.147
clock buffers               3,845       2,579       2,659       2,676       2,679
worst net cap (pF)/fanout   0.705/12    0.248/8     0.218/8     0.215/8     0.215/8
clock slew, typical (ps)    159         138         137         n/a         137
hold buffers                2,296       613         140         210         284
SRAM lead (ns)              0.50-0.68   0.60-0.75   0.56-0.77   0.81 bank2  0.62-0.72
==========================  ==========  ==========  ==========  ==========  ==========

Attempt 1 was the grouped tree with gate trims, attempt 2 added branch
trims, attempt 3 legalized the buffers before timing (legalizing afterwards
had moved them off their planned wires and widened the 1st to 99th
percentile spread from 0.15 to 0.28 ns), and the final run added the SRAM
margin after attempt 3 put bank 2 of a port outside the window. Clock power
from ``report_power`` at typical with the timer's default activity fell from
59.9 to 36.4 mW. The flow has no workload activity, and sign-off's 59.1 mW
for run F's tree agrees with the first figure.

5. What is left
===============

The spread stays above the 150 ps target after three attempts. Trees below
gates are not trimmed, so the registers of one gate spread by up to
0.18 ns. Gates of 16 registers arrive up to 0.16 ns late where the net above
them already has eight loads. The long top-level wires differ by 0.4 ns
between branches, which about 100 trims in the main tree and 285 ahead of
gates make up. A wire-matched top level and trims below gates are the next
step, not run. The tool's builder has no setting that balances gates on
timed latency, so it was not compared. Depth did not fall much (10 tree
buffers on an ungated path against 12), since trims add up to six
``sg13g2_buf_2`` a path. ``flow/clock_lead.tcl`` finds register pins by name
with brackets, which may drop some registers from the SRAM lead, and is not
yet checked.
