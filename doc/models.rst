============================================================================
SATL protocol models
============================================================================

1. Models
=========

The tag, DMA Setup and status ordering rules of the bridge are checked in two
Murphi models, and the bytes of command and status translation are given by a
Python reference model. The message model ``model/satl_messages.m`` follows
host, bridge and two drives one message at a time. The pipeline model
``model/satl_pipeline.m`` follows the parser, the tag tables, the decoders and
the scheduler one clock cycle at a time. Both are compiled with rumur and
``cc -O2 -mcx16`` and run by ``make model``, outside CI, on four threads with
a limit of 300 seconds each. The reference model ``model/satl_model.py`` is
checked in CI by ``tests/test_model.py``.

In both Murphi models a message or event that the receiving state does not
expect stops the run with an error. Freedom from deadlock is checked as a
liveness property: from every reachable state, a state must be reachable in
which every command has been answered and every entry, segment, queue and
NCQ tag is free. Each model also has cover properties for the cases it must
reach, and a cover that is never hit fails the run. Fields that a state does
not use are left undefined, so that idle copies of a record count as one
state.

2. Message model
================

2.1 Contents
------------

The model holds the host with its command, data-out and status pipes, the
bridge with both tag tables, the issue order of each port, two 4 KB segments
per port and NCQ error recovery, and two drives that answer with Register,
DMA Setup, DMA Activate, PIO Setup, Data and Set Device Bits FISes. Each
direction of a SATA port holds one FIS at a time. The host sends the six
commands of the following table. A, B and C are sent in that order, D before
E, and X at any time after A.

======= ===== ===== ================================ ============================
Command Tag   LUN   CDB                              Case
======= ===== ===== ================================ ============================
A       1     0     WRITE, one segment of data       segment binding
B       2     0     WRITE, one segment of data       segment binding
C       3     0     READ, one segment of data        segment binding
D       4     1     READ, one segment of data        pending non-queued command
E       5     1     ATA PASS-THROUGH, PIO data-in    non-queued command
X       1     1     READ with transfer length 0      overlapped tag
======= ===== ===== ================================ ============================

Each port has three tag-table entries, which are also the NCQ tags of its
drive. A drive sends the DMA Setups of its commands in any order, answers
each queued command with a Register FIS before it sends anything else, and
completes one tag or all finished tags in one Set Device Bits FIS. One drive
in a run, on either port, may fail one queued command before its data phase.
It then drops its other commands and answers every queued command it receives
with ERR until the bridge has read the NCQ error log.

2.2 Checks
----------

The checks of the message model are listed in the next table.

=============================== =================================================
Check                           How it is made
=============================== =================================================
ownership of NCQ tags           the drive stops on a command for a tag it owns,
                                and the tag table and the commands must agree
one open command per UASP tag   invariant over both tag tables
data to the right stream        the host checks which command each data-in unit
                                came from, and the drive does the same for write
                                data
status after the last data beat the host stops on GOOD status of a read before
                                its data, or of a write before its data was taken
non-queued only on an idle port the drive stops on a non-queued command while it
                                owns a queued one
overlapped tag                  X must get response code 0Ah exactly when A is
                                open at its check
freedom from deadlock           liveness property of section 1
=============================== =================================================

2.3 What it leaves out
----------------------

The model leaves out the following.

- Every transfer is one unit of at most 4 KB, so each command has one
  data-out request and one Data FIS, and no segment wraps.
- Each command has one DMA Setup from buffer offset 0. DMA Activate is
  always sent, and auto-activate is not modelled.
- PIO data-out, non-queued DMA, UNMAP and forwarded commands are not in the
  model. E stands for the non-queued commands.
- Resets, TASK SET FULL and the queue depth register are not modelled.
- One drive error at most in a run, never in a data phase, and never on a
  non-queued command.
- The data-in ERDY is merged with its packet, and the host takes data-in and
  status at once. Statuses leave in any order.

3. Pipeline model
=================

3.1 Contents
------------

One rule firing is one clock cycle, in which every register is updated from
the values it had at the start of the cycle. The model holds the command
pipe, the register that holds the first beat of an IU, the check stage, two
decoders dispatched round robin and retired in dispatch order (one a cycle),
an issue queue per port as deep as its tag table, two tag-table entries per
port, a flag per port that counts a non-queued command, one forwarded-list
entry, one register for immediate answers (Response IU 0Ah and TASK SET
FULL), the status pipe, and a scheduler register per port that looks up the
entry of a DMA Setup in the cycle after it arrives.

