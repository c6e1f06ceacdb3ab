============================================================================
SATL bridge interface specification
============================================================================

1. Overview
===========

The block ``satl`` connects the USB protocol layer of the dock on its west
edge to two SATA transport layers on its east edge, and to the dock
microcontroller on its north edge. Every stream at the boundary is a
valid/ready stream. A beat is transferred in a cycle in which both valid and
ready are high at the rising clock edge. A source must hold valid and its
payload until the beat is taken, and must never make valid depend on ready.
The last beat of a frame (an information unit, a FIS, a USB packet or a
channel packet) carries ``last``.

Byte order on every bus is little-endian by lane: byte ``k`` of a frame lies
in bits ``[8k+7:8k]`` of beat ``k / W``, where ``W`` is the bus width in
bytes. Multi-byte fields inside UASP information units and CDBs are
big-endian, as the SCSI standards define them. Fields inside FISes are
placed as the SATA standard defines them in DWORDs, and DWORD ``n`` of a FIS
lies in bits ``[32(n mod 2)+31:32(n mod 2)]`` of beat ``n / 2``.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The following ports enter on the south edge.

=============== ===== ===== ===========================================
Port            Dir   Width Description
=============== ===== ===== ===========================================
``clk``         in    1     core clock, 140 MHz (7.142 ns)
``rst_n``       in    1     core reset, active low, asynchronous assert
``mcu_clk``     in    1     channel clock, 70 MHz (14.285 ns)
``mcu_rst_n``   in    1     channel reset, active low, asynchronous assert
``test_mode``   in    1     scan test; resets bypass their synchronizers
``scan_en``     in    1     scan shift enable, also clock gate test enable
``scan_in``     in    16    scan chain inputs
``scan_out``    out   16    scan chain outputs
=============== ===== ===== ===========================================

In functional operation ``test_mode`` and ``scan_en`` must be low. Chains 0 to
14 hold ``clk`` registers and chain 15 holds ``mcu_clk`` registers.

2.2 USB side
------------

The following ports are on the west edge and are timed on ``clk``.

