==================================================
A0 clock gates hung on other gates' trees
==================================================

1. Failure
==========

The logic checks of sign-off were run early on the global-route checkpoint
of run D (``a0_freeze_outline``, commit f9c20ab), with a scratch copy of
the configuration that names that checkpoint, while its detailed route was
running::

   PASS  structure    6 of 6 items passed, 29 s
   PASS  crossings    6 of 6 items passed, 71 s
   FAIL  equiv        5 of 6 items passed, 231 s
         fail registers: 960 of 14968 registers' next states differ from the synthesised netlist: u_command.u_queue0.g_entry[0].stored[0], ...
   FAIL  gatesim      12 of 24 items passed, 284 s
         fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: cycle 132: port 0: FPDMA FIS of stream 0101: features e448 ...

Every bench run passed on the synthesized netlist and failed on the
layout's. The 960 registers are whole groups behind one clock gate each:
112 queue 0 and 80 queue 1 entry bits, 192 tag bits of each tag table, and
128 and 256 ``row`` bits of the two drive ports' streams.

2. Cause
========

The same check on the placement checkpoint passed (``equiv`` 6 of 6), and
on the tree checkpoint it failed as above, so the tree stage changed the
logic. Each failing register still hangs below its own gate. The own tree
builder builds a tree below every gate first, and then hangs each gate on
a buffer of the right stage with a free output. It looked for that buffer
among all buffers of the clock, the gates' own trees included, so a small
gate could hang on a buffer below a larger gate. Its registers were then
clocked only when both gates were enabled.

3. Fix
======

Only buffers of the main tree, built after the gates' own trees, may now
drive a gate. Run D was stopped during detailed routing, and the flow
restarted from the tree stage (run E). On run E's tree checkpoint the
equivalence check passed::

   PASS  equiv        6 of 6 items passed, 24 s

but the clock report read a ``clk`` spread of 1.531 to 4.817 ns (3.286
ns). The main tree has few buffers at the stages where the gates belong
(a gate of 16 registers hangs on stage 5 of 9), and each gives at most
four free outputs, so most of the 122 gates either fell back to the root,
arriving at about 1.53 ns, or piled onto the few buffers with a free
output, arriving at up to 4.82 ns.

Run E was stopped after its tree stage. A gate now hangs on a main-tree
buffer of its stage with a free output within 400 um, or else on a new tap
buffer of that stage beside it, which is hung the same way one stage up.
On the placement of run E, the trees alone (before the SRAM clock step and
repair, slow corner, placement parasitics) gave the arrivals in the
following table, in ns.

===============================  =====  ======  =====
Registers                        Min    Median  Max
===============================  =====  ======  =====
ungated, run E                   3.044  3.434   3.872
behind gates, run E              1.531  n/a     4.817
ungated, with tap buffers        2.307  2.520   2.998
behind gates, with tap buffers   2.189  2.782   2.927
===============================  =====  ======  =====

The flow was restarted from the tree stage with the tap buffers (run F).

The fault also explains part of the late gated branches of runs A to D: a
gate hung below another gate adds that gate's delay to its registers. All
clock figures of runs A to D are therefore of a wrong tree, and their
timing rests on it too.