The timing is the one that the interface and design specifications state.
The beats of an IU are taken one a cycle, and the IU is checked in the cycle
after its second beat, against the tag tables and the forwarded list as they
stood at the start of that cycle. The IU claims its entry in that cycle, so
IUs are accepted at most one every two cycles. A decoder takes its next CDB
in the cycle it retires. An IU whose decoder is still busy, or whose answer
finds the answer register still full, stays in the check stage and claims
nothing. An entry is released in the cycle in which its status is accepted
and is free from the next cycle.

In each cycle the environment chooses whether the host starts an IU (one of
three tags, queued or non-queued to either port, or a forwarded command),
whether the oldest decoder retires, one event of a drive or of the channel
(a DMA Setup, a completion, the end of a non-queued command or a channel
response), and the level of ``usb_sts_ready``. The host sends at most three
IUs in a run, and one of them may be sent while its tag is open.

3.2 Checks
----------

The checks of the pipeline model are listed in the next table.

=============================== =================================================
Check                           How it is made
=============================== =================================================
back-to-back IUs with one tag   invariant that a tag is held by at most one
                                entry of the tag tables and the forwarded list
legal IU never rejected         the host stops on response code 0Ah for an IU
                                whose tag was closed when it was sent
NCQ tag owned once              invariant over tag tables and drives, and the
                                drive stops on a command for a tag it owns
decoder never waits on a port   error when a retiring decoder finds its issue
                                queue full
one non-queued command per port error when a second one reaches the pending slot
                                while the first waits or runs
data to the right stream        the scheduler lookup must find the command that
                                owns the NCQ tag
freedom from deadlock           liveness property of section 1
=============================== =================================================

3.3 What it leaves out
----------------------

The model leaves out the following.

- It has two decoders, not four. With four decoders and three IUs no check
  ever waits for a decoder, so that stall would not be reached.
- It has two tag-table entries per port (``TAG_ENTRIES`` is 16 to 32) and
  one forwarded-list entry (the design has four).
- At most three IUs are sent in a run. With four IUs the model had 975,611
  states and took 292 s, too close to the limit.
- One drive or channel event happens in a cycle, so the two drives never
  send a DMA Setup in the same cycle.
- A decoder may take any number of cycles, with no upper bound of eight.
- Status IUs are one beat long and leave in a fixed order of priority.
- Data moves in the cycle after the lookup. Segments, error recovery,
  resets and the queue depth register are not modelled.
- The free entry is taken from the state at the start of the check cycle.
  The design specification computes it a cycle ahead, which can only make an
  entry released in the cycle before that unavailable for one more check.

4. Results
==========

The figures that ``make model`` printed, on a machine busy with other jobs,
are listed in the next table. No error was found in either model, and every
cover was hit. The whole target, with the variants below, takes about six
minutes.

================= ========= ============= ====== ========================
Model             States    Rules fired   Time   Result
================= ========= ============= ====== ========================
``satl_messages`` 3,146,523 13,106,463    138 s  no error, 12 covers hit
``satl_pipeline`` 93,193    545,858       24 s   no error, 6 covers hit
================= ========= ============= ====== ========================

Four variants, each a copy of a model with one rule changed or one register
added, are built and run by ``make model`` as well. Each must fail with its
own message, and each did, as the next table shows. A failing run stops at
the first error that one of its four threads finds, so its state count and
its trace vary from run to run.

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 8

   * - Variant
     - Failure
     - States
     - Time
   * - ``fault_second_prefetch``, message model, a second write takes a
       segment at issue
     - liveness violated, port 0 hangs
     - 3,034,797
     - 126 s
   * - ``fault_early_status``, message model, status before the requested
       data-out packets
     - data-out requested on a stream the host has no write on
     - 7,024
     - 0 s
   * - ``fault_pending_slot_check``, pipeline model, the check looks at the
       pending slot only
     - second non-queued command on a port
     - 633
     - 0 s
   * - ``previous_compare``, pipeline model, compare with the IU of the
       last check cycle
     - IU with a closed tag rejected as overlapped
     - 43,624
     - 1 s

5. Findings
===========

5.1 Compare with the previous IU
--------------------------------

The SATL bridge interface specification, section 3.2, also compares the tag of
each IU with the most recent IU. The pipeline model found that a compare held
until the next check is never needed after an IU that claims an entry, and in
one case decides wrongly. The entry that an IU claims is registered in its
own check cycle, and checks are at least two cycles apart, so the next check
finds the tag in the table anyway. In the counterexample, a non-queued IU for
LUN 0 with tag 0 is checked in cycle 3, runs, and has its status accepted in
cycle 7. The host reuses tag 0 from cycle 8, as it may, and that IU is
checked in cycle 10 against the stale register and rejected with response
code 0Ah. The compare is therefore kept only until the status IU of the most
recent IU has been taken, which still covers an IU answered at the check
without claiming an entry. The pipeline model leaves this compare out.

