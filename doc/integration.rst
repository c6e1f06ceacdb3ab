============================================================================
SATL bridge integration datasheet
============================================================================

1. Design
=========

The block ``satl`` is the UASP-to-SATA translation bridge of the dual-bay
dock controller. It takes the UASP pipes of the dock's USB protocol layer on
its west edge, drives two SATA transport layers with NCQ traffic on its east
edge, and forwards every other command to the dock microcontroller over a
32-bit channel on its north edge. It is one flat block of IHP SG13G2
standard cells and ten SRAM macros, clocked at 140 MHz (core) and 70 MHz
(channel). Each port's tag table holds 16 entries (``TAG_ENTRIES``), which is
the NCQ queue depth of its drive and the reset value of both fields of
register 02h.

The block is delivered in two layouts. B0 is A0 less a full-width strip of
204.12 um (54 rows, one eighth of A0's height) along the north edge, which
the microcontroller subsystem takes. Both hold the same netlist, the macros
at the same places and the same west, east and south pins. The ports and
their protocols are given in the SATL bridge interface specification. Pin
places below come from the pin files of releases 1.3 and 1.4 (runs U and
V, section 8), which are the same file.
Release 1.3's placement put 957 of the 991 pins at new places on the same
edges and layers, up to 343 um along an edge from release 1.2's, and the
pins of the east edge's port 0 and of the north edge now take a shorter
span. Pitches and shapes are release 1.2's, and A0 and B0 keep the same
places (``make compare-pins``). The places of earlier releases are in
their commits.

1.1 Outline
-----------

The outlines are listed in the following table. Coordinates are in
micrometres from the die's south-west corner, which is the same point in A0
and B0. Utilization is standard-cell area over core area less macros, and
the specification's target of 54% applies to B0.

======================  ========================  ========================
Figure                  A0                        B0
======================  ========================  ========================
die                     2,857.68 x 1,632.96 um    2,857.68 x 1,428.84 um
core                    2,834.64 x 1,610.28 um    2,834.64 x 1,406.16 um
core inset (x, y)       11.52, 11.34 um           11.52, 11.34 um
core less macros        3.675 mm2                 3.097 mm2
SRAM macros, 0.889 mm2  9 x 256x64, 1 x 64x64     the same, at A0's places
standard cells          1.675 mm2 (run V)         1.666 mm2 (run V)
utilization             45.6%                     53.8% (run V)  
signal pins             991                       991
supply pins             VDD, VSS on TopMetal1     VDD, VSS on TopMetal1
======================  ========================  ========================

2. Pins
=======

2.1 Edges
---------

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges. The pins of each edge are listed in the following
table. Spans give the centres of the first and last pin, and shapes are
given as width in x by height in y.

=====  ======  ====  ===============================  =========  ===============
Edge   Layer   Pins  Span (um)                        Min pitch  Shape (um)
=====  ======  ====  ===============================  =========  ===============
west   Metal3  612   y 412.02 to 1,011.78             0.84 um    0.72 x 0.20
east   Metal3  270   y 202.02 to 521.22 (port 1),     0.84 um    0.72 x 0.20
                     y 904.26 to 1,080.66 (port 0)
north  Metal2  71    x 812.64 to 879.84               0.96 um    0.20 x 0.72
south  Metal2  38    x 812.64 to 979.68               0.96 um    0.20 x 0.72,
                                                                 clocks 0.30
                                                                 x 1.00
=====  ======  ====  ===============================  =========  ===============

The tool's pin placer chose the order within each span, so the groups of
one edge interleave and no bus is in bit order. The pin file of section 8
gives every pin and is the reference for the chip's routing.

2.2 Port groups and budgets
---------------------------

The port groups are listed in the following table with their pin counts,
spans and budgets. A budget is the maximum external input or output delay
on the group's clock, also given as a share of the period. The time left
inside the block is the period less the budget and the 0.2 ns of setup
uncertainty.

===============  =====  ===  ===  =====================  ===========  ======  =====  ========
Group            Edge   In   Out  Span (um)              Clock        Budget  Share  Inside
===============  =====  ===  ===  =====================  ===========  ======  =====  ========
``usb_cmd_``     west   146  1    y 412.02 to 603.54     ``clk``      3.2 ns  44.8%  3.742 ns
``usb_dout_``    west   146  1    y 517.02 to 842.10     ``clk``      3.2 ns  44.8%  3.742 ns
``usb_din_``     west   1    147  y 587.58 to 1,011.78   ``clk``      3.2 ns  44.8%  3.742 ns
``usb_sts_``     west   1    147  y 415.38 to 991.62     ``clk``      3.2 ns  44.8%  3.742 ns
``usb_erdy_``    west   1    21   y 769.02 to 843.78     ``clk``      3.2 ns  44.8%  3.742 ns
``sata0_tx_``    east   1    67   y 928.62 to 1,080.66   ``clk``      2.5 ns  35.0%  4.442 ns
``sata0_rx_``    east   66   1    y 904.26 to 996.66     ``clk``      2.5 ns  35.0%  4.442 ns
``sata1_tx_``    east   1    67   y 202.02 to 269.22     ``clk``      2.5 ns  35.0%  4.442 ns
``sata1_rx_``    east   66   1    y 248.22 to 521.22     ``clk``      2.5 ns  35.0%  4.442 ns
``mcu_rx_``      north  34   1    x 812.64 to 879.84     ``mcu_clk``  7.5 ns  52.5%  6.585 ns
``mcu_tx_``      north  1    35   x 845.28 to 878.88     ``mcu_clk``  7.5 ns  52.5%  6.585 ns
===============  =====  ===  ===  =====================  ===========  ======  =====  ========

The budgets count from the mean arrival of the group's clock at the block's
registers, as sign-off measures them, and not from the clock pin, so a chip
path through a port sees the block's insertion delay (section 3.2) on the
block's side. The timing models of section 8 carry that delay in their
arcs. Minimum delays are 0 ns, so an input may change at the mean clock
arrival and an output changes no earlier than it. Every ``usb_`` and
``sata`` output leaves from a register at the edge, and every input is
registered in the first stage. Inputs are driven by ``sg13g2_buf_2``, clocks
included, and outputs load 20 fF on ``usb_``, 5 fF on ``sata0_`` and
``sata1_`` and 10 fF elsewhere. Scan ports are timed on their chain's clock
with 2.5 ns in ``func`` and 8.0 ns in ``shift``.

2.3 South pins
--------------

The south pins are listed in the following table. The clock pins are fixed
under the clock trunks, and the pin placer placed the others.

==================  ====  ====================  ==============================
Pin                 Dir   x (um)                Note
==================  ====  ====================  ==============================
``clk``             in    896.16                core clock, fixed
``mcu_clk``         in    872.16                channel clock, fixed
``rst_n``           in    826.08                core reset, active low
``mcu_rst_n``       in    815.52                channel reset, active low
``test_mode``       in    824.16                low in functional operation
``scan_en``         in    827.04                low in functional operation
``scan_in[15:0]``   in    812.64 to 972.00      chain inputs
``scan_out[15:0]``  out   813.60 to 979.68      chain outputs
==================  ====  ====================  ==============================

3. Clocks
=========

3.1 Clocks and modes
--------------------

The two clocks are listed in the following table. They are asynchronous to
each other, and neither is divided or generated inside the block, so the
chip needs no phase relation between them.

===========  ===========  =========  ================  ===========================
Clock        ``func``     ``shift``  Uncertainty       Ports timed on it
===========  ===========  =========  ================  ===========================
``clk``      7.142 ns     40 ns      setup 0.2 ns,     ``usb_``, ``sata0_``,
                                     hold 0.05 ns      ``sata1_``, ``scan_in`` and
                                                       ``scan_out`` bits 0 to 14
``mcu_clk``  14.285 ns    40 ns      setup 0.2 ns,     ``mcu_rx_``, ``mcu_tx_``,
                                     hold 0.05 ns      ``scan_in[15]``,
                                                       ``scan_out[15]``
===========  ===========  =========  ================  ===========================

Setup is timed at the slow corner (1.08 V, 125 C) with 5% on-chip variation,
and hold at the slow and fast corners. Paths between the domains end on
synchronizers or on FIFO words that a synchronized pointer qualifies, and
are bounded by one core period with no hold check.

3.2 Insertion delay and SRAM lead
---------------------------------

Each clock has a tree of the block's own from its pin. The SRAM clock pins
hang on an early branch, so that they see the clock 0.5 to 0.8 ns at the
slow corner before the registers that launch into and capture from them
(SATL bridge design specification, section 3.4). The tree is built by
region: its leaf and branch nets keep to one of the three regions that the
middle SRAM pair bounds. The insertion delays and SRAM leads of the tree
are listed in the following table. They come from ``make clock-report`` on
the tree checkpoint of release 1.3 with placement estimates, before routing
(run U, reported within its ``make signoff``, ``runs/run_u.rst``; release
1.4 keeps that tree), and the routed figures are in the timing models.
Sign-off's port register skew on run V is 0.160 ns (A0) and 0.173 ns (B0)
at the slow corner.

==========================  ================  ================  ================
Figure (ns), A0 / B0        slow              typ               fast
==========================  ================  ================  ================
``clk`` latency, mean       2.582 / 2.585     1.681 / 1.684     1.152 / 1.159
``clk`` latency, range      2.434 to 2.741    1.576 to 1.787    1.080 to 1.234
                            / 2.422 to 2.723  / 1.590 to 1.786  / 1.072 to 1.238
``mcu_clk`` latency, mean   1.856 / 1.623     1.198 / 1.061     0.814 / 0.731
``mcu_clk`` latency, range  1.769 to 1.964    1.143 to 1.270    0.780 to 0.867
                            / 1.600 to 1.696  / 1.046 to 1.108  / 0.717 to 0.761
SRAM clock lead             0.590 to 0.743    0.343 to 0.478    0.209 to 0.320
                            / 0.627 to 0.729  / 0.380 to 0.447  / 0.240 to 0.296
==========================  ================  ================  ================

4. Resets
=========

Both resets are active low, asserted asynchronously and released through a
two-stage reset synchronizer on their own clock (``u_core_reset`` on
``clk``, ``u_mcu_reset`` on ``mcu_clk``). The logic leaves reset at the
second rising edge of that clock after the pin rises. In ``test_mode`` the
pins bypass the synchronizers. In ``func`` both pins reach only the
synchronizers and are bounded by 7.142 ns with no hold check.

What each reset does alone is listed in the following table. No port
accepts a transfer while the logic behind it is in reset.

==========================  ===============================  ===============================
Item                        ``rst_n`` alone                  ``mcu_rst_n`` alone
==========================  ===============================  ===============================
registers reset             core domain, configuration       channel domain
                            registers included
other domain                runs, its FIFO sides cleared     runs, its FIFO sides cleared,
                                                             configuration kept
commands                    every command in flight lost     forwarded ones without a
                                                             response end with CHECK
                                                             CONDITION, ABORTED COMMAND,
                                                             29h/00h
``usb_`` and ``sata``       valid and ready low, the four    running
ports                       abort outputs high
``mcu_`` ports              ``mcu_rx_ready`` and             the same, from the assertion
                            ``mcu_tx_valid`` low and
                            ``mcu_tx_abort`` high from the
                            clear until the link is up
after the release           each drive is reset, and         the channel is usable after
                            ``usb_cmd_ready`` stays low      the FIFO clear
                            until both ports have started
==========================  ===============================  ===============================

Each reset reaches the other domain through a synchronizer as a clear
request, which that domain acknowledges and applies as a synchronous clear.
Either reset may be asserted for any length of time, down to a single edge,
and in either order. Both clocks must run for a release to complete, because
each synchronizer releases on its own clock and the FIFO clear is an
exchange between the domains. The port behaviour is given edge by edge in
the SATL bridge interface specification, section 6.

5. Scan
=======

5.1 Chains
----------

Scan uses 16 chains, stitched in placement order after global placement.
Chains 0 to 14 hold the ``clk`` domain and chain 15 the ``mcu_clk`` domain,
so no chain crosses clocks, and no chain ends on the first stage of a
synchronizer. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.
``scan_en`` is the scan enable of every scan flip-flop and the test enable of
all 122 clock gates, and ``test_mode`` routes both resets around their
synchronizers. The chains are listed in the following table as traced on the
final netlists of run U (release 1.3), which run V (release 1.4) keeps. B0
holds the same chains in the same
order.

=========  ===========  ==========  ===================
Chains     Clock        Flip-flops  Load at 25 MHz
=========  ===========  ==========  ===================
0 to 14    ``clk``      1001 or     40.1 us
                        1002
15         ``mcu_clk``  478         19.1 us
all        both         15,504
=========  ===========  ==========  ===================

5.2 Shift mode
--------------

The SDC of the shift mode is compared with the functional one in the
following table. The tester holds both resets released through the shift.

===========================  ============================  ============================
Setting                      ``func``                      ``shift``
===========================  ============================  ============================
``clk`` period               7.142 ns                      40 ns (25 MHz)
``mcu_clk`` period           14.285 ns                     40 ns (25 MHz)
uncertainty                  setup 0.2 ns, hold 0.05 ns    setup 0.2 ns, hold 0.05 ns
``test_mode``, ``scan_en``   0 by case analysis            1 by case analysis
``rst_n``, ``mcu_rst_n``     7.142 ns, no hold check       1 by case analysis
scan ports                   2.5 ns                        8.0 ns
functional ports             budgets of section 2.2        budgets of section 2.2
===========================  ============================  ============================

A capture cycle with ``test_mode`` high and ``scan_en`` low is not timed in
either mode. Its data paths are the functional ones, which are timed at
140 MHz in ``func``, and only the direct path from the reset pins differs.

5.3 Shift simulation
--------------------

``make scan-shift REV=a0`` (or ``REV=b0``) runs ``scripts/scan_shift.py`` on
the final checkpoint. It traces every chain and checks its clock and scan
enable, then shifts a marker and 128 random bits through each chain in
Icarus Verilog with the kit's cell and SRAM models at 40 ns, ``test_mode``
and ``scan_en`` high. Each pattern must leave after exactly the traced
number of cycles, with no unknown or wrong bit. It passed on run H of A0
(64 s) and of B0 (56 s), on run J5 of A0 (51 s) and of B0 (48 s), and on
run K of A0 (85 s) and of B0 (109 s), and within ``make signoff`` on
run L of A0 (48 s) and of B0 (42 s), on run Q of A0 (61 s) and of
B0 (60 s), on run T (release 1.2) of A0 (84 s) and of B0 (105 s), and
on run U (release 1.3) of A0 (119 s) and of B0 (117 s), and on run V
(release 1.4) of A0 (127 s) and of B0 (114 s).

6. Power grid
=============

6.1 Block grid
--------------

The block grid uses Metal1, Metal5 and TopMetal1 and nothing above
TopMetal1. Its layers are listed in the following table, with strap places
from the die's west edge.

=========  ==========  =======  ================================  ==========================
Layer      Direction   Width    Pitch and place                   Use
=========  ==========  =======  ================================  ==========================
Metal1     horizontal  0.44 um  every row of 3.78 um              standard-cell rails
Metal5     horizontal  2.0 um   a VDD and VSS pair every          spreads current between
                                60.48 um over the logic, midway   TopMetal1 straps
                                between two rails
Metal5     horizontal  2.0 um   six over each 256x64 macro and    crosses the SRAM supply
                                four over the 64x64, at fixed     pins on Metal4
                                distances from the pin edge
TopMetal1  vertical    2.2 um   VDD at x = 20.0 + 75.6 k,         block supply pins, 38 VDD
                                VSS at x = 57.8 + 75.6 k,         and 37 VSS
                                full core height
=========  ==========  =======  ================================  ==========================

The SRAM supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` join VDD and VSS
inside the block. The abstract obstructs every layer from Metal1 to
TopMetal1 over the whole outline, so chip routing can cross the block only
on TopMetal2.

6.2 Chip grid and feed points
-----------------------------

The chip grid over the block is part of the specification (SATL bridge
design specification, section 9.2). TopMetal2 straps run east to west, 10 um
wide, centred at ``y = 40.0 + 151.2 k`` um for VDD and
``y = 115.6 + 151.2 k`` um for VSS from the block's south die edge, which
lies at the same place in A0 and B0. The block is fed at every crossing of a
chip strap with a block TopMetal1 strap of the same net inside the core, and
the chip must place a TopVia2 array at each of them. The feed points of each
layout are listed in the following table.

======  ================  ================  ==========  ==========
Layout  TopMetal1 straps  TopMetal2 straps  VDD points  VSS points
======  ================  ================  ==========  ==========
A0      38 VDD, 37 VSS    11 VDD, 10 VSS    418         370
B0      38 VDD, 37 VSS    10 VDD, 9 VSS     380         333
======  ================  ================  ==========  ==========

``scripts/feed_points.py`` writes these points from the flow settings as
sign-off's supply sources (``signoff/satl_REV.power.toml``). A chip grid at
other places or pitches needs new points and a new drop analysis.

6.3 IR drop and power
---------------------

Static drop is limited to 3% on each rail (36 mV of 1.2 V) from the chip's
supply to any cell. The drops of chip and block add, so the block takes
1.0% (12 mV) from its feed points, and 2.0% (24 mV) is left to the chip grid
and package up to the feed points (SATL bridge design specification,
section 9.3). Sign-off holds the block to the specification's 3%, and the
figures in the following table meet the block's 1.0%.

==========  =================  =================  ===============================
Layout      Static drop, VDD   Static drop, VSS   Workload power at typical
==========  =================  =================  ===============================
A0          0.082% (run V)     0.091% (run V)     117.7 mW (run V)
B0          0.086% (run V)     0.107% (run V)     117.3 mW (run V)
==========  =================  =================  ===============================

At 1.2 V, 117.7 mW is about 98 mA on each rail. The block uses under a
fifth of its 1.0% share, so the chip's 2.0% is not reduced by the block.

7. B0 differences
=================

B0 is laid out from A0's scan-inserted netlist as it stands after A0's
global placement, and its logic is frozen and stays equivalent, chain order
included. Its floorplan reads every macro place, blockage and pin from A0's
checkpoint, and placement, sizing, buffering and the clock tree are redone in
the B0 outline. The differences are listed in the following table.

=========================  ==============================  ==============================
Item                       A0                              B0
=========================  ==============================  ==============================
north die edge             y 1,632.96                      y 1,428.84
north pins                 y 1,632.60, x and order as B0   y 1,428.48, x and order as A0
west, east and south pins  places of section 2             the same layer, shape and place
macros                     places of the floorplan         A0's places and orientations
TopMetal1 VDD straps       to y 1,621.84                   to y 1,417.72
feed points                418 VDD, 370 VSS                380 VDD, 333 VSS
utilization                45.6% (run V)                   53.8% (run V)   
=========================  ==============================  ==============================

Sign-off of B0 checks the logic, the ports and the pin order against A0's
final database (frozen, 3 of 3 in runs H, J5, K, L, Q, T, U and V). ``make compare-pins`` compares
the final DEFs of both layouts and fails on any west, east or south pin that
moved. It passed on 991 pins in runs H, J5, K, L, Q, T, U and V.

8. Hand-off views
=================

``make views REV=a0`` or ``make views REV=b0`` builds every stage that is
missing or out of date, up to the final database and GDS, and writes the views
into ``build/REV/views``. B0 builds A0's global placement first where it is
missing. Runs repeat exactly only at a fixed thread count (``THREADS``). The
views are listed in the following table.

===============================  ==========================================================
File                             Content
===============================  ==========================================================
``satl.gds``                     layout, streamed from the final DEF by KLayout
``satl.v``                       final netlist, without cells that have no signal pin
``satl_physical.v``              final netlist with every cell, fill included, and supplies
``satl.lef``                     abstract, obstructed from Metal1 to TopMetal1
``satl_CORNER.lib``              timing model of each corner (slow, typ, fast)
``satl_CORNER.spef``             parasitics of each corner (slow, typ, fast)
``satl_func.sdc``                functional constraints as the final stage read them
``satl_shift.sdc``               shift constraints
``satl_pins.csv``                every signal pin: name, edge, layer, x, y, width, height
===============================  ==========================================================

The corners of the timing models and parasitics are listed in the following
table. The typical SPEF is the nominal extraction with the kit's rules. The
slow and fast SPEF keep its resistance and scale every capacitance through
the SPEF's capacitance unit, which is how sign-off reads the kit's nominal
rules at those corners.

======  ====================  ====================  ==============================
Corner  Standard cells        SRAMs                 SPEF
======  ====================  ====================  ==============================
slow    ``slow_1p08V_125C``   ``slow_1p08V_125C``   capacitance x 1.12
typ     ``typ_1p20V_25C``     ``typ_1p20V_25C``     nominal extraction
fast    ``fast_1p32V_m40C``   ``fast_1p32V_m55C``   capacitance x 0.88
======  ====================  ====================  ==============================

Each timing model is written from the functional SDC in a session of its
own with its corner's SPEF, because with several corners loaded the fast
model takes the slow corner's clock-to-output and hides hold misses at the
chip. The session leaves out the SDC's ``set_driving_cell``, which the model
would otherwise count into every arc from the clock port. The models carry
the block's insertion delay, and the chip supplies its own drivers.

The LEF abstract, the three timing models and the pin file of each layout
are also committed in ``views/a0/`` and ``views/b0/``, and sign-off's
``rebuilt`` check compares them with each build (timing within 1% or
0.5 ps). The GDS, netlists and SPEF are not committed and must be built.

9. Status
=========

Release 1.4 (tag ``v1.4``, commit f269cb7) holds the views of run V
(``runs/run_v.rst``). It keeps release 1.3's RTL and layout and adds one
routed round, which judges the SRAM inputs with the metal that each macro
connects to the gate inside and adds 11 diodes on A0 and 6 on B0, so
that the kit's antenna deck made stricter reads no ratio over 220 on
either GDS (release 1.3: up to 249.5). ``make signoff`` on the commit
that adds the views of that build gave SIGNOFF PASS for A0 and B0.
Release 1.4 keeps the outlines, macros, port list, edges, layers and
every pin place of release 1.3, so release 1.3's pin files and abstracts
stand; its timing models differ from release 1.3's by up to 49 ps on a
few arcs. The README's table of targets gives every target with its
figure, and ``signoff/pending`` lists the open own targets (the tree's
spread, insertion delay, trims and buffers; the margins of SRAM pins;
the routed recovery stage; A0's cells read in B0's core; the logic cell
ceiling). Release 1.3 (tag ``v1.3``, commit 6ebd827) held the views of
run U, release 1.2 (tag ``v1.2``, commit 8779154) those of run T,
release 1.1 (tag ``v1.1``, commit bd74806) those of run Q, and release
1.0 (tag ``v1.0``, commit ac99a4f) those of run L.

The sign-off figures of both layouts in run V are listed in the following
table.

==================  ==============================  ==============================
Check               A0, run V                       B0, run V
==================  ==============================  ==============================
routed repair       three rounds, the clock round,  three rounds, the clock round,
                    the last and antenna rounds     the last and antenna rounds
setup, slow         +0.087 ns, met                  +0.176 ns, met
hold                +0.050 ns (fast), met           +0.051 ns (fast), met
capacitance         met, worst an SRAM output at    met, worst an SRAM output at
                    62.52 fF of its 64 fF           56.01 fF of its 64 fF
slew, slow          met, worst an SRAM data input   met, worst an SRAM data input
                    at 0.511 of 0.595 ns            at 0.592 of 0.595 ns
port register skew  0.160 ns, met                   0.173 ns, met
clock slew, typ     112.6 ps, met                   108.8 ps, met
routing, LVS        pass, LVS 11 of 11              pass, LVS 11 of 11
DRC                 pass, 862 rules                 pass, 862 rules
strict antenna      200.5 at most, under the 220    200.2 at most, under the 220
                    that may stand, met             that may stand, met
views check         pass at every corner            pass at every corner
==================  ==============================  ==============================

With the repair of the wrong-length response the host sees a command
response's ERDY only after the microcontroller has sent the packet's last
word.
