============================================================================
SATL bridge design specification
============================================================================

1. Design
=========

The block ``satl`` bridges the UASP pipes of the dock's USB 3.2 Gen 2x2
protocol layer and the transport layers of two SATA 6 Gb/s drives. READ and
WRITE commands become native command queuing (NCQ) commands, UNMAP becomes
DATA SET MANAGEMENT with TRIM entries, ATA PASS-THROUGH becomes its taskfile,
and all other commands are forwarded to the dock microcontroller. The block
is built flat in IHP SG13G2 from the kit's standard cells and ten SRAM
macros, runs at 140 MHz and holds about 32,000 cells. It is laid out twice,
as A0 and as B0, which gives up a strip along the north edge.

The ports and the protocols at them are specified in the SATL bridge
interface specification, which this document does not repeat. Figures marked
as estimates rest on counts made before synthesis. Measured figures replace
them and name the run they come from.

The RTL is frozen at commit 91260ab, the last commit that changed ``rtl/``.
The freeze at commit 8fcc1c1 was replaced at commit 6009e59 by one batch of
changes, each with its reason in ``runs/a0_rtl_batch.rst`` (sustained rate
at every workload seed, the TRIM count of design review T11, the channel
abort of P5, and the worst logic groups of the first sign-off run), which
releases 1.0 and 1.1 were built from. A second batch repaired nine defects
found at the ports, each with its cause and failing test in
``runs/rtl_repairs.rst``. An RTL change needs a reason from a report, a
review or a failing test, and the reason is recorded in the run records or
in the design review table.
The outline of section 7.1 rests on the first full pass of the RTL of
commit 8fcc1c1 and was kept.

1.1 Data flow
-------------

A Command IU enters on ``usb_cmd_`` as two beats and is registered in
``usb_ingress``. In the next cycle the parser compares its tag with the
valid entries of both tag tables, with the four entries of the forwarded
command list and with the most recent IU until its status IU has been taken
on ``usb_sts_``. It then claims an entry and hands the CDB round robin to one
of four decoders. The decoders retire in dispatch order into the issue queue
of the port that the LUN selects (LUN 0 is port 0, LUN 1 is port 1). The
drive port sends the Register FIS, follows the drive through the command
and reports the completion. The status builder sends the Sense IU once the
last data beat of the command has left the block.

Write data is requested with an ERDY, enters on ``usb_dout_``, and is routed
by the split scheduler into a segment of the port. It leaves on the port's
``tx_`` stream in Data FISes when the drive's DMA Activate asks for it. Read
data arrives in Data FISes after the drive's DMA Setup and fills a segment.
Each complete 1,024-byte packet is announced to the scheduler, which sends an
ERDY and then the packet on ``usb_din_``.

The block is not partitioned. The tag check fans out from the parser to both
tag tables, and both 128-bit data buses cross the full width through the
banks, so any partition boundary would cut one of these structures.

2. Units
========

2.1 Clusters
------------

The top level is built from six clusters. They are listed in the following
table with their units and their regions in the floorplan of section 7.

.. list-table::
   :header-rows: 1
   :widths: 14 14 50 22

   * - Instance
     - Module
     - Units
     - Region
   * - ``u_command``
     - command_unit
     - iu_parser, tag_table (``u_tags0``, ``u_tags1``), cdb_decoder
       (``u_decoder0`` to ``u_decoder3``), issue_queue (one per port),
       status_builder (``u_status``, holding the sense memory ``u_sense``
       and the context memory ``u_context``)
     - west column, middle band
   * - ``u_port0``, ``u_port1``
     - drive_port
     - sata_port (``u_sata``), segment_buffer (``u_segbuf``, holding the
       banks ``u_bank0`` to ``u_bank3``), trim_builder (``u_trim``)
     - bank rows, channel P0 or P1, side columns
   * - ``u_ingress``
     - usb_ingress
     - registers of ``usb_cmd_`` and ``usb_dout_``
     - west column
   * - ``u_egress``
     - usb_egress
     - registers of ``usb_din_``, ``usb_sts_`` and ``usb_erdy_``
     - west column
   * - ``u_sched``
     - split_scheduler
     - ERDY requests, routing of data-out packets, data-in arbitration
     - middle band
   * - ``u_mcu``
     - mcu_channel
     - asynchronous FIFOs, packet handling, configuration registers
     - north strip

The top level also holds one reset_sync for each reset. SRAMs, clock gates
and synchronizers are used only through the wrappers sram_256x64,
sram_64x64, clock_gate (sg13g2_slgcp_1), sync_cell and reset_sync. Types
shared between clusters are defined in the package satl_pkg.

2.2 Internal interfaces
-----------------------

The internal interfaces are valid/ready streams with the transfer rules of
the SATL bridge interface specification, section 1. All clusters run on
``clk`` and the synchronized core reset, except the channel side of
``u_mcu``. The command interface between the command unit and drive port
``p`` is listed in the following table. The command unit names these ports
``issue0_``, ``issue1_``, ``done0_`` and ``done1_``, and the drive port
names them ``issue_`` and ``done_``.

================================ ===== ========== ===========================
Signal                           Width Direction  Content
================================ ===== ========== ===========================
``issue_valid``, ``issue_ready`` 1     both       handshake
``issue_cmd``                    151   to port    command (``ata_cmd_t``)
``done_valid``, ``done_ready``   1     both       handshake
``done``                         97    to command completion (``ata_done_t``)
``port_started``                 1     to command start sequence has ended
``port_online``                  1     to command a drive answered
``port_recovery``                1     to channel NCQ error recovery running
================================ ===== ========== ===========================

The fields of ``ata_cmd_t`` are listed in the following table.

=============== ==== ===========================================================
Field           Bits Content
=============== ==== ===========================================================
``slot``        5    tag-table entry, equal to the NCQ tag
``kind``        3    KIND_NCQ_READ, KIND_NCQ_WRITE, KIND_DSM_TRIM,
                     KIND_NON_DATA, KIND_PIO_IN, KIND_PIO_OUT, KIND_DMA_IN,
                     KIND_DMA_OUT
``stream``      16   UASP tag, used in the data requests of the port
``command``     8    60h or 61h for NCQ, else the CDB's
``features``    16   NCQ block count (0 means 65,536), else the CDB's
``count``       16   NCQ tag in bits 7:3 for NCQ, else the CDB's
``lba``         48   logical block address
``device``      8    40h with FUA in bit 7 for NCQ, else the CDB's
``blocks``      17   transfer length in 512-byte blocks, 0 for none
``param_bytes`` 13   UNMAP parameter list length, 1 to 4,096
``ck_cond``     1    CK_COND bit of an ATA PASS-THROUGH CDB
=============== ==== ===========================================================

For an NCQ command all taskfile fields are final, as the Register FIS carries
it. For KIND_DSM_TRIM the drive port builds the taskfile itself. The command
unit issues the commands of each port in IU arrival order, and a port holds at
most one non-queued command. The drive port takes a non-queued command into
its pending slot and keeps ``issue_ready`` low until that command has run.
Later commands wait in the command unit meanwhile.

The fields of ``ata_done_t`` are listed in the following table.

================== ==== ========================================================
Field              Bits Content
================== ==== ========================================================
``slot``           5    tag-table entry of the command
``kind``           3    END_GOOD, END_CK_COND, END_ATA_ERROR, END_NCQ_ABORT,
                        END_RESET, END_NO_DRIVE, END_INVALID_LIST,
                        END_LBA_RANGE
``taskfile_valid`` 1    the fields below hold the drive's taskfile
``status``         8    ATA status
``error``          8    ATA error
``count``          16   ATA count
``lba``            48   ATA LBA
``device``         8    ATA device
================== ==== ========================================================

