==================================================
A0 RTL batch before the rebuild
==================================================

1. Changes
==========

The RTL frozen at commit 8fcc1c1 was changed once, in commit 6009e59, before
the layout was rebuilt. Each change and its reason are listed in the
following table.

=====================================  ==============================================  ===========================================
Change                                 Reason                                          Check
=====================================  ==============================================  ===========================================
host write head and drive read take    workload at 596 to 598 MB/s at seeds 2, 3, 4,   workload seeds 1 to 8 at 600 MB/s, each run
turns on a bank pair                   7 (pending row of the frozen RTL)               fails below 600
``push_free`` of the transmit queue    worst routed group, ``tx_in_flight`` to         logic-only slack 2.99 to 3.50 ns
registered from next-state values      ``u_tx_queue.storage`` (-1.546 ns at
                                       sign-off run 1)
``arrive`` cleared at release, not at  bind decision behind the ``arrive`` adder       logic-only slack into ``arrive`` 0.80 to
bind                                                                                   1.31 ns
TRIM list counted whole before DSM,    design review T11 (COUNT truncated above        bench ``trim_count``
end kind ``END_INVALID_LIST`` to       65,535 blocks); a 16-bit share counted an
26h/00h                                FFFF_FFFFh descriptor as one entry
TRIM entry adder split at bit 12,      worst trim groups at sign-off run 1 (-0.998     logic-only slack of the accumulator 0.14 to
list beats registered at the input     and -0.815 ns)                                  1.82 ns
``mcu_tx_abort`` held until link up    design review P5                                bench edge assertions, runs ``mcu`` and
                                                                                       ``core_reset``
Sense descriptor EXTEND always 1       interface specification, section 3.6, and       bench sense checks
                                       the reference model already said 1
=====================================  ==============================================  ===========================================

2. Cause of the rate loss
=========================

A trace of seed 3 showed data-out packets arriving one every 121 to 128
cycles into a segment that the drive was reading, against one every 64
cycles into an idle one. A drive read that follows close behind the arriving
data changes bank pair every two words, and the host write head every beat.
With the drive read always first, the two settled at one host beat in two
cycles, and write data ran dry at the drive. Serving requests made after a
DMA Setup ahead of those made at issue, as the pending row had guessed,
moved seeds 4 and 7 to 598 and 599 and left seed 3 at 596, and was dropped.

3. Logic depth
==============

The 20 worst endpoint groups of sign-off run 1 were synthesized on their own
and timed with OpenSTA at the slow corner with ideal clocks and no wire load
(period 7.142 ns, 0.2 ns uncertainty). Before the batch, only the TRIM entry
accumulator had less than 0.5 ns of logic margin (0.14 ns), and every other
group had 0.8 to 5.5 ns. The routed misses of run F were therefore mostly
wire, fanout buffering and clock spread (1.03 ns), not logic, and the clock
gate enables (1.4 to 3.0 ns of logic) were left as they were. After the
batch the least logic margin among the groups is 0.31 ns, on
``u_trim.range_lba`` to itself, whose logic did not change and which
synthesis mapped 1.3 ns slower than before.

4. Bench after the batch
========================

``signoff run signoff/satl_a0.toml --only design,bench`` on commit 52f3ff3:
design 14 of 14, bench 16 of 16, ``bench_sata_min_mbps`` 600 at every seed,
cut-through 8 cycles, command interval 2 cycles. Mutants 27 of 30 over all
modules and 19 of 20 in control logic, coverage 98.50% of lines and 98.19%
of branches (``--only mutants,coverage`` on the same RTL). Survivors: the
test-mode input of ``reset_sync``, the known ``~write`` of the SRAM model,
``segment_buffer.sv`` line 248 in the new bank turns, and line 115 of the
aborted-write release on port 1.