5.2 One non-queued command per port
-----------------------------------

A non-queued command reaches its pending slot only when its decoder retires,
up to eight cycles after its check. If the check looks at the pending slot, a
second non-queued IU for the same port, checked two cycles after the first,
is accepted, and the port then holds two. The flag that counts a non-queued
command must therefore be set in the check cycle and cleared when its status
has been sent.

5.3 Segment binding
-------------------

The rule that at most one write per port holds a segment before its DMA
Setup was confirmed. In the failing variant, writes A and B each take a
segment at issue, the drive sends the DMA Setup of read C first, and C's DMA
Setup waits for a segment that only A or B can free, which needs a DMA Setup
behind C's. With the rule, at most one segment is held by a command that
waits for the drive. The other segment is then freed by the host side alone,
and a waiting DMA Setup takes it. The model also fetches the first data of a later
write when the write holding the segment reaches its DMA Setup, and this was
found safe.

5.4 Status of a command ended by recovery
-----------------------------------------

A write whose first data was requested at issue can be ended by NCQ error
recovery before the requested packets arrive. If its status is sent at once,
the packets then arrive on a stream that the host has closed, and may be
taken for a new command with the same tag. Its status must wait until the
packets have been taken and dropped.

6. Decisions
============

The following rules were decided while the models were written. Each is
phrased as it should stand in the SATL bridge interface specification or
the SATL bridge design specification.

1. The tag check compares the tag of an IU with the valid entries of both
   tag tables, the four entries of the forwarded command list, and the most
   recent IU until that IU's status IU has been taken.
2. A non-queued command counts against the limit of one per port from its
   check cycle until the last beat of its status IU has been accepted.
3. A tag-table entry or forwarded-list entry is released in the cycle in
   which the last beat of its status IU is accepted, and an IU checked in a
   later cycle may use its tag.
4. An IU is held at its first beat, with ``usb_cmd_ready`` low, while the
   queue of answers at once is nearly full, so every IU is checked in the
   cycle after its second beat.
5. When the write that holds a segment for its first data receives its DMA
   Setup, the oldest issued write of the port that has no segment takes a
   free segment for its first data.
6. A DMA Setup that finds no free segment is held on the receive stream
   until a segment is freed, and it takes that segment ahead of any write's
   first data.
7. A command ended by NCQ error recovery gets its status only after every
   data-out packet requested for it has been taken and dropped.
8. Of a read that NCQ error recovery ends, the packets that an ERDY has
   announced are sent on ``usb_din_`` before its status, and data not yet
   announced is dropped.
9. The NCQ error log is parsed from the receive stream and takes no segment.
10. A queued command that reaches the drive after its Set Device Bits FIS
    with ERR is answered with ERR. The port reads the log only after that
    answer, ends the command with ABORTED COMMAND, 47h/00h, with the other
    commands, and does not start a second recovery.
11. A non-queued command takes a segment of its port at issue and waits
    for a free one.
12. From the cycle in which the port takes the first beat of a DMA
    Activate, or of a DMA Setup with the auto-activate bit set for a
    transfer to the drive, it offers no command FIS until it has sent the
    Data FIS that answers that activation. A command FIS whose first beat is
    already offered on the transmit stream in that cycle is sent ahead of
    the Data FIS. Command FISes may be sent between a DMA Setup for a
    transfer to the host and its Data FISes.

7. Test cases from the counterexamples
======================================

Each counterexample is a case for the testbench, as listed in the next
table with the bench test that runs it.

========================== ================================================== ====================
Case                       Sequence and expected result                       Bench test
========================== ================================================== ====================
first data of two writes   WRITE A, WRITE B (4 KB each) and READ C to LUN     ``segments``,
                           0. The drive answers the three Register FISes,     first step
                           then sends the DMA Setup of C before those of A
                           and B. All three complete, C's data and status
                           reach the host, and only one of A and B has data
                           requested before its DMA Setup.
write ended by recovery    WRITE A to LUN 0. The drive answers its Register   ``recovery_write``
                           FIS and fails it with a Set Device Bits FIS with
                           ERR before its DMA Setup, while the host holds
                           back the requested packets. The log names A. The
                           Sense IU of A (CHECK CONDITION) leaves only
                           after the packets were taken, and nothing is
                           sent to the drive for A.
tag reused after status    An ATA PASS-THROUGH non-data command (or a READ    ``tag_reuse``
                           (10) of length 0) with tag T, then, after its
                           Sense IU and with no IU between, READ (10) with
                           tag T. The second runs and gets no Response IU
                           0Ah.