Each issued command returns one completion. For a read or
data-in command it is returned only after the last beat of the command's
data has been taken on ``rd_``. A port that is disabled or has no drive
completes its commands at once with END_NO_DRIVE. The command unit maps the
end kinds to SCSI status as the interface specification, section 3.6,
states.

The data interface between the split scheduler and drive port ``p`` is
listed in the following table.

============================== ===== ============ ==============================
Signal                         Width Direction    Content
============================== ===== ============ ==============================
``dreq_valid``, ``dreq_ready`` 1     both         data-out request handshake
``dreq_stream``                16    to scheduler UASP tag of the command
``dreq_slot``                  5     to scheduler tag-table entry of the command
``dreq_count``                 3     to scheduler packets requested, 1 to 4
``wr_valid``, ``wr_ready``     1     both         write data handshake
``wr_data``                    128   to port      host write data
``wr_slot``                    5     to port      ``dreq_slot`` of the request
``wr_last``                    1     to port      last beat of a packet
``ireq_valid``, ``ireq_ready`` 1     both         data-in announcement handshake
``ireq_stream``                16    to scheduler UASP tag of the command
``ireq_count``                 3     to scheduler complete packets, 1 to 4
``rd_valid``, ``rd_ready``     1     both         read data handshake
``rd_data``                    128   to scheduler host read data
``rd_stream``                  16    to scheduler UASP tag of the command
``rd_last``                    1     to scheduler last beat of a packet
============================== ===== ============ ==============================

A drive port asks for data-out packets only when it has reserved room for all
of them, and not for more packets than remain in the transfer. The scheduler
turns each request into one ERDY on pipe 1 and routes the requested number of
packets of that stream to ``wr_``, in request order. It serves data-out
requests of both ports in ERDY order, which is the order in which the USB
layer delivers them. A data-in announcement counts only packets that are
complete in the segment (a short final packet counts). The scheduler sends one
ERDY on pipe 0 for it and then pulls those packets from ``rd_``. The path from
the ``usb_dout_`` pins to ``wr_`` has one register stage, in ``usb_ingress``.

The interfaces of the command unit with the host side are listed in the
following table.

============================ ===== ==================== =========================================
Signal                       Width Direction            Content
============================ ===== ==================== =========================================
``cmd_valid``, ``cmd_ready`` 1     both                 Command IU handshake
``cmd_data``                 128   ingress to command   ``usb_cmd_data`` after one register stage
``cmd_stream``               16    ingress to command   ``usb_cmd_stream``
``cmd_last``                 1     ingress to command   ``usb_cmd_last``
``sts_valid``, ``sts_ready`` 1     both                 status IU handshake
``sts_data``                 128   command to egress    status IU bytes
``sts_stream``               16    command to egress    tag of the IU
``sts_last``                 1     command to egress    last beat of the IU
``sts_release``              2     command to egress    tag-table release of the IU, per port
``sts_forward``              1     command to egress    forwarded-list release of the IU
``sts_slot``                 5     command to egress    slot, or list index in bits 1:0
``sent_valid``               1     egress to command    last beat of a status IU taken
``sent_tag``                 16    egress to command    tag of that IU
``release_valid``            2     egress to command    tag-table release, per port
``release_forward``          1     egress to command    forwarded-list release
``release_slot``             5     egress to command    slot or list index
``din_busy``                 1     scheduler to command data-in beat in flight
``din_busy_stream``          16    scheduler to command stream of that beat
============================ ===== ==================== =========================================

The release of an IU travels with its beats through the status skid buffer
of ``u_egress``, which raises ``release_valid``, ``release_forward`` and
``sent_valid`` in the cycle after the last beat is accepted on ``usb_sts_``.

``din_busy`` is high while a data-in beat of ``din_busy_stream`` is in the
scheduler or egress registers and has not been accepted by the USB layer.
The status builder holds a Sense IU of that stream until it falls. Because
one stream is named at a time, the scheduler starts a data-in packet only
after the last beat of the previous packet has been accepted on
``usb_din_`` (SATL bridge design review, T10).

The interfaces of the microcontroller channel are listed in the following
table.

============================== ===== ==================== ================================================
Signal                         Width Direction            Content
============================== ===== ==================== ================================================
``fwd_valid``, ``fwd_ready``   1     both                 forwarded command handshake
``fwd_tag``                    16    to channel           UASP tag
``fwd_lun``                    8     to channel           LUN byte 9
``fwd_cdb``                    128   to channel           CDB, byte 0 in bits 7:0
``rsp_valid``, ``rsp_ready``   1     both                 command response handshake
``rsp``                        44    to command           ``mcu_rsp_t``: tag, status, sense key, ASC, ASCQ
``mcu_link_up``                1     to command           channel usable (section 4.3)
``cfg_port_enable``            2     to command and ports register 01h bits 1:0
``cfg_log_ext``                2     to ports             register 01h bits 3:2
``cfg_depth0``, ``cfg_depth1`` 6     to command           register 02h
``port_online``                2     to channel           register 03h bits 1:0
``port_recovery``              2     to channel           register 03h bits 3:2
============================== ===== ==================== ================================================

A forwarded command is sent as packet 10h. While ``mcu_link_up`` is low the
channel takes forwarded commands and drops them, and the command unit
completes the commands it has not yet sent with CHECK CONDITION, ABORTED
COMMAND, 29h/00h. The channel answers each command that it had sent and that
had no response when the link went down with the same status, after the
padding of any response that the link loss cut. The data of a command
response goes to the scheduler as a third data-in source, with one ERDY of
one packet followed by the bytes in 128-bit beats (valid may have gaps). The response status is
handed to the command unit after the last data beat. ``mcu_link_up`` is a
core-domain signal that rises when both domains are out of reset and the
FIFO clear of section 4.3 has completed. It falls when the link is lost and
does not wait for padding.

The abort outputs are listed in the following table. Each is a register
that the reset of the logic behind its stream sets asynchronously, and that is
cleared in the first clock after the synchronized release.

====================================== ======================== ============================
Output                                 Cluster                  Set by
====================================== ======================== ============================
``usb_din_abort``, ``usb_sts_abort``   ``u_egress``             core reset
``sata0_tx_abort``, ``sata1_tx_abort`` ``u_port0``, ``u_port1`` core reset
``mcu_tx_abort``                       ``u_mcu``                channel reset, and the clear
                                                                that a core reset sends
                                                                (section 4.1)
====================================== ======================== ============================

2.3 Command unit
----------------

The tag check compares the 16-bit tag of the IU with the 2 x 32 tag-table
entries (at 32 entries), four forwarded-list entries and the previous IU, 69
comparisons in all. The compare, the OR reduction and the claim are done in
that cycle and nothing else. The free entry of each table and the count of
valid entries against the queue depth of the port are computed a cycle ahead.
An entry holds about 26 bits, which are the valid bit, the UASP tag and the
state of the command. Only the valid bit and the tag (17 bits) take part in
the check, and they are placed beside the parser (section 7.3).

A decoder spends at most eight cycles on a CDB and takes the next one in the
cycle it retires. Decoders retire in dispatch order, one a cycle, and do not
wait on a port. A decoder writes the LBA and transfer length of each read or
write into the context word of its slot, and the issue queue keeps only the
slot, kind and FUA bit (9 bits) in arrival order. The queue is
``TAG_ENTRIES`` deep and can always take a retiring command. The
taskfile of a non-queued command waits in a register of its port until the
drive port takes it. A command for a port that has no free entry, is beyond
its queue depth, or already holds a non-queued command is answered with
TASK SET FULL as the interface specification, section 3.4, states.

