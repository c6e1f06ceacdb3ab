==================================================
A0 register names through synthesis
==================================================

1. Failure
==========

Sign-off's ``rtl`` check on the routed A0 of run F failed with::

  rtl fail outputs   6 of 489 outputs differ from the RTL: sata0_tx_abort, usb_din_abort, usb_sts_abort, ...
  rtl fail registers 4914 of 14590 registers' next states differ from the RTL
  rtl fail macros    537 of 2816 macro inputs differ from the RTL

after 1,069 RTL registers and 453 netlist registers were left without a
partner. The same check on the floorplan database of the same RTL gave 1,091
and 471 unmatched, so every run below was made on a floorplan database
(``make floorplan`` with the changed ``flow/synth.tcl``), which takes seconds
to build and about five minutes to check.

2. Causes
=========

Every difference came from synthesis. Scan insertion and the later stages
keep instance names.

- ``read_slang --no-implicit-memories`` flattened two-dimensional arrays, so
  ``storage[i][j]`` came out as ``storage[k]``.
- FSM recoding made 18 state registers one-hot under new bit names.
- Equal registers were merged: the three set-on-reset abort flags (the
  differing outputs), ``usb_erdy_count`` with the scheduler's source count,
  the TRIM count pipelines of the two ports, and Gray top bits with their
  binary counts.
- Memory port widening packed the drive-return tag and bank shift registers
  into one word, which renamed them and everything in their cones, the SRAM
  data inputs included.

No difference remained once the names were kept, so none of them was a
design fault.

3. Fix and figures
==================

``flow/synth.tcl`` reads arrays as memories, writes out the steps of the
stock ``synth`` without FSM recoding, with ``-keepdc`` on every ``opt`` and
with ``memory -nomap -nowiden``. The results of ``--only rtl`` on each
floorplan database are listed in the following table.

=====================================  =======  =========  ======  =========================
Synthesis                              Outputs  Registers  Macro   Unmatched RTL / netlist
                                       differ   differ     inputs
=====================================  =======  =========  ======  =========================
run F, routed database                 6        4,914      537     1,069 / 453
frozen synthesis, floorplan            6        4,639      281     1,091 / 471
memories, no FSM recoding              6        2,056      8       167 / 46
and ``-keepdc``                        0        858        0       20 / 12
and ``-nowiden``                       pass     pass       pass    0 / 0
=====================================  =======  =========  ======  =========================

The kept names cost 360 logic cells (63,146 to 63,506) and 167 registers,
the un-merged duplicates and constant registers, and 0.53% of cell area.
On the same database ``equiv``, ``size`` and ``gatesim`` (24 of 24) passed.
The Gray-pointer crossing of the sign-off configuration no longer lists the
binary top bits, which now stay registers of their own. ``opt_expr -keepdc``
also stops a few don't-care simplifications in logic, and the placed setup
before repair read -2.01 ns against -1.72 ns for the frozen synthesis with
the same placement script, a hint only, since the two placements differ.
