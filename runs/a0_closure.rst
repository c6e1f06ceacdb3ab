==================================================
A0 closure run G
==================================================

1. Run
======

Run G rebuilt A0 from an empty build folder with ``make REV=a0 THREADS=8``
on the RTL of commit 6009e59 and the flow of commit 586936d (synthesis that
keeps register names, the rebuilt clock tree, repair margins at global
route, tie cells grouped by pin). The stages after detailed routing were run
three times as the repair was corrected, each time from the same routed
database:

- G1 is the routed database before repair, judged by sign-off's timing,
  electrical and clock checks (``--only slack,electrical,antenna,clocks``).
- G2 is one round of routed repair with the flow of commit 6e15c9e (repair
  at sign-off's corners, clock leaf split), taken to GDS and judged by every
  sign-off check, DRC in a run of its own.
- G3 is two rounds of routed repair with the flow of commit 7e738b5, taken
  to GDS and views and judged by ``signoff run signoff/satl_a0.toml
  --record``.

Every stage ran at eight threads. Global placement to global route took 17
minutes, detailed routing 2,989 s, and one round of routed repair 2,071 s,
four antenna rounds included, beside a B0 run at six threads.

2. Figures
==========

The main figures of each step are listed in the following table. Flow
figures are the flow's own timing at the slow corner (setup) and the worse
of both corners (hold), sign-off figures are sign-off's.

================================  ==========  =========  ==========  ============================
Step                              Setup (ns)  TNS (ns)   Hold (ns)   Source
================================  ==========  =========  ==========  ============================
global route                      -0.33       -5.36      +0.01       flow, global-route RC
routed, before repair (G1)        -1.389      -132.4     -0.010      flow, extracted
routed, before repair (G1)        -1.3885     -130.4     -0.0104     sign-off
one round, before rerouting       +0.062      0          +0.050      flow, new nets estimated
one round, rerouted (G2)          -0.365      -8.93      -0.106      flow, extracted
one round, rerouted (G2)          -0.3648     -8.93      -0.1065     sign-off
one round, rerouted (G3)          -0.402      -10.20     -0.087      flow, extracted
second round, before rerouting    +0.041      0          +0.050      flow, new nets estimated
second round, rerouted (G3)       -0.087      -1.34      -0.006      flow, extracted
second round, rerouted (G3)       -0.0871     -1.34      -0.0063     sign-off
================================  ==========  =========  ==========  ============================

The first round of G3 differs from G2 only in where the clock split comes,
which changes the routes of the repair's nets. The second round moved 303
cells in legalization (worst 173 um) and routed 615 nets again, against
672 and 1,424 in the first.

3. Correlation
==============

The flow extracts once with the kit's rules and writes slow and fast copies
whose capacitance unit is scaled by 1.12 and 0.88, which is how sign-off
reads the same rules (its ``corners`` note: "IHP_rcx_patterns.rules is
nominal only: max and min RC are its capacitance times 1.12 and 0.88").
On the same database the flow and sign-off agreed to 0.5 ps in setup and
0.4 ps in hold (G1), and to 0.2 ps and 0.5 ps after one round (G2), inside
the 25 ps that was asked for. Run F's gap (-0.100 in the flow against
-0.662 at sign-off) came from the flow timing nominal extraction.

The gap that remains is inside the repair: nets that repair makes or
changes are estimated from placement until they are routed, and
legalization, with every unchanged cell locked, moved new cells up to
157 um (319 of 672 beyond 20 um). One round therefore read +0.062 ns before
rerouting and -0.365 ns after. A second round on the first round's
extracted database is the fix (stage ``eco2``): in G3 the second round
left -0.087 ns and -0.006 ns, and flow and sign-off still agreed to 0.3 ps.
The hold margin of 0.05 ns was used up by the rerouting in both rounds.

4. Electrical
=============

Before repair, sign-off counted 64 slew pins (worst 3.726 ns at
``u_command.u_queue0.issue_cmd[99]``) and 263 capacitance pins at the slow
corner. The SRAM ``A_BM`` slew misses of run F are gone, because tie cells
are grouped by the position of the pin and not of the macro's origin. After
one round, 5 slew pins and 248 capacitance pins remain at the slow corner,
nearly all on buffers of the repair at global route (``wire*``, 98) and of
placement (``place*``, 90) that drive 0.40 to 0.42 pF against the SDC's
0.3 pF. ``repair_design`` on the routed database did not take these nets
below the limit (252 in the flow before and after), so the wires between
those buffers are longer than one buffer can drive. Capping wire length at
global route, where these buffers are made, is the next step and was not
run.

5. Clock slew
=============

G1 read 280 ps of clock slew at typical on ``u_port0.u_sata.pending[3]``,
11 pins over 150 ps, on leaf nets whose eight sinks spread up to 400 um
(``clock_clk_184_net``, 0.28 pF of wire). A larger driver alone took it to
240 ps. The repair splits such nets in two, with a buffer at the centre of
each half. Estimated, the slow-corner slew at ``pending[3]`` fell from 0.376
to 0.160 ns. Routed (G2), it read 221 ps at typical, 5 pins over. The new
net of one split had no route: it was made before the incremental global
route started, so sign-off's ``routing`` check found it open
(``net50072``) while the router reported no violation. G3 splits after the
incremental route has started, and sign-off found no open net. Its split
took the clock slew to 167.5 ps at one pin
(``u_port0.u_segbuf.g_stage[2].capture[34]``). The cause is the tree's 800 um leaf reach
(``runs/a0_clock_rebuild.rst``), which a smaller leaf reach removes at the
tree.

6. Antenna
==========

The routing stage ended with no antenna net. The repair's four antenna
rounds went from 17 nets to 2, 1 and 0 (G2), and from 16 to 2, 1 and 0
and then 2 to 0 in the second round (G3). Sign-off's antenna check passed
on both.

7. Sign-off of G2
=================

On G2, ``rtl`` (6 of 6), ``equiv``, ``crossings``, ``structure``,
``antenna``, ``grid``, ``placement``, ``macros``, ``sdc``,
``constrained`` and ``exceptions`` passed. ``slack``, ``electrical``,
``clocks`` (slew), ``routing`` (one open net) and ``parasitics`` (the same
net) failed as above.

8. Sign-off of G3
=================

``signoff run signoff/satl_a0.toml --record -j 8`` on G3: lock, design,
bench (16 of 16), coverage, size, structure, placement, equiv, grid,
antenna, crossings, corners, rtl (6 of 6), macros, power, sdc, constrained,
exceptions, routing, parasitics, gatesim (24 of 24) and ir passed. Setup
(-0.087 ns, 32 endpoints), hold (-0.006 ns, 4 endpoints), electrical (5
slew and 246 capacitance pins at the slow corner) and clock slew (167.5 ps,
one pin) stand in the pending list. LVS passed 11 of 11 and mutants 28 of
30 (20 of 20 in control logic). DRC had not ended when this record was
written: the kit's main deck had finished and one extra deck was still
running after 50 minutes, so the run wrote no verdict and no row of
``runs/signoff.csv``, and DRC of G3 is unchecked. Before the pending list was
brought up to date, the run also failed ``parasitics`` and ``routing`` on
the stale rows of G2's open net; ``--only routing,parasitics`` with the
new list passed both.

The project's scripts on G3: the scan shift simulation passed through all
16 chains (15,229 flip-flops, 80 s), the floorplan check passed (0 failed,
52.4% of the B0 core less macros), the pin comparison against B0 passed
(991 pins) and the four-state reset run passed (``make xcheck``). The worst
paths stay 98% cell delay (``make path-shares``: ``port_started`` to
``u_segbuf.drive_left[4]``, 23 cells, 6.04 ns of logic at the slow corner),
so setup is now set by logic depth on a few control paths of the drive
port. That path was not among the 20 worst groups of sign-off run 1, which
the RTL batch timed, and it was not retimed.

DRC of G3 was run again on its own in the next session with
``signoff run signoff/satl_a0.toml --only drc -j 3``, on the unchanged G3
GDS. It passed 3 of 3 items in 4,603 s, with the SRAMs as black boxes and
density not checked, as the check's notes say.