The status builder writes sense data into ``u_sense`` when a command ends
with CHECK CONDITION, and builds the Sense IU or Response IU on
``sts_``. It holds the IU of a stream while ``din_busy`` names that stream.
It maps each end kind to its sense key, ASC and ASCQ by the status table of
the interface specification, section 3.6. The ATA Status Return descriptor
carries EXTEND = 1 in every Sense IU, and its registers are zero unless
``taskfile_valid`` was set.

2.4 Drive port
--------------

``u_sata`` handles the Register, DMA Setup, DMA Activate, PIO Setup, Data and
Set Device Bits FISes. It runs the start sequence after a core reset, the
pending slot of a non-queued command, the PIO protocols in both directions
and NCQ error recovery, as the interface specification, sections 4.2 to
4.5, states. The Data FISes of a running non-queued command are routed by
that command rather than by a DMA Setup. Each DMA Setup is taken to cover
its command's whole transfer from buffer offset 0. The bridge does not enable
non-zero buffer offsets.

``u_segbuf`` holds the two segments of the port (section 5.2). A segment is
bound to a read at its DMA Setup, to a write at issue (at most one write per
port before its DMA Setup), or to the running non-queued command. It is freed
after the last beat of the transfer that bound it. A segment that has room
reserved for requested data-out packets is freed only after all of them have
been taken, and packets of a command that has already ended are taken and
dropped (SATL bridge design review, T9). The DOUT capture registers and the
DIN staging registers sit in the channel of the port, and the host skid buffer
and width conversion sit in the side columns at the height of the channel.

Bank conflicts are settled in a fixed order. A SATA write is served first,
except that a word whose bank pair the host read requests is held for one
cycle and is then written ahead of every other access. A drive that fills a
ring changes pair every two words while the host read changes pair every
beat, and without the hold the host read would settle at one beat in two
cycles. The held word is staged through the host write register of its bank,
and the host read never stops the drive. In a cycle with a held word the
other segment's ring has no room. A held word reaches its bank one cycle
late, which the host cannot observe, because a packet is announced at least
three cycles after its last word arrives. A SATA read and the host write at
the head of the skid buffer take turns on a bank pair. A drive that reads close behind arriving data changes pair every
two words while the host changes pair every beat, and if the SATA read always
won, the host would settle at one beat in two cycles. A host read and a host
write that meet on one bank take turns, and a host
write that loses waits in a two-beat skid buffer, whose beats may be written
out of order.

``u_trim`` counts the TRIM entries as the UNMAP descriptors arrive (a
descriptor of more than 65,535 blocks gives several), sends DATA SET
MANAGEMENT with the number of 512-byte blocks of entries, and produces the
little-endian entries, padded with zero entries to whole blocks, as the
drive's DMA Activate asks for them.

The count covers every descriptor of the list before the port decides to
send the command. The counter starts at 63, so that the number of blocks is
its bits 21:6 and a count above 4,194,240 entries (65,535 blocks) sets bit
22. That bit is kept as a sticky flag, after which the count stops, so 23
bits hold any list, since a descriptor gives at most 65,537 entries. The
list is still taken to its end, as any list is. A set flag clears
``blocks_some`` and raises ``list_invalid``, and the port then ends the
command without a FIS, with END_INVALID_LIST in place of END_GOOD. The
status builder maps it to ILLEGAL REQUEST, INVALID FIELD IN PARAMETER LIST
(26h/00h) as the interface specification, section 3.3, states (SATL bridge
design review, T11). The start of a list and the list beats are registered
at the input of ``u_trim``, since they come from the port control and from
the scheduler across the block. The count is split at bit 12 with a
registered carry, and ``collected`` rises in the seventh cycle after the one
in which the last list beat is taken.

The LBA of each descriptor is held from its beat to the beat of its count. A
descriptor with a count other than 0 that runs past LBA 2\ :sup:`48` clears
``blocks_some`` and raises ``list_range`` in place of ``list_invalid``, and
the port ends the command without a FIS with END_LBA_RANGE, which the
status builder maps to ILLEGAL REQUEST, LOGICAL BLOCK ADDRESS OUT OF RANGE
(21h/00h).

2.5 Split scheduler
-------------------

``u_sched`` holds the data-out requests of both ports in ERDY order and the
data-in announcements of each port. Data-in packets of the two ports and of
the microcontroller's responses are interleaved round robin at packet
boundaries. After a core reset, beats on ``usb_dout_`` that belong to no
outstanding request are taken and dropped up to and including their
``last`` (SATL bridge design review, T3).

2.6 Microcontroller channel
---------------------------

``u_mcu`` crosses between the domains through two asynchronous FIFOs of eight
33-bit words (32 data bits and ``last``) with Gray-coded pointers and
two-stage synchronizers. The storage of each FIFO is clocked by its writing
side. The configuration registers of the interface specification, section 5.2,
sit in the core domain and keep their values through a channel reset.

The data of a command response is written to the sense memory of
``u_status`` (section 5.3), two words to a memory word, and only a packet
whose data matches its length word asks for an ERDY. It is then read back
two memory words to a beat toward the scheduler, so a packet of the wrong
length leaves nothing on ``usb_din_``. The next response is taken once the
last beat has left.

The whole channel sits in the north strip. Its nets to the middle band carry
forwarded commands, responses, response data, the store's requests and
returns, and configuration, and run in the west side column.

3. Clocks and modes
===================

3.1 Clocks
----------

The block has two clocks, which are listed in the following table. They are
asynchronous to each other. ``mcu_clk`` has half the frequency of ``clk``
but comes from its own pin, and no clock is divided or generated inside the
block. Clock gates are used only through clock_gate.

=========== =========== ========= ========= ========================== =======
Clock       Port        ``func``  ``shift`` Uncertainty                Domain
=========== =========== ========= ========= ========================== =======
``clk``     ``clk``     7.142 ns  40 ns     setup 0.2 ns, hold 0.05 ns core
``mcu_clk`` ``mcu_clk`` 14.285 ns 40 ns     setup 0.2 ns, hold 0.05 ns channel
=========== =========== ========= ========= ========================== =======

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at
the slow and fast corners. In ``func``, ``test_mode`` and ``scan_en`` are
held low. In ``shift``, both are high and both clocks run at 25 MHz.

3.2 Port budgets
----------------

The port budgets are listed in the following table. Each group of ports is
matched by its prefix, and the budgets are external input and output
delays on the clock of the group.

======================== ===== =========== ====== ============ =====
Ports                    Edge  Clock       Delay  Driver       Load
======================== ===== =========== ====== ============ =====
``usb_``                 west  ``clk``     3.2 ns sg13g2_buf_2 20 fF
``sata0_``, ``sata1_``   east  ``clk``     2.5 ns sg13g2_buf_2 5 fF
``mcu_rx_``, ``mcu_tx_`` north ``mcu_clk`` 7.5 ns sg13g2_buf_2 10 fF
clocks, resets, test     south none        none   sg13g2_buf_2 10 fF
======================== ===== =========== ====== ============ =====

Minimum input and output delays are 0 ns. A ``usb_`` input has
7.142 - 3.2 - 0.2 = 3.74 ns, plus the insertion delay of the clock, to reach
its first register. A ``usb_`` output has 3.74 ns, less the insertion delay,
from the clock pin to the output pin. All ``usb_`` and ``sata`` outputs leave
from registers at the edge, and all inputs are registered in the first
stage.

3.3 Crossings
-------------

The crossings between the domains are listed in the following table.

============================= =================================== ===========================
Crossing                      Scheme                              Constraint
============================= =================================== ===========================
FIFO pointers, both ways      Gray code, sync_cell                ``set_max_delay`` 7.142 ns,
                                                                  ``set_false_path -hold``
FIFO words                    read under the synchronized pointer ``set_max_delay`` 7.142 ns,
                                                                  ``set_false_path -hold``
clear request and acknowledge sync_cell                           ``set_max_delay`` 7.142 ns,
                                                                  ``set_false_path -hold``