two non-queued IUs         ATA PASS-THROUGH with tags 0 and 1 to LUN 0 back   ``nonqueued``
                           to back. The second is answered with TASK SET
                           FULL, and the drive receives one Register FIS.
========================== ================================================== ====================

8. Reference model
==================

8.1 Contents
------------

``model/satl_model.py`` is written in Python 3.11 with the standard library
only. ``translate`` takes the bytes of a Command IU and gives its outcome:
the Register FIS of READ or WRITE FPDMA QUEUED, the taskfile and kind of an
ATA PASS-THROUGH, the fetch of an UNMAP parameter list, the 10h packet of a
forwarded command, an immediate Sense IU, or a Response IU 02h.
``trim_list`` turns an UNMAP parameter list into its TRIM entries, the
zero-padded 512-byte blocks and the DATA SET MANAGEMENT Register FIS.
``status_iu`` and ``response_iu`` give the status IU of every outcome of the
status table, with the 22-byte descriptor sense data. The tag check, the
queue limits and the drive protocol depend on the state of the bridge and are
not in this model, so TASK SET FULL and response code 0Ah are produced only
by ``status_iu`` and ``response_iu``.

8.2 Test
--------

``tests/test_model.py`` runs the model on the cases of
``tests/cases/model_translation.json``, ``model_status.json`` and
``model_unmap.json`` (56 cases, among them the UNMAP descriptor of 200,000
blocks). The expected bytes were worked out by hand from the field layouts
and not taken from the model. ``tests/cases/model_negative.json`` holds three
cases with one wrong expected byte each, and the test requires each to fail.
Run as ordinary cases, they gave three failures, at DWORD 0 of a Register
FIS, at byte 30 of the TRIM data and at byte 18 of a Sense IU. The whole test
takes about 0.1 s.

8.3 Decisions
-------------

The following rules were needed to give exact bytes.

1. Every ATA Status Return descriptor has EXTEND set to 1. ERROR, COUNT,
   LBA, DEVICE and STATUS are zero where no ATA command ran, which includes
   commands ended by NCQ error recovery or by a reset.
2. READ (16) and WRITE (16) check the transfer length first, then the LBA,
   and a transfer length of 0 completes with GOOD only after both. Only the
   first LBA is checked against 2\ :sup:`48`.
3. A disabled port, or one without a drive, answers READ, WRITE, UNMAP and
   ATA PASS-THROUGH with NOT READY before any field of the CDB is checked.
   Other CDBs are forwarded whatever the state of the port.
4. ATA PASS-THROUGH with protocol 3 must have T_LENGTH 0. Protocols 4, 5
   and 6 must have T_LENGTH 2, BYTE_BLOCK 1, T_TYPE 0 and a COUNT other than
   0, and protocols 4 and 5 must have T_DIR 1 and 0. Protocol 6 takes its
   direction from T_DIR. The data length is COUNT times 512 bytes. OFF_LINE
   and MULTIPLE_COUNT are ignored. With EXTEND 0, ATA PASS-THROUGH (16)
   sends FEATURES (15:8), COUNT (15:8) and LBA (47:24) as zero.
5. UNMAP with ANCHOR set ends with INVALID FIELD IN CDB (24h/00h). A
   PARAMETER LIST LENGTH of 1 to 23 holds no whole descriptor. The list is
   fetched and the command completes with GOOD.
6. The UNMAP parameter list moves in whole 16-byte beats, and bytes past
   PARAMETER LIST LENGTH are ignored. This is an exception to the rule that
   every transfer length is a multiple of 16 bytes, since a list is 8 bytes
   plus 16 for each descriptor. Descriptors are taken from byte 8, whole
   ones only, up to the smaller of UNMAP BLOCK DESCRIPTOR DATA LENGTH and the
   list.
7. A descriptor with a count other than 0 whose LBA plus count is above
   2\ :sup:`48` ends the command with LOGICAL BLOCK ADDRESS OUT OF RANGE
   (21h/00h), and no FIS is sent. A descriptor with a count of 0 is skipped,
   whatever its LBA. A list whose entries need more than 65,535 blocks ends
   with INVALID FIELD IN PARAMETER LIST (26h/00h), and no FIS is sent.
8. DATA SET MANAGEMENT is sent with LBA 0 and DEVICE 40h.
9. When the error register has both UNC and IDNF set, UNC decides, and a
   drive error decides over CK_COND.

8.4 What it leaves out
----------------------

The reference model gives no timing and keeps no state. It leaves out the
tag check and the queue limits, the parsing of the NCQ error log and of PIO
Setup (it takes the resulting registers as input), forwarded response data,
channel packets other than 10h, and the configuration registers. In READ and
WRITE CDBs it reads only FUA, and ignores DPO, the protection fields and the
group number.