===================== ===== ===== ===========================================
Port                  Dir   Width Description
===================== ===== ===== ===========================================
``usb_cmd_valid``     in    1     command pipe beat valid
``usb_cmd_ready``     out   1     command pipe beat accepted
``usb_cmd_data``      in    128   command IU bytes
``usb_cmd_stream``    in    16    tag of the IU, as seen by the USB layer
``usb_cmd_last``      in    1     last beat of the IU
``usb_dout_valid``    in    1     data-out beat valid
``usb_dout_ready``    out   1     data-out beat accepted
``usb_dout_data``     in    128   host write data
``usb_dout_stream``   in    16    stream ID of the beat
``usb_dout_last``     in    1     last beat of a USB packet
``usb_din_valid``     out   1     data-in beat valid
``usb_din_ready``     in    1     data-in beat accepted
``usb_din_data``      out   128   host read data
``usb_din_stream``    out   16    stream ID of the beat
``usb_din_last``      out   1     last beat of a USB packet
``usb_din_abort``     out   1     unfinished data-in packet is void
``usb_sts_valid``     out   1     status beat valid
``usb_sts_ready``     in    1     status beat accepted
``usb_sts_data``      out   128   Sense IU or Response IU bytes
``usb_sts_stream``    out   16    stream ID (the IU's tag)
``usb_sts_last``      out   1     last beat of the IU
``usb_sts_abort``     out   1     unfinished status IU is void
``usb_erdy_valid``    out   1     ERDY request valid
``usb_erdy_ready``    in    1     ERDY request accepted
``usb_erdy_pipe``     out   1     0 data-in pipe, 1 data-out pipe
``usb_erdy_stream``   out   16    stream ID
``usb_erdy_count``    out   3     number of USB packets, 1 to 4
===================== ===== ===== ===========================================

2.3 SATA side
-------------

The following ports are on the east edge and are timed on ``clk``. Port 1 has
the same ports with the prefix ``sata1_``.

===================== ===== ===== ===========================================
Port                  Dir   Width Description
===================== ===== ===== ===========================================
``sata0_tx_valid``    out   1     host-to-device FIS beat valid
``sata0_tx_ready``    in    1     beat accepted by the transport layer
``sata0_tx_data``     out   64    two DWORDs of a FIS
``sata0_tx_last``     out   1     last beat of the FIS
``sata0_tx_abort``    out   1     unfinished transmit FIS is void
``sata0_rx_valid``    in    1     device-to-host FIS beat valid
``sata0_rx_ready``    out   1     beat accepted by the bridge
``sata0_rx_data``     in    64    two DWORDs of a FIS
``sata0_rx_last``     in    1     last beat of the FIS
===================== ===== ===== ===========================================

2.4 Microcontroller channel
---------------------------

The following ports are on the north edge and are timed on ``mcu_clk``.

===================== ===== ===== ===========================================
Port                  Dir   Width Description
===================== ===== ===== ===========================================
``mcu_rx_valid``      in    1     word from the microcontroller valid
``mcu_rx_ready``      out   1     word accepted
``mcu_rx_data``       in    32    packet word
``mcu_rx_last``       in    1     last word of the packet
``mcu_tx_valid``      out   1     word to the microcontroller valid
``mcu_tx_ready``      in    1     word accepted
``mcu_tx_data``       out   32    packet word
``mcu_tx_last``       out   1     last word of the packet
``mcu_tx_abort``      out   1     unfinished transmit packet is void
===================== ===== ===== ===========================================

3. USB side protocol
====================

3.1 Command IU
--------------

A Command IU is 32 bytes in two beats on ``usb_cmd_``, with ``last`` on the
second. Its fields are listed in the next table.

======== ===================================================================
Bytes    Field
======== ===================================================================
0        IU ID, 01h
2 to 3   tag (big-endian); must equal ``usb_cmd_stream``
4        task attribute (bits 2:0), ignored
6        additional CDB length, must be 0
8 to 15  LUN; 0000_0000_0000_0000h selects port 0, 0001_0000_0000_0000h
         (byte 9 = 01h) selects port 1
16 to 31 CDB
======== ===================================================================

The bridge accepts one IU every two cycles at most (``usb_cmd_ready`` may be
low at any time). A frame whose ``last`` comes on another beat than the
second, or whose IU ID is not 01h, is dropped up to its ``last`` and answered
with a Response IU with response code 02h (INVALID INFORMATION UNIT), using
the tag in bytes 2 to 3 of its first beat. An IU whose tag differs from
``usb_cmd_stream`` or whose additional CDB length is not 0 gets the same
answer. Such a frame is not compared with the tags in use, so it gets 02h
even when its tag is in use.

3.2 Tag check
-------------

In the cycle after an IU's second beat is accepted, its tag is compared with
every valid entry of both tag tables, with the four entries of the forwarded
command list, and with the most recent IU checked until that IU's status IU
has been taken. The last compare covers an IU that was answered at the check
without claiming an entry (TASK SET FULL, invalid IU). Because an accepted IU
claims its entry in its own check cycle and checks are at least two cycles
apart, the next IU's check already sees that claim. An IU whose tag is in use is
rejected with a Response IU with response code 0Ah
(OVERLAPPED TAG ATTEMPTED), and the command that holds the tag continues
unchanged. Two IUs with one tag sent back to back therefore give exactly one
accepted command (the first) and one Response IU (for the second).

An accepted IU claims its place in the same cycle: a tag-table entry of its
port for READ, WRITE, UNMAP and ATA PASS-THROUGH, or an entry of the forwarded
command list for any other command.

An entry is released in the cycle in which the last beat of its command's
status IU is accepted, and an IU checked in a later cycle may use the tag
again. A non-queued command counts against the limit of one per
port (section 3.4) from its check cycle until that same cycle.

3.3 Command translation
-----------------------

Commands are translated as the next table states. LBA and length fields are
taken from the CDB as SBC and SAT define them.

===================== =============================================================
CDB                   Action
===================== =============================================================
READ (10), 28h        READ FPDMA QUEUED (60h) for the port of the LUN
WRITE (10), 2Ah       WRITE FPDMA QUEUED (61h)
READ (16), 88h        READ FPDMA QUEUED
WRITE (16), 8Ah       WRITE FPDMA QUEUED
UNMAP, 42h            DATA SET MANAGEMENT (06h, TRIM), non-queued DMA out
ATA PASS-THROUGH(16)  the CDB's taskfile, non-queued
85h, and (12) A1h
any other CDB or LUN  forwarded to the microcontroller (section 5.3)
===================== =============================================================

For READ and WRITE the FPDMA QUEUED Register FIS carries the transfer length
in 512-byte blocks in FEATURES (0 meaning 65,536), the port's NCQ tag in COUNT
bits 7:3, the LBA, and DEVICE = 40h with bit 7 set from the CDB's FUA bit. A
transfer length of 0 completes at once with GOOD status and no FIS. A READ
(16) or WRITE (16) whose transfer length is above 65,536, or whose LBA is
2\ :sup:`48` or above, ends with CHECK CONDITION, ILLEGAL REQUEST, INVALID
FIELD IN CDB (24h/00h) or LOGICAL BLOCK ADDRESS OUT OF RANGE (21h/00h), and
sends no FIS. The transfer length is checked first, then the LBA.

ATA PASS-THROUGH supports the protocols non-data (3), PIO data-in (4), PIO
data-out (5) and DMA (6). Protocol 3 must have T_LENGTH 0. Protocols 4, 5
and 6 must have T_LENGTH 2 (length in COUNT), BYTE_BLOCK 1, T_TYPE 0
(512-byte blocks) and a COUNT other than 0, and protocols 4 and 5 must have
T_DIR 1 and 0. Other values end with CHECK CONDITION, ILLEGAL REQUEST,
INVALID FIELD IN CDB (24h/00h), and no FIS is sent. The Register FIS carries
the CDB's FEATURES, COUNT, LBA, DEVICE and COMMAND unchanged, except that
ATA PASS-THROUGH (16) with EXTEND 0 sends FEATURES (15:8), COUNT (15:8) and
LBA (47:24) as zero.

UNMAP takes its parameter list from the data-out pipe (PARAMETER LIST LENGTH
in CDB bytes 7 to 8, at most 4,096 bytes). Each block descriptor (LBA 8 bytes,
count 4 bytes, big-endian) gives TRIM entries of at most 65,535 blocks each
(a descriptor of 200,000 blocks gives three of 65,535 and one of 3,395), and
a descriptor with a count of 0 gives none. Each entry is 8 bytes,
little-endian, LBA in bits 47:0 and count in bits 63:48. The entries are sent
in 512-byte blocks padded with zero entries, and the Register FIS carries
COUNT = number of blocks, FEATURES = 0001h (TRIM). An UNMAP with no entries
completes with GOOD status and sends no FIS. UNMAP with ANCHOR set ends with
CHECK CONDITION, ILLEGAL REQUEST, INVALID FIELD IN CDB (24h/00h).

The entries of one UNMAP must fit in 65,535 blocks (4,194,240 entries), the
largest COUNT of DATA SET MANAGEMENT. The bridge takes the whole parameter
list from ``usb_dout_`` and counts the entries of every descriptor in it
before the command goes to the drive. A list whose entries need 65,536
blocks or more is an invalid parameter list field. The drive then sees no
FIS of any kind for the command, and the command ends with CHECK CONDITION,
ILLEGAL REQUEST, INVALID FIELD IN PARAMETER LIST (26h/00h) after the last beat
of its list has been taken. The next command of the port is issued as after
any non-queued command. For example, 64 descriptors of FFFF_FFFFh blocks
(PARAMETER LIST LENGTH 1,032) give 64 x 65,537 = 4,194,368 entries in 65,537
blocks and end this way, while a list of exactly 4,194,240 entries is sent
as DATA SET MANAGEMENT with COUNT = FFFFh.

A descriptor with a count other than 0 whose LBA plus count is above
2\ :sup:`48` ends the command with CHECK CONDITION, ILLEGAL REQUEST, LOGICAL
BLOCK ADDRESS OUT OF RANGE (21h/00h) after the last beat of its list has
been taken. No FIS is sent, and this outcome takes precedence over INVALID
FIELD IN PARAMETER LIST.

3.4 Queue and pending rules
---------------------------

Each port issues its commands in IU arrival order. Queued commands (READ and
WRITE) are issued as long as the port's drive has a free NCQ tag. A
non-queued command (ATA PASS-THROUGH, UNMAP) waits in its port's pending slot
until the port has no NCQ command outstanding, then runs alone. IUs for that
port that arrive after it claim their tag-table entries and wait unissued.
The other port is not affected.

A port holds at most one non-queued command (in its pending slot or running).
A second non-queued command for that port is answered at once with TASK SET
FULL (28h). A command for a port whose tag table has no free entry, or
beyond the port's queue depth register, is answered with TASK SET FULL.
TASK SET FULL is decided in the check cycle, before the state of the port
and any CDB field, so a command for a disabled or driveless port that finds
its table full, or is beyond the queue depth, gets TASK SET FULL rather than
NOT READY. A forwarded command that finds the four-entry forwarded command
list full is answered with TASK SET FULL. A TASK SET FULL answer is a Sense
IU and claims nothing.

3.5 Data transfers and ERDY
---------------------------

Data for a command moves on ``usb_din_`` (reads, PIO data-in, forwarded
data-in) or ``usb_dout_`` (writes, PIO data-out, UNMAP parameter lists) on
the stream whose ID equals the command's tag, in USB packets of 1,024 bytes
(64 beats, ``last`` on the 64th). The last packet of a transfer may be short,
ending with ``last`` on its final beat. Every transfer length is a multiple
of 16 bytes.

Before data moves, the bridge sends an ERDY request with the pipe, the stream
and a count of 1 to 4 packets.

- Data-out: after ERDY(1, stream, n) the USB layer delivers exactly ``n``
  packets of that stream on ``usb_dout_``. The bridge never asks for more
  packets than remain in the transfer, nor for more than it has room
  reserved for. The USB layer serves the bridge's data-out requests in the
  order they were issued, one stream at a time.
- Data-in: after ERDY(0, stream, n) the bridge sends ``n`` packets of that
  stream on ``usb_din_``, packet by packet in the order of its requests. The
  packets of one ERDY may be interleaved with packets of other streams only at
  packet boundaries.

The bridge has at most one ERDY request outstanding on ``usb_erdy_``. When
several sources wait, the next request goes round robin to the first waiting
source after the one served last, in the fixed order port 0 data-out, port 1
data-out, port 0 data-in, port 1 data-in, microcontroller channel. A source
that is served waits for a full turn before it is served again while others
wait. A port's data-in source waits while a segment holds a whole packet, or
a transfer's short last packet, that no ERDY has announced, and fewer than
eight of its ERDYs still wait to be sent on ``usb_din_``. Data-out requests
also wait while four data-out requests are granted and not yet delivered.

For a write the bridge requests the first packets at issue, for at most one
write per port at a time, and the rest as the drive takes data. A command's
status is sent only after the last beat of its data has been accepted on
``usb_din_`` or taken from ``usb_dout_``.

3.6 Status
----------

Status for every command is one IU on ``usb_sts_``, in beats of 16 bytes,
padded with zeros to a whole beat.

A Sense IU has IU ID 03h, the tag in bytes 2 to 3, status qualifier 0 in
bytes 4 to 5, the SCSI status in byte 6 and the sense data length in bytes 14
to 15, followed by the sense data. With any status other than CHECK
CONDITION (02h), such as GOOD (00h), TASK SET FULL (28h), or BUSY or
RESERVATION CONFLICT from a forwarded command, it is one beat with no sense
data. With CHECK CONDITION the sense data is 22 bytes of descriptor format:
byte 0 = 72h, byte 1 sense key, bytes 2 to 3 ASC and ASCQ, byte 7 = 0Eh, and
an ATA Status Return descriptor (09h, length 0Ch) holding EXTEND = 1,
ERROR, COUNT, LBA, DEVICE and STATUS as SAT defines it, all zero where no
ATA command ran. The IU is then three beats. EXTEND is 1 in every
descriptor.

A Response IU has IU ID 04h, the tag in bytes 2 to 3 and the response code in
byte 7, in one beat.

The status of a command is listed in the next table, with the end kind
(``ata_done_t.kind``) by which a drive port reports the outcome to the status
builder.

================================== ================= ==========================================
Outcome                            End kind          Status, sense key, ASC/ASCQ
================================== ================= ==========================================
completed without error            END_GOOD          GOOD
ATA PASS-THROUGH with CK_COND = 1  END_CK_COND       CHECK CONDITION, RECOVERED ERROR, 00h/1Dh
drive status ERR, error bit UNC    END_ATA_ERROR     CHECK CONDITION, MEDIUM ERROR, 11h/04h
drive status ERR, error bit IDNF   END_ATA_ERROR     CHECK CONDITION, ILLEGAL REQUEST, 21h/00h
drive status ERR, other            END_ATA_ERROR     CHECK CONDITION, ABORTED COMMAND, 00h/00h
aborted by NCQ error recovery      END_NCQ_ABORT     CHECK CONDITION, ABORTED COMMAND, 47h/00h
aborted by a core or channel reset none (section 6)  CHECK CONDITION, ABORTED COMMAND, 29h/00h
port without a drive               END_NO_DRIVE      CHECK CONDITION, NOT READY, 04h/00h
UNMAP list beyond 65,535 blocks    END_INVALID_LIST  CHECK CONDITION, ILLEGAL REQUEST, 26h/00h
UNMAP descriptor past 2\ :sup:`48` END_LBA_RANGE     CHECK CONDITION, ILLEGAL REQUEST, 21h/00h
================================== ================= ==========================================

With END_INVALID_LIST no ATA command ran, so the Sense IU of tag 0037h, for
example, is the following 48 bytes, all others zero: byte 0 = 03h, byte 3 =
37h, byte 6 = 02h, byte 15 = 16h, byte 16 = 72h, byte 17 = 05h, byte 18 =
26h, byte 23 = 0Eh, byte 24 = 09h, byte 25 = 0Ch and byte 26 = 01h (EXTEND).

When several statuses are ready in one cycle, their order on ``usb_sts_`` is
free. The test must accept any order.

4. SATA side protocol
=====================

4.1 FIS framing
---------------

A FIS is sent as beats of two DWORDs, DWORD 0 first. A FIS of an odd number
of DWORDs carries zero in the upper half of its last beat. The Data FIS
(46h) header is alone in its first beat, upper half zero, and its payload
follows in whole beats, so a payload of ``b`` bytes takes ``b/8`` beats. A
Data FIS sent by the bridge holds at most 8,192 bytes of payload. The
received FIS types are Register device-to-host (34h), Set Device Bits (A1h),
DMA Activate (39h), DMA Setup (41h), PIO Setup (5Fh) and Data (46h). A FIS of
another type is dropped.

4.2 Port start
--------------

After ``rst_n`` is released, each port drops received beats up to and
including the next ``last``, then resets its drive: a Register FIS
host-to-device with C = 0 and SRST set in DEVICE CONTROL, then one with SRST
clear, and waits for the drive's signature Register FIS (34h). The port then
accepts commands. ``usb_cmd_ready`` stays low until both ports have received
their signature, or until 65,536 cycles have passed, after which a port
without a signature is marked as having no drive and answers its commands with
NOT READY status.

4.3 NCQ commands
----------------

For a queued command the drive answers the Register FIS with a Register FIS
device-to-host that clears BSY, then at any time sends a DMA Setup FIS naming
the NCQ tag in bits 4:0 of its DMA buffer identifier, the direction, and the
transfer count. For a read the Data FISes follow. For a write the drive sends
DMA Activate (or sets the auto-activate bit), and the bridge sends one Data
FIS of up to 8,192 bytes for each activation. From the cycle in which the
bridge takes the first beat of a DMA Activate, or of a DMA Setup with the
auto-activate bit set for a write, it offers no Register FIS until it has
sent the Data FIS for that activation. A Register FIS whose first beat is
already offered on ``tx_`` in that cycle is sent first. A drive may interleave the DMA
Setups of its commands in any order. Completions arrive in Set Device Bits
FISes, each bit of its SActive field completing one tag. A DMA Setup covers
the whole transfer of its command from buffer offset 0, because the bridge
does not enable non-zero buffer offsets.

Each port buffers data in two segments of 4 KB. A write may take one segment
at issue for its first data, and at most one write per port holds a segment
before its DMA Setup. Any other command takes a segment at its DMA Setup.

4.4 NCQ error recovery
----------------------

A Set Device Bits FIS with ERR set, or a Register FIS device-to-host with ERR
set that answers a queued command, starts recovery. The port stops issuing,
reads the NCQ Command Error log (log page 10h) with READ LOG DMA EXT (47h) or,
where the configuration register says so, READ LOG EXT (2Fh), and parses it
as it arrives. The command whose tag the log names ends with the status of
section 3.6 from the log's STATUS and ERROR, with the log's LBA and COUNT in
its descriptor. Every other outstanding command of the port ends with
ABORTED COMMAND, 47h/00h. Of a read that recovery ends, the packets that an
ERDY has announced are sent before its status, and data not yet announced is
dropped. Issue resumes after the log has been read.

A queued command that was already on its way to the drive when the Set
Device Bits FIS with ERR arrived is outstanding. The log is read only after
the drive has answered that command with a Register FIS, and the command
ends with 47h/00h with the others. When the log read itself ends with ERR,
every outstanding command of the port ends with ABORTED COMMAND, 47h/00h,
the failed one included.

4.5 Non-queued commands
-----------------------

A non-data command ends on the drive's Register FIS. A PIO data-in command
takes each block from a PIO Setup FIS and the Data FIS that follows, and ends
with the E_Status of the last PIO Setup FIS. A PIO data-out command answers
each PIO Setup FIS with one Data FIS of the PIO Setup's transfer count, and
ends on the drive's Register FIS. A DMA command moves its data as in section
4.3 without a DMA Setup (DMA Activate for data-out), and ends on the Register
FIS. Status is taken from the last Register FIS or PIO Setup. When a data-in
pass-through command ends with ERR, the packets that an ERDY has already
announced are sent, data not yet announced is dropped, and the status
follows.

5. Microcontroller channel
==========================

5.1 Packets
-----------

Each packet starts with a header word whose bits 31:24 hold its type. The
packet types are listed in the next table.

====== ========= ===========================================================
Type   Direction Contents
====== ========= ===========================================================
01h    rx        configuration write: header bits 7:0 register address,
                 word 1 value
02h    rx        configuration read: header bits 7:0 register address
03h    rx        command response: header bits 15:0 tag, word 1 SCSI
                 status (7:0), sense key (11:8), ASC (23:16), ASCQ (31:24),
                 word 2 data-in length in bytes (0 to 1,024, multiple of
                 16), then the data, four bytes a word, little-endian
82h    tx        configuration read data: header bits 7:0 address, word 1
                 value
10h    tx        forwarded command: header bits 15:0 tag, bits 23:16 LUN byte
                 9, words 1 to 4 the CDB (byte 0 in bits 7:0 of word 1)
====== ========= ===========================================================

A packet of an unknown type, or of the wrong length, is dropped. A command
response whose tag is not in the forwarded command list is dropped. A
forwarded command moves data only toward the host; a data-out command is
forwarded without its data, and its status is the response's.

5.2 Configuration registers
---------------------------

The configuration registers are listed in the next table. They sit in the
core domain and keep their values through a reset of the channel domain
alone.

======= ====== ============= ================================================
Address Access Reset value   Contents
======= ====== ============= ================================================
00h     R      5341_544Ch    identification
01h     R/W    0000_0003h    bit 0, 1 port 0, 1 enable; bit 2, 3 port 0, 1
                             reads its error log with READ LOG EXT in place
                             of READ LOG DMA EXT
02h     R/W    see text      bits 5:0 port 0 queue depth, bits 13:8 port 1
                             queue depth (1 to TAG_ENTRIES)
03h     R      ..            bit 0, 1 port 0, 1 has a drive; bit 2, 3 port
                             0, 1 in error recovery; bit 4 a data-out beat
                             of an unexpected stream was dropped (cleared
                             when read)
======= ====== ============= ================================================

Register 02h resets to TAG_ENTRIES in both fields (0000_1010h at the
default of 16 entries). A disabled port answers its commands with NOT READY
status. Clearing a port's enable bit ends with NOT READY the commands that
the port has not yet taken. Commands that it has taken, in its pending slot
or at the drive, run to their end. A write to a read-only or unknown
address is ignored, and a read of an unknown address returns zero.

5.3 Forwarded commands
----------------------

A forwarded command is sent as a 10h packet. When the response arrives its
data, if any, is sent on ``usb_din_`` after an ERDY request, and then its
status as a Sense IU. With CHECK CONDITION, the sense data carries the
response's key, ASC and ASCQ and an ATA Status Return descriptor whose
registers are zero.

6. Resets
=========

6.1 Core reset
--------------

While ``rst_n`` is low, and until its release has passed the synchronizer,
every ``usb_``, ``sata0_`` and ``sata1_`` ready and valid output is low, and
no input beat is accepted. ``usb_din_abort``, ``usb_sts_abort``,
``sata0_tx_abort`` and ``sata1_tx_abort`` are high from the assertion of
``rst_n`` to the first cycle after the release in which the logic is running
again. A neighbor must drop any unfinished frame of that stream when it sees
its abort high. All commands in flight are lost. The configuration registers
return to their reset values. The channel FIFOs are cleared (section 6.3).

After the release each port starts as in section 4.2, and a first beat that
carries ``last`` is taken as the end of an IU cut by the reset and dropped
without an answer, so a one-beat frame sent first after a core reset gets no
Response IU. A remainder of two or more beats is taken as a new frame and
answered as in section 3.1.
Beats on ``usb_dout_`` that belong to no outstanding ERDY request are
accepted and dropped up to their ``last``. The first IU after the release is
accepted as soon as ``usb_cmd_ready`` rises.

A core reset also clears the channel FIFOs. From the arrival of that clear
in the channel domain until ``mcu_rx_ready`` rises again, ``mcu_tx_abort``
is high and ``mcu_rx_ready`` and ``mcu_tx_valid`` are low, as section 6.3
states. Words taken before the clear arrives are lost. A 10h packet that
the channel side sends whole before the clear arrives still reaches the
microcontroller. The response to it is dropped, since the forwarded command
list no longer holds its tag.

6.2 Channel reset
-----------------

From the assertion of ``mcu_rst_n`` until the channel is usable again,
``mcu_rx_ready`` and ``mcu_tx_valid`` are low and ``mcu_tx_abort`` is high,
as section 6.3 states. The core domain keeps running. Forwarded commands
that have no response yet are completed with CHECK CONDITION, ABORTED COMMAND,
29h/00h. Commands forwarded during the reset are completed the same way. A
response whose data was being sent on ``usb_din_`` when the reset came is
finished with zero beats up to the length announced by its ERDY request, and
its command then ends with the same status.

6.3 Channel FIFOs
-----------------

Either reset clears both sides of both channel FIFOs. The other domain sees
the assertion through a synchronizer and applies it as a synchronous clear,
held until the reset is released, so no register of the running domain
changes asynchronously. ``mcu_rx_ready`` and ``mcu_tx_valid`` stay low until
both domains are out of reset and both FIFOs are empty. The first word
offered on ``mcu_rx_`` after that is accepted. While ``mcu_tx_abort`` is high
the microcontroller must drop any unfinished packet received on ``mcu_tx_``,
and its next word on ``mcu_rx_`` must be a packet header. Either reset may be
asserted for any length of time, down to a single edge.

``mcu_tx_abort`` is a register on ``mcu_clk`` and marks exactly the time in
which the channel is unusable. Its edges are listed in the following table.
Edges are rising edges of ``mcu_clk``.

============================ ==================================================
Event                        ``mcu_tx_abort``
============================ ==================================================
``mcu_rst_n`` asserted       rises at once (asynchronous set)
``rst_n`` asserted           rises at the third edge after the assertion, or
                             the fourth when the assertion falls within the
                             setup time of the first (the clear arrives
                             through a two-stage synchronizer)
end of the clear exchange    falls at the edge at which ``mcu_rx_ready`` rises
============================ ==================================================

It never falls at another edge, so it stays high through the synchronized
release of either reset and through the rest of the exchange, however long
that takes. While it is high, ``mcu_rx_ready`` and ``mcu_tx_valid`` are low.
``mcu_tx_valid`` does not rise before the edge at which it falls. A core
reset that begins while the channel is in reset, or the reverse, lengthens
the time without a second rise.

7. Performance
==============

The figures measured by the testbench are listed in the next table.

======================== ======= ===========================================
Figure                   Bound   Definition
======================== ======= ===========================================
``sata_min_mbps``        600 min lower of the two drives' media rates over
                                 the sustained run, reads, writes and mixed
``cut_through_cycles``   8 max   cycles from the handshake of a write's first
                                 data beat on ``usb_dout_`` to the handshake
                                 of its first payload beat on ``sata0_tx_``,
                                 with the drive's DMA Activate already
                                 received and the segment empty
``iu_interval_cycles``   2 max   cycles between accepted IUs in a burst of
                                 back-to-back Command IUs that claim a place
                                 (section 3.2) and run
======================== ======= ===========================================

IUs answered at once can wait for earlier answers to leave on ``usb_sts_``,
and the IUs behind them wait too, so ``iu_interval_cycles`` does not bound a
burst that holds such IUs.