``rst_n``, ``mcu_rst_n``      reset_sync                          asynchronous assertion
``test_mode``, ``scan_en``    static in ``func``                  case analysis
============================= =================================== ===========================

The bound of one core period keeps the skew between the bits of a Gray
pointer below the period of the faster clock, and a synchronized pointer is
then at most one step off. A FIFO word has been stable for at least two
cycles of the reading clock when its pointer arrives.

3.4 SRAM clock offset
---------------------

The kit's Liberty views of RM_IHPSG13_1P_256x64_c2_bm_bist give the figures
in the following table, over the whole range of their slew and load
indices. The 64x64 macro agrees within 5 ps. The fast view of the macro is
characterized at -55 C, against -40 C for the standard cells.

================================ =================== ===================
Arc                              Slow, 1.08 V, 125 C Fast, 1.32 V, -55 C
================================ =================== ===================
``A_CLK`` to ``A_DOUT``, rising  5.15 to 5.46 ns     1.88 to 2.01 ns
``A_CLK`` to ``A_DOUT``, falling 5.04 to 5.32 ns     1.85 to 1.96 ns
``A_DIN`` hold                   0.41 to 1.22 ns     0.07 to 0.48 ns
``A_ADDR`` hold                  0.17 to 1.38 ns     -0.01 to 0.64 ns
``A_MEN``, ``A_WEN`` setup       up to 0.97 ns       up to 0.51 ns
``A_DIN`` setup                  -1.10 to -0.31 ns   -0.37 to 0.03 ns
``A_ADDR`` setup                 -1.27 to -0.07 ns   -0.54 to 0.11 ns
================================ =================== ===================

At the sharpest clock and data slews (8 ps) the slow view gives a DIN hold of
1.05 ns and an ADDR hold of 0.85 ns. With the 5% derate, clock-to-DOUT is
5.41 to 5.73 ns against a period of 7.142 - 0.2 = 6.942 ns. DOUT is
therefore captured in a register at the macro's pin edge with no logic in
between. With a capture setup of about 0.2 ns, about 1.0 ns remains.

The SRAM clock pins are placed on an early branch of the tree, so that they
see the clock 0.5 to 0.8 ns at the slow corner before the registers that
launch into and capture from them. This raises the DOUT margin to 1.5 to 1.8
ns. It also covers most of the input hold, since 0.5 to 0.8 ns of offset plus
0.27 to 0.4 ns of clock-to-Q meet 0.77 to 1.2 ns of the 1.05 to 1.22 ns
required. Delay cells supply the rest. At the fast corner the offset shrinks
with the buffer delays to about 0.22 to 0.36 ns, against at most 0.48 ns of
DIN hold and 0.64 ns of ADDR hold. The paths into the macro lose the offset
from their setup time. With 0.97 ns of enable setup, the logic in front of a
macro keeps 7.142 - 0.2 - 0.8 - 0.97 - 0.4 = 4.77 ns at the slow corner.

4. Resets
=========

Both resets are active low, asserted asynchronously and released through a
reset_sync in their domain. In ``test_mode`` the pin resets bypass the
synchronizers. No port accepts a transfer while the logic behind it is in
reset.

4.1 Core reset alone
--------------------

``rst_n`` resets all registers of the core domain, including the
configuration registers and the core sides of both channel FIFOs. All
commands in flight are lost. The ``usb_``, ``sata0_`` and ``sata1_`` valid
and ready outputs are low and the four abort outputs of those streams are
high, as the interface specification, section 6.1, states. The channel
domain keeps running, but its FIFO sides are cleared through the request of
section 4.3. From the arrival of the clear, two or three ``mcu_clk`` edges
after the assertion, ``mcu_rx_ready`` and ``mcu_tx_valid`` stay low and
``mcu_tx_abort`` is high until the link is up again. Words taken on
``mcu_rx_`` before the clear arrives are lost with it. The microcontroller
drops a packet on ``mcu_tx_`` that the clear has cut, and restarts with its
header a packet that it had begun on ``mcu_rx_``, as the interface
specification, section 6.3, states. ``mcu_tx_abort`` is a register set from
``~mcu_link``, the channel side's view of the link, so it falls in the edge
at which ``mcu_rx_ready`` rises (SATL bridge design review, P5).

After the release each drive port drops received beats up to the next
``last`` and resets its drive, the parser takes the rest of an IU cut by the
reset as the interface specification, section 6.1, states, and the
scheduler drops data-out beats that belong to no request.
``usb_cmd_ready`` stays low until both ports have started.

4.2 Channel reset alone
-----------------------

``mcu_rst_n`` resets the registers of the channel domain. The core domain
keeps running, and the core sides of both FIFOs are cleared through the
request of section 4.3. ``mcu_rx_ready`` and ``mcu_tx_valid`` are low and
``mcu_tx_abort`` is high until the link is up again. The configuration
registers keep their values. Forwarded commands without a response, and
those forwarded while the link is down, are completed with CHECK CONDITION,
ABORTED COMMAND, 29h/00h.

A response whose data is being sent on ``usb_din_`` when the link goes down
cannot be finished by the microcontroller. The channel completes the
packet with zero beats up to its announced length, with ``last`` on the
final beat, and the command ends with CHECK CONDITION, ABORTED COMMAND,
29h/00h (SATL bridge design review, T4). Forwarded commands accepted after
the link is up again are sent while the padding goes on.

4.3 Channel FIFO clear
----------------------

Either reset clears both sides of both FIFOs. The other domain sees a reset
through a synchronizer, including its assertion, and applies it as a
synchronous clear, so that no register of the running domain changes
asynchronously. The clear is exchanged as a request and an acknowledge. The
reset side raises its request at the assertion and holds it until its own
reset is released and the acknowledge has been seen. The other side enters
the clear when the request arrives, acknowledges it, and leaves the clear
when the request falls. A side uses its FIFOs again only after it has seen
the other side's clear asserted and released. This stretches a short reset
to the length of the exchange, and neither side runs against pointers that
the other has not yet cleared (SATL bridge design review, T6).
``mcu_link_up`` rises when the exchange has ended on the core side, and the
first word offered on ``mcu_rx_`` after ``mcu_rx_ready`` rises is accepted.

4.4 Ports during a reset
------------------------

The state of each port group during a reset is listed in the following
table. The state holds from the assertion until the synchronized release.
For the channel ports it holds until the link is up, and under ``rst_n`` it
starts when the clear reaches the channel domain.

====================================== ============= =================
Ports                                  ``rst_n`` low ``mcu_rst_n`` low
====================================== ============= =================
``usb_`` valid and ready               low           running
``usb_din_abort``, ``usb_sts_abort``   high          low
``sata0_``, ``sata1_`` valid and ready low           running
``sata0_tx_abort``, ``sata1_tx_abort`` high          low
``mcu_rx_ready``, ``mcu_tx_valid``     low           low
``mcu_tx_abort``                       high          high
====================================== ============= =================

5. Memories
===========

5.1 Macros
----------

The ten macros are listed in the following table. Each sits behind its
wrapper with the byte mask tied high, the BIST inputs tied off and ``A_DLY``
tied to 1, which ties 2,058 pins in all.

=========================================== =============================== ===============
Instance                                    Macro                           Size (um)
=========================================== =============================== ===============
``u_port0.u_segbuf.u_bank0`` to ``u_bank3`` RM_IHPSG13_1P_256x64_c2_bm_bist 784.48 x 118.78
``u_port1.u_segbuf.u_bank0`` to ``u_bank3`` RM_IHPSG13_1P_256x64_c2_bm_bist 784.48 x 118.78
``u_command.u_status.u_sense``              RM_IHPSG13_1P_256x64_c2_bm_bist 784.48 x 118.78
``u_command.u_status.u_context``            RM_IHPSG13_1P_64x64_c2_bm_bist  784.48 x 64.36
=========================================== =============================== ===============

The macro instance inside each wrapper is ``u_sram``. The macros take
9 x 93,181 + 50,489 = 889,114 um2. Their signal pins are on Metal2 along the
bottom edge, with DIN and DOUT spread over the full width and the address
and control pins near the centre. Their supply pins ``VDD!``, ``VDDARRAY!``
and ``VSS!`` run upright on Metal4. ``VDD!`` covers the 38.8 um next to the
pin edge and ``VDDARRAY!`` the rest of the height. Metal1 to Metal4 are
obstructed over the whole macro.

5.2 Segments
------------

Each port owns four banks of 256 words of 8 bytes, 8 KB in all, as two
segments of 4 KB (512 words). Word ``w`` of segment ``s`` lies in bank
``w mod 4`` at address ``128 s + w / 4``. A segment is a ring, filled and
drained in 8-byte words. A host beat reads or writes words ``2k`` and
``2k + 1``, which lie in a bank pair (banks 0 and 1, or 2 and 3), and a SATA
beat reads or writes one word. Because transfer lengths are multiples of 16
bytes and a Data FIS header is alone in its beat, host beats always meet a
bank pair.

5.3 Sense and context
---------------------

The sense memory holds four words for each of the 64 slots (32 a port,
address ``128 p + 4 slot + i``). Word 0 holds the sense key, ASC, ASCQ,
COUNT and DEVICE of a CHECK CONDITION and word 1 the UASP tag. Words 2 and
3 of all slots together hold the data of one command response from the
microcontroller channel (section 2.6), 128 words and exactly the 1,024
bytes of the largest. The context memory holds one word for each slot. It is
written at decode with the LBA (bits 47:0) and transfer length (bits 63:48)
of a read or write and read when the command is issued. When a command ends
with a taskfile, its ATA status and error registers replace the transfer
length, and the status builder reads them for the Sense IU.

Both memories are single-port. The context memory is served in the order
decoder writes, issue reads, completion writes, status reads. Decoders
retire at most one IU every two cycles on average, and a port issues at most
one command every six cycles (three beats of Register FIS out and three
beats of Register FIS back), so the first two need at most 0.5 + 2 / 6 =
0.83 accesses a cycle. The others occur only for commands that end with a
taskfile and wait when the port is busy. The sense memory serves the same
requesters and the channel's store in turn, round robin, after the decoder
writes. The store asks at most once every two cycles, since its request is
held until a cycle after its grant.

6. Sizes and margins
====================

6.1 Segments
------------

A host packet is 1,024 bytes (64 beats), and the host moves one stream a
whole packet at a time. A segment must hold the packet that the host is
draining, the packet that the drive is filling and the packets of an ERDY
that has not yet been served. A segment of 4 KB holds four packets, which
matches the largest ERDY count. While the host serves the other port for 64
cycles, a drive can deliver a beat a cycle, 512 bytes, which the segment
takes without holding the drive. Two segments a port let the next transfer
fill while the previous one drains. The four banks of a port hold 8 KB.
Split into rings for each tag at 32 entries, they gave 1,024 / 32 = 32 words
(256 bytes) a tag, less than one packet (SATL bridge design review, R1). The
segment size does not depend on ``TAG_ENTRIES``.

6.2 Bank bandwidth
------------------

The four banks of a port give 4 x 8 bytes x 140 MHz = 4,480 MB/s of access. A
host beat takes two banks (2,240 MB/s) and a SATA beat one bank (1,120 MB/s,
the link rate of 8 bytes a cycle). A port that moves one host beat and one
SATA beat in a cycle therefore uses three of its four banks, and with the
hold of section 2.4 a host read at a beat a cycle and a drive write at a word
a cycle both run at full rate. A drive at 600
MB/s has each byte written once and read once, 1,200 MB/s or 27% of the port's
access. It uses 600 / 1,120 = 54% of the SATA beat slots, and two drives use
1,200 / 2,240 = 54% of one host pipe. When a host read, a host write and a
SATA beat of one port meet, five accesses compete for four banks, and the
arbitration of section 2.4 delays a host beat (SATL bridge design review, T7).

6.3 Drive model
---------------

The drive model of the testbench moves payload between its media and a 16 KB
buffer at 15 beats in every 28 cycles, 15 x 8 bytes / (28 x 7.142 ns) = 600
MB/s, which is 600 / 1,120 = 15 / 28 of the link rate. Between the buffer and
its link it moves up to a beat a cycle, so turnarounds on the link do not
lower the media rate (SATL bridge design review, R9).

6.4 Write cut-through
---------------------

The first beat of a write passes two registers on the host side and six
cycles in the drive port, with the segment empty and the drive's DMA
Activate already received. The stages are listed in the following table.
Edge 0 is the handshake on ``usb_dout_``.

===== ======================================== ================ ====
Stage Register or action                       Place            Edge
===== ======================================== ================ ====
1     west register (input skid buffer)        ``u_ingress``    1
2     data-out routing register, ``wr_``       ``u_sched``      2
3     bank staging and write, two words        ``u_segbuf``     3, 4
4     bank read and DOUT capture at the pins   ``u_segbuf``     5, 6
5     width conversion and transmit register   ``u_sata``       7
end   handshake on ``sata0_tx_``               east edge        8
===== ======================================== ================ ====

The first payload beat is taken at edge 8, which is the bound of the
interface specification, section 7, with no cycle to spare. The routing
register of stage 2 was added to take the drive port's ready off the input
register, so any further stage on this path breaks the bound. The Data FIS
header is sent on the DMA Activate, ahead of the data.

6.5 Command rate
----------------

A Command IU takes two beats, and the command pipe therefore carries at most
one IU every two cycles. Four decoders of at most eight cycles each retire
four CDBs in eight cycles, also one every two cycles. IU ``i`` is dispatched
in cycle ``2i`` and retires by cycle ``2i + 8``, because its predecessor
retires by ``2i + 6`` and a decoder takes at most eight cycles. Its decoder is
therefore free when IU ``i + 4`` arrives in cycle ``2i + 8``. The tag is in the IU's first beat, so the 16-bit compares against both tag
tables, the forwarded list and the most recent IU are made while the second
beat is taken, and each source registers one match bit. The check cycle then
ORs four bits and claims the lowest free entry, which is found by an AND
tree. Tags are written and entries claimed only in check cycles, which are at
least two cycles apart, so nothing that the compare read can change before
the check except a release, and a release in the compare cycle is masked out.
A trial placement (``runs/a0_first_placement.rst``) showed the one-cycle
compare, OR and claim 2.4 ns short at the slow corner, which led to this
split.

6.6 Cell count and area
-----------------------

The estimate by unit is listed in the following table. Flip-flops are
counted at 63.5 um2, the area of sg13g2_sdfrbpq_1, since all flip-flops
become scan flip-flops with a reset pin. Other cells are counted at 10
um2. The clock tree and timing repair add 15 to 20%, and the table uses 20%.

.. list-table:: Cells and area by unit (estimate)
   :header-rows: 1
   :widths: 40 13 13 17 17

   * - Unit
     - Flip-flops
     - Other cells
     - Area (um2)
     - Region
   * - usb_ingress
     - 590
     - 300
     - 48,600
     - west column
   * - usb_egress
     - 671
     - 600
     - 58,300
     - west column
   * - iu_parser
     - 230
     - 1,500
     - 35,500
     - west column
   * - tag_table x2, valid and tag
     - 1,090
     - 1,300
     - 98,700
     - west column, band's west end
   * - tag_table x2, other fields
     - 570
     - 500
     - 49,400
     - middle band
   * - cdb_decoder x4
     - 1,000
     - 3,500
     - 118,200
     - middle band
   * - issue_queue x2
     - 600
     - 550
     - 52,300
     - middle band
   * - pending taskfiles, forwarded list
     - 470
     - 400
     - 40,600
     - middle band
   * - status_builder
     - 600
     - 1,500
     - 63,700
     - middle band
   * - split_scheduler
     - 400
     - 900
     - 41,300
     - middle band
   * - segment_buffer x2, capture and staging
     - 1,100
     - 1,600
     - 103,300
     - channels P0, P1
   * - segment_buffer x2, skid and read assembly
     - 800
     - 900
     - 71,800
     - west column
   * - segment_buffer x2, width conversion
     - 380
     - 500
     - 34,700
     - east column
   * - sata_port x2
     - 1,620
     - 4,000
     - 171,500
     - east column
   * - trim_builder x2
     - 500
     - 1,200
     - 52,500
     - east column
   * - mcu_channel
     - 1,000
     - 1,100
     - 89,400
     - north strip
   * - reset synchronizers
     - 20
     - 50
     - 2,100
     - south strip
   * - Total
     - 11,641
     - 20,400
     - 1,131,900
     -

About 1,200 tie cells (8,800 um2) come on top, at a fanout of 8, for the
2,058 tied macro pins and the reset pins of about 7,600 flip-flops without
reset. The standard-cell area is therefore 1.09 to 1.14 mm2 (estimate), the
lower figure with 15% for the tree and repair. About 380 of the flip-flops
are in the ``mcu_clk`` domain.

At the first synthesis of the whole RTL the count of logic cells (the
sign-off figure ``logic_cells``, buffers and tie cells aside) was 69,684 at
32 tag-table entries and 63,376 at 16, with 15,456 and 13,883 registers
(``runs/a0_first_synthesis.rst``). Both are about twice the 32,000 planned,
and the estimate above is short by about the same factor, mostly in the
drive ports (about 16,800 cells each against 5,600 estimated) and the command
unit (about 16,000 against 8,000). ``TAG_ENTRIES`` is therefore set to 16,
the end of the legal range nearest 32,000, which gives each drive a queue
depth of 16. The planned size is corrected to about 63,000 logic cells and
14,000 registers. Nothing was padded or cut. The standard-cell area after
placement was 1.73 mm2 at 32 entries, against the 1.09 to 1.14 mm2 above,
and the trial outline of section 7.1 is derived from the measured area.

7. Floorplan
============

7.1 Outline
-----------

Utilization is standard-cell area (fill and decap excluded) over core area
less macro area, and is 54% in B0. B0's die is twice as wide as high, and
A0's die is 8/7 as high as B0's with the same width, so the strip that B0
gives up is one eighth of A0's height. The core is inset 11.52 um (24 sites)
from the die on the west and east and 11.34 um (three rows) on the south
and north. With a standard-cell area ``A`` and a B0 die height ``H``, the
B0 core is ``A / 0.54`` plus the macros' 889,114 um2 and equals
``(2H - 23.04)(H - 22.68)`` um2.

The outline was derived at RTL freeze from the standard-cell area measured
after the clock trees and repair of the first full pass, tie cells
included: 1,629,919 um2 in 82,710 cells, 2,279 of them tie cells, on the
tree checkpoint of ``make cts`` on commit d306868 (``runs/a0_freeze_outline.rst``).
The estimate of section 6.6 and the trial outline of the first placements
are no longer used. The derivation is listed in the following table.

============================================  ==================
Term                                          Value
============================================  ==================
standard-cell area ``A``                      1,629,919 um2
B0 core less macros at 54%, ``A / 0.54``      3,018,369 um2
B0 core, plus 889,114 um2 of macros           3,907,483 um2
die height ``H`` at exactly 54%               1,414.9 um
============================================  ==================

B0's die is 7k rows (3.78 um) high and A0's 8k rows, so that the strip is k
whole rows. The exact height needs k = 53.5. k = 54 gives 52.6% and k = 53
gives 55.3%, over the target, so k = 54. The outline is listed in the
following table.

======================  ======================  ======================
Figure                  B0                      A0
======================  ======================  ======================
die                     2,857.68 x 1,428.84 um  2,857.68 x 1,632.96 um
core                    2,834.64 x 1,406.16 um  2,834.64 x 1,610.28 um
core less macros        3.097 mm2               3.675 mm2
utilization at ``A``    52.6%                   44.4%
strip given up by B0    204.12 um (54 rows)
======================  ======================  ======================

A0 is laid out as B0 with the strip added on the north. All macros, and all
pins on the west, east and south edges, lie inside the B0 outline, and B0
keeps them where A0 has them. In A0 the strip is extra placement room above
the entry gap of row N and east of the row.

7.2 Macro rows
--------------

Over a macro Metal1 to Metal4 are blocked and only Metal5 is free, and it
runs east to west, so no net can cross a macro north to south. The first
floorplan stood the banks in rows across the middle of the block, and its
global route overflowed by 39,487, almost all over the macros
(``runs/a0_global_route.rst``). The macros therefore stand where nothing
has to cross them, along the north and south edges of the B0 core with
their pins inward, and as one back-to-back pair at the east end of the
middle between the two ports' regions (``runs/a0_edge_floorplan.rst``).
All macros are in R0 or MX orientation, since their supply pins run upright
on Metal4 and are crossed by Metal5 straps. The rows of the outline of RTL
freeze are listed in the following table from the north, with positions from the
die's south-west corner.

===== ============================================ ======= ====================== ===================
Row   Macros (west to east)                        Orient  x (um)                 y (um)
===== ============================================ ======= ====================== ===================
N     ``u_sense``, entry gap, port 0 banks 0 and 1 R0      11.5, 986.0, 1,772.9   1,296.5 to 1,415.3
upper port 0 banks 2 and 3                         MX      1,058.5, 1,943.0       712.2 to 831.0
lower port 1 banks 2 and 3                         R0      1,058.5, 1,943.0       593.5 to 712.2
S     ``u_context``, entry gap, port 1 banks 0, 1  MX      11.5, 986.0, 1,772.9   11.3 to 130.1
===== ============================================ ======= ====================== ===================

Each port's banks face its own region, port 0 between row N and the upper
row and port 1 between the lower row and row S, and each bank pair (0 and
1, 2 and 3) stands side by side or face to face. The edge rows leave an
entry gap of 190 um after their first macro, where the clock, reset and
scan pins enter from the south and the channel pins leave to the north.
The middle pair is split by a channel of 100 um and stands 100 um off the
east edge. Both channels carry the nets that cross the pair north to south
and take no cells. The shorter context macro keeps its pin edge on the top
of row S, which leaves a pocket of 784 x 54 um below it.

Every edge of a macro is kept 30 um clear of cells, since the kit's notes
report ten SRAMs that failed global routing with 20 um and passed with 40
um. Every macro edge lies at least 3.5 um from the nearest TopMetal1 strap,
because a strap that overlaps the keep-out by a sliver gets no via to the
macro's Metal5 straps. In A0 the strip above row N takes no cells above
the macros, since it is reached only through the entry gap and past the
row's east end.

7.3 Regions
-----------

The regions are listed in the following table, with the cell density of
the trial placement of ``runs/a0_edge_floorplan.rst``.

====================== =============================== =================================
Region                 Extent                          Units
====================== =============================== =================================
west column            x under 956 um, full height     ``usb_ingress``, ``usb_egress``,
                                                       parser, tag tables, channel
middle west            x under 1,028 um, y 593 to 831  decoders, issue queues, status
                                                       builder, scheduler
port 0 region          between row N and the upper row ``u_port0``
port 1 region          between the lower row and row S ``u_port1``
====================== =============================== =================================

The placer is not fenced. Fences for the ports stopped the timing-driven
placer (RSZ-2008), and moving the cells of each port to its own side after
placement tripled the nets across the pair, since flat synthesis leaves
only registers with their unit's name (``runs/a0_edge_floorplan.rst``).

7.4 Routing
-----------

Signals use Metal2 to Metal5, since Metal1 holds the cells' pins and rails.
Global routing holds back 55% of Metal2, 35% of Metal3, 15% of Metal4 and
10% of Metal5, since the block's demand is mostly east to west and the kit's
suggested 50% on Metal3 left horizontal overflow in the outline of RTL
freeze (``runs/a0_freeze_outline.rst``). The long buses of each port run inside its region, on Metal3 and
Metal5 east to west and on Metal2 and Metal4 to the pin edges, and need no
track over a macro. A net that joins both ports' regions crosses the middle
pair through one of its channels or west of it. A channel of 100 um offers
208 tracks on each of Metal2 and Metal4, about 250 after the reductions.

Antenna repair runs on the global routes, after detailed routing and in
each routed round, with the kit's diode ``sg13g2_antennanp``. The SRAM
abstracts give each input's gate area, but OpenROAD's check counts only
the top's routes at a macro input, while the kit's deck also counts the
metal that the macro connects to the gate inside, up to 74 times the
gate area on an address pin. The last routed round therefore gives every
SRAM input a model gate area scaled by the share of the limit that its
inner metal leaves, less a margin of 10 (``flow/sram_antenna.tcl``, from
the kit's GDS by ``scripts/sram_antenna.py``), and repairs what that
finds (``runs/run_v.rst``). The kit's deck made stricter, which credits a
diode only at the layers that join it, is run on each final GDS by
``make antenna-strict``.

7.5 Pins
--------

The pins of each edge are listed in the following table. Pins on the west
and east edges are on Metal3 and pins on the north and south edges on
Metal2, placed by the tool's pin placer within the span given. The placer
interleaves the ports of an edge and keeps no bus in bit order, so the pin
file of the hand-off views gives each pin's place.

===== ================================ ==== ========================================
Edge  Ports                            Pins Span (um from the die's corner)
===== ================================ ==== ========================================
west  ``usb_``                         612  412 to 1,012, centred on the pair
east  ``sata0_``                       135  904 to 1,224, in the port 0 region
east  ``sata1_``                       135  202 to 522, in the port 1 region
north ``mcu_rx_``, ``mcu_tx_``         71   812 to 980, in the entry gap of row N
south ``clk`` at 896, ``mcu_clk`` at   38   812 to 980, in the entry gap of row S
      872, ``rst_n``, ``mcu_rst_n``,
      ``test_mode``, ``scan_en``,
      ``scan_in``, ``scan_out``
===== ================================ ==== ========================================

The block has 991 signal pins. All west, east and south pins lie inside the
B0 outline.

8. Clock tree
=============

Each clock has a tree of the project's own, built from the sinks up by
region (``flow/clock_regions.tcl``, the default from release 1.1). Release
1.0's tree, built by level over the whole core (``flow/clock_tree.tcl``),
stays selectable as ``CLOCK_TREE=levels`` and builds in ``build/REV-levels``;
the regions tree takes the procedures of that script that it does not
change.

- Regions. The middle SRAM pair with its keep-out bounds three regions:
  the rows north of its centre line, the rows south of it, and the open
  part west of the pair. Leaf and branch nets keep to one region, so no
  clock net has loads across the pair from its driver, and no routed stage
  edits a named clock net or cell.
- Leaves. ``sg13g2_buf_4`` drives at most eight register pins (the
  Liberty fanout limit), planned to 0.10 pF and within 200 um of the
  leaf's centroid; a leaf with one register stays beside it.
- Upper levels. ``sg13g2_buf_8`` buffers take eight loads at the second
  level and seven from the third up, so that a late clock gate finds room
  one level up, with at most 0.19 pF of planned load and 800 um of reach.
- Top level. The region heads join at a hub 40 um west of the pair's
  keep-out, halfway up it, by chains of ``sg13g2_buf_8`` of equal buffer
  count that run up or down the hub's column to a lane outside the pair's
  band; the branches from the root are matched in buffer count, not in
  wire length. A trunk of ``sg13g2_buf_8`` runs from the pin to the hub.
- Clock gates join two levels above their own tree's top buffer. Five
  rounds time every gate at the slow corner on placement estimates: a late
  gate moves up to the net above its driver's trims, and an early one gets
  ``sg13g2_buf_2`` trims ahead of its clock pin, planned at 0.15 ns each
  (the median that the trims measured). Below each gate, the branches of
  one height are then trimmed toward the 90th percentile of their arrivals.
- SRAM clock pins are moved up the tree, one buffer at a time and within
  the fanout limit, until they lead their registers by the window of
  section 3.4 less 50 ps.
- Clock nets are routed like signals, on Metal2 to Metal5 with the layer
  reductions of ``flow/settings.tcl``, at the kit's default width and
  spacing, with no non-default rule and no shielding. Their estimates use
  the platform's clock wire figures fitted to extraction.

The routed repair splits a leaf net whose clock pins read more than
0.20 ns of slew at the slow corner (sign-off's 150 ps at the typical
corner), with a buffer for each half of its sinks
(``runs/a0_closure.rst``), and the clock round moves a register whose
leaf reaches it only around a macro to a leaf on its own side, by geometry
alone. Release 1.0's tree also needs the named edits of
``flow/eco_clock_a0.tcl`` and ``flow/eco_clock_b0.tcl`` in that round,
since it grouped registers across the pair.

The tool's tree builder was tried first. It put the 120 clock gates and the
SRAMs on a tree of their own and delayed the register tree to match, which
left a spread of 0.95 ns at the registers on the edge floorplan (a build of
commit d3124a4 that was not kept). The first version of the own tree read 0.47 ns on the same placement, but it
hung gates below other gates' trees, which changed the logic (SATL bridge
design review, P3). Release 1.0's tree spreads by 0.328 ns (A0) and 0.308
ns (B0) at the slow corner (run M, ``runs/run_n.rst``), and the regions
tree by 0.278 and 0.301 ns (run O, ``runs/run_o.rst``), so the skew
target of 150 ps is not met. On B0's regions tree the ungated registers
alone span 0.194 ns, the gates' mean arrivals lie within about 0.1 ns of
theirs (a trim is worth 0.15 ns, and a gate within 0.6 of a trim of the
target is left), and the largest gated trees span 0.14 to 0.20 ns below
their gates.

With a minimum input delay of 0 ns, each input path needs delay at the fast corner
to meet hold, and the hold repair places it near the pins (SATL bridge
design review, T8).

9. Power grid
=============

9.1 Block grid
--------------

The block grid uses Metal1, Metal5 and TopMetal1 and nothing above
TopMetal1. Its layers are listed in the following table. Straps of one net
are joined by via stacks wherever they cross.

========= ========== ======= ========================== ==============================
Layer     Direction  Width   Pitch                      Use
========= ========== ======= ========================== ==============================
Metal1    horizontal 0.44 um 3.78 um (one row)          standard-cell rails, VDD and
                                                        VSS alternating
Metal5    horizontal 2.0 um  60.48 um a VDD and VSS     over the logic, midway
                             pair                       between two rails
Metal5    horizontal 2.0 um  six over a 256x64 macro,   macro grid over each SRAM
                             four over the 64x64
TopMetal1 vertical   2.2 um  75.6 um a VDD and VSS pair block supply pins, full height
========= ========== ======= ========================== ==============================

Measured from the pin edge, the Metal5 straps of a 256x64 macro lie at 12, 64
and 100 um for VDD and at 30, 82 and 110 um for VSS, and those of the 64x64
macro at 12 and 55 um for VDD and at 30 and 42 um for VSS. Each VDD strap
crosses ``VDD!`` or ``VDDARRAY!``, and each VSS strap crosses ``VSS!``. The
logic's Metal5 straps lie midway between two Metal1 rails, since a strap
over a rail would block that rail's via stacks to TopMetal1.
TopMetal1 straps are centred at ``x = 20.0 + 75.6 k`` um for VDD and
``x = 57.8 + 75.6 k`` um for VSS, measured from the west die edge, as far as
they lie inside the core. In standard-cell regions, the Metal1 rails are
joined to TopMetal1 by via stacks at each crossing, as in the stock grid of
the flow platform.

9.2 Chip grid and feed points
-----------------------------

The chip grid over the block is specified here. TopMetal2 straps run
horizontally, 10 um wide, centred at ``y = 40.0 + 151.2 k`` um for VDD and
``y = 115.6 + 151.2 k`` um for VSS, measured from the block's south die edge,
which stays at the same place in A0 and B0. The block is fed at each
crossing of a chip TopMetal2 strap with a block TopMetal1 strap of the same
net inside the block's core, where the TopMetal1 straps run. The feed points
of the outline of section 7.1 are listed in the following table.

====== ================ ================ ========== ==========
Layout TopMetal1 straps TopMetal2 straps VDD points VSS points
====== ================ ================ ========== ==========
B0     38 VDD, 37 VSS   10 VDD, 9 VSS    380        333
A0     38 VDD, 37 VSS   11 VDD, 10 VSS   418        370
====== ================ ================ ========== ==========

Sign-off is given these points as the supply sources. They are generated
from the flow settings by ``scripts/feed_points.py``, and a test fails when
the committed points differ from what the settings give.

9.3 IR-drop budget
------------------

Static drop is at most 3% on each rail, 36 mV of 1.2 V, from the chip's supply
to any cell. In a hierarchy the drops of the levels add, and the limit is
shared between them. The block takes 1.0% (12 mV) from the feed points to any
cell or macro supply pin, and the chip grid and package take 2.0% (24 mV) to
the feed points. The block's own target is therefore 1.0% a rail, which
the records hold the measured drop to, while sign-off checks the
specification's 3% limit.

The block is estimated at 40 mW, about 17 mW in the banks at 600 MB/s a
drive (from the typical access energies of the macro, 63 pJ a write and 50 pJ
a read) and about 23 mW of logic. It draws about 1.0 mA on each TopMetal1
VDD strap. Between feed points 151.2 um apart, a 2.2 um TopMetal1 strap drops
about 0.02 mV, a Metal1 rail between straps 75.6 um apart about 0.01 mV, and a
via stack about 0.1 mV. The drop within the block is therefore estimated at
under 1 mV (0.1%). Sign-off of the routed A0 measured 146.2 mW on the
workload at the typical corner, 59.1 mW of it in the clock network and
63.1 mW in the registers, which the estimate left out, and a static drop of
2.56 mV (0.21%) on VDD and 0.20% on VSS from the feed points of section 9.2,
within the block's 1.0% (``runs/a0_full_pass.rst``).

10. Scan
========

Scan uses 16 chains. Chains 0 to 14 hold the ``clk`` domain, 1,001 or
1,002 flip-flops each, and chain 15 holds the ``mcu_clk`` domain with 478
flip-flops, 15,504 in all, and no chain crosses clocks (chains traced on the
final netlists of run U, release 1.3). At 25 MHz a chain of 1,002 loads
in 40 us. Flip-flops are replaced by scan flip-flops before the power
grid is built and stitched in placement order. No chain ends on the first
stage of a synchronizer. Clock gates take ``scan_en`` as their test enable,
and ``test_mode`` routes ``rst_n`` and ``mcu_rst_n`` around their
synchronizers. The scan ports are declared in the RTL.

11. B0 stepping
===============

B0 starts from A0's scan-inserted netlist as it stands after A0's global
placement, where scan stitching and tie sharing end, whose logic is frozen
and stays equivalent, chain order included. Every later change to A0 is
buffering, sizing or diodes, which B0 makes again. Floorplan, placement, sizing, buffering and
the clock tree are redone in the B0 outline. West, east and south pins keep
their A0 coordinates, and north pins keep their order and x positions on the
north edge of B0. The macros keep their A0 places, and the rows of B0 are
shifted only within the B0 outline. B0 has a separate sign-off configuration
with a frozen table against A0.

12. Protocol models
===================

The tag, DMA Setup and status ordering rules are checked in two Murphi
models, which run with rumur through the make target ``model``, outside CI.
The message model follows host, bridge and two drives one message at a time,
and the pipeline model follows the parser, the tag tables, the decoders and
the scheduler one cycle at a time. Their contents, cuts, state counts and run
times are given in the SATL protocol models document. Both passed, and
each caught a planted fault.

The models settled the rules in the following list, which are part of this
specification. Where a rule is not yet exercised by a bench run, the design
review table says so.

- The tag check compares an IU's tag with the valid entries of both tag
  tables, the forwarded command list and the most recent IU until that IU's
  status has been taken. A compare with the previous IU that outlived its
  status would reject a host that legally reuses a tag (message model).
- A non-queued command counts against the limit of one per port from its
  check cycle until the last beat of its status IU has been taken. Counting
  at the pending slot is too late, since a second non-queued IU checked two
  cycles after the first would pass while the first is still in its decoder.
- A tag-table or forwarded-list entry is released in the cycle in which the
  last beat of its status IU is taken. The release registers of ``u_egress``
  rise in the next cycle, and the tag check, made a cycle ahead of its check
  cycle, masks them, so an IU whose second beat is accepted in that same
  cycle finds the entry free.
- At most one write per port holds a segment before its DMA Setup. With two,
  a read whose DMA Setup the drive sends first finds no segment and the port
  hangs (message model, planted fault).
- A DMA Setup that finds no free segment is held on the receive stream until
  a segment is freed, and takes that segment ahead of any write's first data.
- A command ended by NCQ error recovery gets its status only after every
  data-out packet requested for it has been taken and dropped. Its read data
  is sent or dropped as the interface specification, section 4.4, states.
- The NCQ error log is parsed from the receive stream and takes no segment.
- A queued command that reaches the drive after its Set Device Bits FIS with
  ERR is answered with ERR. The port reads the log only after that answer,
  ends the command with ABORTED COMMAND, 47h/00h, with the other commands,
  and does not start a second recovery.
- The port offers no command FIS from an activation that it has taken until
  the Data FIS that answers it, except one whose first beat is already
  offered. A command FIS is handed over only in a cycle in which the
  receiver takes no beat and the transmit queue is empty.

13. Open points
===============

The following points are open.

- Release 1.0 (run L, ``runs/run_l.rst``) passes sign-off on both
  revisions from one ``make signoff``, but B0's final cell area is 54.015%
  of its core less macros, over the 54% target by 464 um2 (hold buffers
  and clock copies of the last rounds).
- The flow with the tree by region (the default since commit 43edcf4) has
  no full sign-off verdict: in run O2 A0 passed the slack, clock,
  electrical and power checks, and B0 failed setup at one output port and
  capacitance at two pins (``runs/run_o.rst``); in run P A0 failed setup
  by 0.292 ns behind a chain of 33 repair buffers and passed the clock,
  electrical and power checks, and B0 passed all four
  (``runs/run_p.rst``). The removal of such chains (commit abbdf9e) has
  not been built in a full run.
- The ``clk`` tree misses the skew target of 150 ps: the tree by region
  spreads by 0.278 ns on A0 and 0.301 ns on B0 at the slow corner, 0.177
  and 0.201 ns between the 1st and 99th percentiles (``runs/run_n.rst``),
  with the causes given in section 8; release 1.0's tree spreads by 0.328
  and 0.308 ns.
