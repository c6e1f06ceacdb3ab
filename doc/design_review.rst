============================================================================
SATL bridge design review
============================================================================

1. Findings
===========

The plan of the block was reviewed against the requirements by working
concrete cases through it step by step. The cases covered area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the hazards of the design itself. Only faults
that could be shown with a failing case were kept, and each was fixed in the
plan or given a reason for none. Cases R1 to R12 come from the first review
and S1 to S6 from a second one. Cases T1 to T11 were found by the project's
own review, made while the SATL bridge design specification derived its
sizes and margins, and their fixes are part of that specification. Cases P7
to P16 were found by top-level simulation of release 1.1 against the
specifications, and each test named for them failed on release 1.1. Cases
P17 and P18 were found on release 1.2, and case P19 by running the kit's
antenna deck made stricter on release 1.3's GDS. A high
fault breaks the function or a target, a medium fault puts a target or a
budget at risk or costs much area, and a low fault leaves a margin or a rule
unstated. The findings are listed in the following table, with the
testbench run or flow run that covers each. The tests named for cases T1 to
T11 and M1 to M3 were read against the testbench source, and each names the
run and the check in it that would fail if the fault were present. A row
marked as having no bench check, or only a partial one, is a listed gap.

.. list-table::
   :header-rows: 1
   :widths: 40 8 34 18

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. With a ring for each tag, 32 entries left 256 bytes a tag. While
       ``usb_din_`` sends a 1,024-byte packet of port 0 (64 cycles), the ring
       of port 1 fills in about 60 cycles at 600 MB/s and its drive is held,
       so neither port sustains 600 MB/s.
     - high
     - Each port has two 4 KB segments, bound to a read at its DMA Setup, to a
       write at issue or to the running non-queued command, and freed after
       the last beat.
     - bench ``workload`` (reads, writes, mixed), ``segments``
   * - R2. IDENTIFY DEVICE through ATA PASS-THROUGH is answered with a PIO
       Setup FIS and a 512-byte Data FIS and no Register FIS. The port knew no
       PIO Setup and hung, and so did READ LOG EXT during NCQ recovery.
     - high
     - PIO is handled in both directions, the Data FISes of a non-queued
       command are routed by that command, and PIO data-in ends with the
       E_Status of the last PIO Setup. The error log is read with READ LOG DMA
       EXT, or READ LOG EXT where register 01h asks for it, and parsed as it
       streams.
     - bench ``passthrough``, ``ncq_error``
   * - R3. The UNMAP CDB holds only the list length, and the descriptors
       arrive later on ``usb_dout_``. A decoder cannot know the DSM count, a
       non-queued command had no segment, and a descriptor of 200,000 blocks
       needs four TRIM entries.
     - high
     - The decoder records a pending DSM and retires. ``trim_builder``
       collects the list in a segment, counts the entries, sends DATA SET
       MANAGEMENT and produces zero-padded little-endian entries on DMA
       Activate.
     - bench ``unmap``
   * - R4. A pass-through to LUN 0 behind 32 queued reads (about 7 ms to
       drain) waited in its decoder. In-order retirement then blocked the
       other three decoders and the fifth IU, and port 1 stood idle for
       milliseconds.
     - high
     - Decoders retire into an issue queue for each port and do not wait on a
       port. The taskfile waits in the pending slot of its port, and later IUs
       for that port are held in their tag-table entries.
     - bench ``nonqueued``. While a pass-through to LUN 0 waits behind four
       queued reads and port 1 streams, IUs must be accepted at most two cycles
       apart and the media of port 1 must never idle with commands waiting.
   * - R5. After ``mcu_rst_n`` alone the write pointer of a channel FIFO went
       to 0 against a read pointer of 5, and the core saw 11 entries of stale
       words. After ``rst_n`` alone the core read old configuration packets
       again.
     - high
     - Either reset clears both sides of both FIFOs, the channel stays not
       ready until both domains are out of reset, and forwarded commands
       without a response end with CHECK CONDITION.
     - bench ``mcu``, ``core_reset``
   * - R6. ``rst_n`` at beat 200 of a Data FIS made the first beat after the
       release parse as a FIS header, and the first new command used NCQ tag
       0, which the drive still held active.
     - high
     - After the release each port drops beats up to the next FIS boundary and
       resets its drive with SRST before it issues. The parser takes the rest
       of a cut IU as the interface specification, section 6.1, states, and
       ``usb_cmd_ready`` stays low until both ports have started.
     - bench ``core_reset``
   * - R7. The middle band, 257 um high across the width less the west column,
       offered about 545,000 um2. The tag tables, decoders, parser and
       scheduler needed 427,000 to 551,000 um2, a density of 78 to 101%, while
       the south strip stood nearly empty.
     - high
     - Regions are sized from synthesized area at a local density of 65%. The
       band grows into the south strip, the parser and tag check move to the
       west column, and decoders may use the side columns.
     - synthesis (area by unit), trial placement (density by region). In the outline of RTL freeze the floorplan check of run D gave 18 to 61% in the port regions (under 41% at their east ends) and 66 to 70% beside the west end of the middle pair, in tiles of 284 x 119 to 465 um, against the placement density of 65%; the global route of that placement had no overflow (runs/a0_freeze_outline.rst).
   * - R8. Metal1 to Metal4 are blocked over every bank, so a Metal5 net over
       bank 0 reaches a pin of bank 1 or 3 only in the centre gap. A 40 um gap
       gave about 198 usable tracks for rows A and B against 226 or more
       drops, before the clock trunk, and channel P0 came to about 88%
       density.
     - high
     - The gap is 100 um and carries only bank-crossing nets and the ``clk``
       trunk. Channels hold only DOUT capture and DIN staging, skid buffers
       and width conversion move to the side columns, and ``mcu_clk`` and
       north-south routes use a side column.
     - global route congestion maps in runs/. The row floorplan overflowed by 39,487 over the bank rows (a0_global_route). The macros then moved to the core's edges and a split middle pair (a0_edge_floorplan), and in the outline of RTL freeze the global route ended with no overflow (a0_freeze_outline, run D), so R8 is closed by the floorplan rather than by the centre gap.
   * - R9. A drive model whose link ran at exactly 600 MB/s lost slots at each
       DMA Setup, ERDY and DMA Activate turnaround, about 17 of 8,192 on a 64
       KB write, which gave 598.8 MB/s.
     - medium
     - The drive model has a media side at 600 MB/s and a 16 KB buffer toward
       a link of up to a beat a cycle, and the figure is the media rate. Write
       data is requested at issue.
     - bench ``workload``
   * - R10. 12% was allowed for the clock tree and repair, against the 15 to
       20% usual for IHP SG13G2 at this size, and nothing for the tie cells of
       2,058 tied macro pins. B0 would land at 55 to 58%.
     - medium
     - The outline is derived at RTL freeze from the area measured after the
       clock tree and repair of the first full pass, tie cells included.
       After the repairs at the ports (cases P7 to P16) B0 ended at 54.2%
       in release 1.2 (run T), and at 53.8% in release 1.3 (run U, case
       P18) and release 1.4 (run V); A0's cells read in the B0 core take
       54.1%, which the floorplan
       check fails (``signoff/pending``, b0_utilization).
     - synthesis now, utilization of routed A0 and B0 at sign-off
   * - R11. A ``TAG_ENTRIES`` of 24 or 29 gave rings of 42.67 or 35.3 words,
       which are not whole words or break the bank pairs, and put a modulo by
       a number other than a power of two on the cut-through path.
     - medium
     - Removed by the fix of R1, since segments no longer depend on
       ``TAG_ENTRIES``.
     - synthesis at the chosen value, lint at 16 and 32
   * - R12. The 48-bit LBA and 16-bit count fill the context word, and the
       status of each tag had no place in that memory.
     - medium
     - The ATA status and error registers replace the count at completion, and
       the status builder reads them.
     - bench ``ncq_error`` (status of a failed command in its Sense IU)
   * - S1. Two issued writes take both segments of a port at issue. The drive
       then serves a read first, whose DMA Setup finds no segment, and the
       drive waits in that data phase while the writes wait for it, so the
       port hangs.
     - high
     - At most one write per port holds a segment before its DMA Setup.
     - bench ``segments``, Murphi message model
   * - S2. A data request without a length lets the USB layer send more
       packets of a prefetched write than its segment can take, and the
       surplus blocks ``usb_dout_`` for both ports.
     - high
     - ERDY carries a packet count, which is never above the room reserved.
     - bench ``segments``
   * - S3. After a core reset in the middle of a write, the link layer still
       holds the unfinished Data FIS, and the drive takes the Register FIS
       that resets it as write data.
     - high
     - Every outgoing stream has an abort output (``usb_din_abort``,
       ``usb_sts_abort``, ``sata0_tx_abort``, ``sata1_tx_abort``,
       ``mcu_tx_abort``), set by the reset, which tells the neighbor to drop
       the unfinished frame.
     - bench ``core_reset``
   * - S4. A queued command that the drive rejects with a Register FIS with
       ERR, rather than a Set Device Bits FIS, never completes.
     - high
     - That Register FIS also starts NCQ error recovery.
     - bench ``ncq_error``
   * - S5. A second non-queued command for a port has nowhere to keep its
       taskfile, and reads and writes held behind a non-queued command have
       nowhere to keep their LBA and count.
     - high
     - TASK SET FULL answers a command when the pending slot or the forwarded
       list is full. The LBA and count of held reads and writes go to the
       context memory at decode.
     - bench ``nonqueued``, ``table_full``
   * - S6. Each reset cleared flip-flops of the other domain asynchronously
       while they fed running logic. For example, ``mcu_rst_n`` cleared the
       core-side read pointer of a channel FIFO at any point of a ``clk``
       cycle while core logic was reading it.
     - high
     - The reset of the other domain is synchronized, including its assertion,
       stretched, and applied as a synchronous clear.
     - bench ``mcu``, crossings check at sign-off
   * - T1. At 40 to 65 bits an entry the two tag tables hold 2,600 to 4,200
       flip-flops and need 0.35 to 0.57 mm2 at 65%. Within 600 um of a parser
       on the west edge lies at most 0.36 mm2, which the USB port registers
       share, so the one-cycle tag check could not stay within 600 um.
     - medium
     - Only the valid bit and tag (17 bits an entry) and the parser, about
       0.21 mm2 at 65%, sit within 600 um. The other fields, about 9 bits an
       entry, sit in the band. SATL bridge design specification, sections 2.3
       and 7.3.
     - No bench check can exist, since the case concerns area and distance,
       which a simulation does not see. The bench holds only the function of
       the check (``iu_burst``, overlapped tags at one IU every two cycles). The
       fault needs the area of the tag tables and the parser from synthesis and
       the distance of the check flip-flops from the parser in the placement of
       the current floorplan. No run record gives either yet, and the placer is
       not fenced (SATL bridge design specification, section 7.3).
   * - T2. A burst of 32 READ IUs for port 0 arrives at one every two cycles,
       while the drive answers each Register FIS after six cycles or more.
       Since decoders do not wait on a port, the issue queue must take all 32.
       With the taskfile (151 bits) in each entry, that is 4,832 flip-flops a
       port.
     - medium
     - The issue queue keeps slot, kind and FUA (9 bits, 288 flip-flops a
       port). The LBA and length of every read and write go to the context
       memory at decode and are read at issue, and decoder writes come first
       at that memory. SATL bridge design specification, sections 2.3 and 5.3.
     - Bench ``iu_burst``, last step. One read for each tag-table entry of port
       0 is sent back to back while the drive takes a beat on ``sata0_tx_`` in
       only 20% of cycles, and the run fails if two of these IUs are accepted
       more than two cycles apart. At the chosen ``TAG_ENTRIES`` of 16 the
       burst is 16 IUs, not 32. No run record gives the flip-flop count of the
       issue queue yet.
   * - T3. ``rst_n`` is asserted at beat 20 of a 64-beat data-out packet.
       After the release the USB layer, which is not reset, still offers beat
       21. No request is outstanding, the scheduler routes the beat nowhere,
       and every later write waits behind it.
     - high
     - After a core reset, data-out beats that belong to no request are taken
       and dropped up to their ``last``. SATL bridge design specification,
       section 2.5. The SATL bridge interface specification, section 6.1, does
       not state it yet.
     - Bench ``core_reset``, step "a data-out packet cut by the reset". A
       32-block write on port 1 is cut by ``rst_n`` (8 cycles) once at least 8
       beats of a packet have been taken, and the host model offers the rest of
       that packet after the release. Register 03h must then read 13h (bit 4, a
       dropped beat) and then 03h, a later write on port 1 must end with its
       data checked at the drive, and the final checks fail on a requested
       packet left untaken. The wait for the rest of the packet has no failure
       of its own and relies on these checks.
   * - T4. ``mcu_rst_n`` is asserted after 10 of the 64 beats of a forwarded
       response on ``usb_din_``. The rest never comes, the packet stays open,
       and since data-in packets change only at packet boundaries, every later
       read waits behind it.
     - high
     - The scheduler ends the packet with zero beats up to its announced
       length, and the command ends with CHECK CONDITION, ABORTED COMMAND,
       29h/00h. SATL bridge design specification, section 4.2. The SATL bridge
       interface specification, section 6.2, does not state it yet.
     - Bench ``mcu``, step "reset while a 1 KB answer crosses the receive
       FIFO". ``mcu_rst_n`` is asserted once at least 10 beats of a 1,024-byte
       forwarded response have been taken on ``usb_din_``, and the run fails if
       the packet is not open at that point. Each later beat must be zero or
       the response's own data, ``last`` must come at beat 64, and the Sense IU
       must follow the packet with ABORTED COMMAND, 29h/00h. Reads and writes
       in flight must then complete.
   * - T5. ``rst_n`` is asserted while word 3 of a five-word packet 10h is on
       ``mcu_tx_``. The clear empties the FIFO, but ``mcu_tx_abort`` stays
       low, and after link up the header of the next packet arrives as word 4
       of the old one. In the other direction the microcontroller resumes its
       unfinished packet on ``mcu_rx_``, and a data word is parsed as a
       header, for example as a configuration write.
     - high
     - ``mcu_tx_abort`` is high from the clear until link up after either
       reset. While it is high the microcontroller drops its unfinished packet
       from ``mcu_tx_`` and restarts its unfinished packet on ``mcu_rx_`` with
       a header. SATL bridge design specification, section 4.1. The SATL
       bridge interface specification, sections 6.1 and 6.3, does not state it
       yet.
     - Bench ``core_reset``, step "a core reset while a forwarded command is
       half taken on ``mcu_tx_``". The microcontroller model stops taking
       ``mcu_tx_`` after word 3 of a five-word packet 10h and holds back the
       value word of a register write, which would decode as a write to
       register 01h. ``rst_n`` is low for 4 cycles. The run fails if
       ``mcu_tx_abort`` does not rise within 200 cycles or is still high 6,000
       cycles later, and registers 01h and 02h must then read their reset
       values. Partial, because the model drops its unfinished ``mcu_rx_``
       packet on ``mcu_tx_abort`` instead of restarting it with its header, and
       only the rise and fall of ``mcu_tx_abort`` are checked, not that it
       stays high until link up. Under ``mcu_rst_n`` the model is reset itself,
       so ``mcu`` checks only that ``mcu_tx_abort`` is high during the channel
       reset.
   * - T6. ``rst_n`` is low for 10 ns. The core side leaves reset two ``clk``
       edges after the release, by 24 ns, but the clear reaches the channel
       side only after two or three ``mcu_clk`` edges, by 43 ns. In between,
       the core reads with its read pointer at 0 against a synchronized write
       pointer of 5 and takes five stale words as packets. A longer stretch
       does not help while the core side runs.
     - high
     - The clear is a request and acknowledge exchange, and each side uses its
       FIFOs only after it has seen the other side's clear asserted and
       released. ``mcu_link_up`` rises after the exchange. SATL bridge design
       specification, section 4.3.
     - Bench ``core_reset``, step "a one-edge reset, shorter than a channel
       clock period". ``rst_n`` is low for one ``clk`` period (7.1 ns) just
       after both words of a write of 0909h to register 02h were taken on
       ``mcu_rx_``. After link up register 02h must read its reset value and
       register 00h its identification, so a stale word taken as a packet shows
       as a wrong value or as unexpected or missing read data. A stale word of
       an unknown type would be dropped unseen. Bench ``mcu`` gives
       ``mcu_rst_n`` a 4 ns pulse across one ``mcu_clk`` edge and checks the
       same reads, but with no word in flight, so it is only a partial check of
       the channel side.
   * - T7. Port 0 sends read R on ``usb_din_`` from one segment while a
       prefetched write fills the other from ``usb_dout_`` and the drive
       delivers the data of R. The host read takes two banks, the host write
       two and the SATA beat one, five accesses for four banks, and the plan
       gave no order between host read and host write. A fixed order holds the
       other for up to four packets (256 cycles).
     - low
     - The SATA side is served first, and a host read and a host write that
       meet take turns. SATL bridge design specification, sections 2.4 and
       6.2.
     - No bench check of the turn-taking, and none can be written yet. Host
       reads, host writes and SATA beats of one port meet in ``segments`` (step
       "segments bank conflicts", both ports, four rounds), in ``read_write``
       (reads and writes through both segments of one port) and in the mixed
       phase of every ``workload`` seed, but these runs check only data,
       completion and the media rate. A fixed order that holds one host stream
       for 256 cycles, or a SATA side that is not served first, would pass
       them. The bank grants are internal, and the interface specification
       gives no bound on how long ``usb_dout_ready`` may stay low while
       ``usb_din_`` carries data of the same port, so a pin check would have to
       take its bound from the RTL. A check follows once that bound is
       specified.
   * - T8. With a minimum input delay of 0 ns, an input may change at the
       clock edge, while its first register sees the clock after the insertion
       delay of the tree, estimated at 0.5 to 0.8 ns at the fast corner. Hold
       fails by that much on all 464 inputs of the west, east and north edges.
     - low
     - None in the design, since the port registers must see the clock at the
       mean arrival of the tree, which sign-off checks. About 1,000 to 1,400
       delay cells near the pins are allowed for in the repair share. SATL
       bridge design specification, section 8.
     - No bench check can exist, since the case is hold at the input ports
       with 0 ns of input delay, a matter of static timing that a zero-delay
       simulation does not see. Sign-off's hold check at the fast corner with
       the propagated clock tree covers it.
   * - T9. A 64 KB write has ERDY(1, stream, 4) outstanding for its prefetch
       when a Set Device Bits FIS with ERR for another tag starts recovery.
       The write ends as aborted, its segment is freed, and the four packets
       then arrive with nowhere to go. ``usb_dout_`` stalls, and every later
       write of both ports waits behind them.
     - high
     - A segment with room reserved for requested packets is freed only after
       all of them have been taken, and packets of a command that has ended
       are taken and dropped. SATL bridge design specification, section 2.4.
     - Bench ``ncq_error``, step "recovery while a write's first packets are
       requested and not yet delivered". A 64 KB write and a 4-block read wait
       at port 0 without a DMA Setup while ``usb_dout_`` is held, and a Set
       Device Bits FIS with ERR for the read comes once the write has asked for
       data (the run fails if it has not). The write's status must come only
       after every requested packet has been taken, the write must end with
       ABORTED COMMAND, 47h/00h, and later writes on both ports must complete
       with their data checked at the drives. The bench waits for one requested
       packet, not for an ERDY count of 4.
   * - T10. A read packet ends with its last beat in the egress register while
       ``usb_din_ready`` is low, and the scheduler already holds a one-beat
       forwarded response, such as READ CAPACITY data. The single
       ``din_busy_stream`` can name only one of the two streams, and the Sense
       IU of the other leaves on ``usb_sts_`` before its data beat is
       accepted.
     - medium
     - A data-in packet starts only after the last beat of the previous one
       has been accepted. This costs up to three cycles a packet, 4.5% of
       ``usb_din_`` at 64-beat packets, and leaves 2,140 MB/s against the
       1,200 MB/s needed. SATL bridge design specification, section 2.2.
     - Bench ``mcu``, step "a one-beat answer waits while the last beat of a
       read packet stays in the egress". For each port the host stops a
       one-block read with its last beat not yet accepted, and a 16-byte
       forwarded response is then released. The run fails if either Sense IU
       leaves before the data-in of its command has been accepted, or if a GOOD
       status comes with data missing.
   * - T11. An UNMAP descriptor of FFFF_FFFFh blocks needs 65,537 TRIM entries
       in 1,025 blocks, and the 255 such descriptors that fit in a 4,096-byte
       list need 261,124 blocks, beyond the 16-bit COUNT of DATA SET
       MANAGEMENT. A drive also aborts a command above the number of blocks
       that it reports in IDENTIFY word 105.
     - medium
     - The TRIM builder counts the entries of the whole list before the
       command goes to the drive. A list that needs more than 65,535 blocks
       ends with CHECK CONDITION, ILLEGAL REQUEST, INVALID FIELD IN PARAMETER
       LIST (26h/00h) without a command to the drive (SATL bridge interface
       specification, section 3.3). A lower limit for each port from IDENTIFY
       word 105 is not built.
     - Bench ``trim_count``. Port 0 gets 64 descriptors of FFFF_FFFFh
       (4,194,368 entries in 65,537 blocks, whose COUNT would wrap to 0001h)
       and port 1 the same list with the last count cut to 65,536 blocks (COUNT
       0000h). Each must end with CHECK CONDITION, ILLEGAL REQUEST, 26h/00h and
       a descriptor of zeros with EXTEND 1, only after every list packet has
       been taken, and the run fails if the drive receives any command while
       they run. A read on port 0 and an UNMAP of eight descriptors,
       four of them of 70,000 blocks, on port 1 must then complete. No run sends exactly 65,535
       blocks, whose 4.2 million entries would take seconds of simulation, and
       no limit below 65,535 blocks is specified, so IDENTIFY word 105 is not
       tested.
   * - M1. The plan also compared an IU's tag with the IU of the previous check
       cycle. Held until the next check, that register rejects a host that
       reuses a tag right after its status with response code 0Ah (message
       model, planted copy ``previous_compare``).
     - medium
     - The compare with the most recent IU holds only until that IU's status
       has been taken. It remains for IUs answered at the check without a
       claim (TASK SET FULL, invalid IU). SATL bridge interface specification,
       section 3.2.
     - Message model. Bench ``iu_burst`` overlaps back-to-back IUs, and its
       step "a tag used again by the next IU, after its command ended" follows
       a read and a forwarded command at once with an IU of the same tag, which
       must end GOOD and not with 0Ah. Bench ``tag_reuse`` sends an ATA
       PASS-THROUGH non-data command or a READ (10) of length 0 to each port
       and, as the next IU after its Sense IU, a READ (10) of the same tag,
       which must reach the drive and end GOOD.
   * - M2. A second non-queued IU for a port, checked two cycles after the
       first, passes a limit that is counted at the pending slot, since the
       first is still in its decoder (pipeline model, planted copy
       ``fault_pending_slot_check``).
     - high
     - The limit of one non-queued command per port counts from the check
       cycle until the status IU has been taken.
     - Pipeline model. Bench ``nonqueued`` sends a second pass-through to LUN 0
       directly behind the first, and it must be answered with TASK SET FULL
       while the first still waits.
   * - M3. A write ended by NCQ recovery before its DMA Setup still has
       data-out packets requested. If its status leaves first, the host sends
       data for a stream that has ended (message model, planted copy
       ``fault_early_status``).
     - high
     - The status of a command ended by recovery waits until every requested
       data-out packet has been taken and dropped. SATL bridge design
       specification, section 12.
     - Message model. Bench ``ncq_error``, in the step of T9, fails if the
       aborted write's status comes before its requested data-out packets have
       been taken. Bench ``recovery_write`` fails the write itself before its
       DMA Setup, with the log naming it, while the host holds its requested
       packets for 500 cycles. Its Sense IU (MEDIUM ERROR, 11h/04h, with the
       log's registers) must come only after those packets were taken, no
       further packet may be asked for, and the drive must receive only the
       log read and no data of the write.
   * - P1. The first synthesis gave 69,684 logic cells at 32 entries and
       63,376 at 16, about twice the 32,000 planned, and the first placement
       filled 99% of the planned B0 core less macros against 54%.
     - high
     - ``TAG_ENTRIES`` is 16, the planned size is corrected to about 63,000
       logic cells, and the trial outline is derived from the measured area.
       SATL bridge design specification, sections 6.6 and 7.1.
     - flow run ``a0_first_synthesis`` and ``a0_first_placement`` in runs/
   * - P2. In the first placement the one-cycle tag check (compare, OR and
       claim) missed 7.142 ns by 2.4 ns, and drive-port paths of about 40
       logic levels by up to 5.2 ns.
     - high
     - The tag compare moved a cycle ahead of the check (the tag is in the
       IU's first beat), and the drive ports' completion, segment and TRIM
       logic was registered. The cut-through stays at 8 cycles.
     - flow run of the trial placement in runs/; bench ``cut_through``,
       ``iu_burst``
   * - P3. The own clock tree hung each clock gate on any buffer of the
       right stage, the other gates' own trees included. Sixty gates ended
       below a second gate, and their 960 registers were clocked only when
       both were enabled, so every bench run failed on the layout's netlist.
     - high
     - Only main-tree buffers may drive a gate, and a tap buffer of the
       gate's stage is added where none has a free output nearby.
     - sign-off ``equiv`` and ``gatesim`` on the tree and global-route
       checkpoints (runs/a0_gate_on_gate.rst); equivalence passed on the
       tree of the fixed flow
   * - P4. The ``clk`` tree spreads by about 1.0 ns at the registers at the
       slow corner against the 150 ps target, part of it between gated and
       ungated branches and part inside the main tree.
     - medium
     - None yet. Timing repair after the tree and at global route absorbs
       the skew with hold buffers, and the miss stands in the pending list.
     - clock report of each run (``make clock-report``), runs/
       a0_freeze_outline.rst and a0_gate_on_gate.rst

   * - P5. After a channel reset alone, ``mcu_tx_abort`` appears to fall one
       ``mcu_clk`` edge after the synchronized release, before the link is
       up. The specification's reset section holds it until link up, while
       the interface specification's reset section asks for it only until
       the synchronizer has passed. Read from the RTL, not simulated.
     - low
     - ``mcu_tx_abort`` is held until the link is up and falls on the edge at
       which ``mcu_rx_ready`` rises, as the design specification's reset
       section states. The interface specification, section 6.3, gives the
       same rule as an edge table.
     - Assertions of the bench, in every run, follow the edge table of the
       SATL bridge interface specification, section 6.3. ``mcu_tx_abort`` must
       be high 0.5 ns after ``mcu_rst_n`` falls. After ``rst_n`` falls, with the
       channel running and the abort low, it must stay low through the second
       ``mcu_clk`` edge and be high after the fourth. It may fall only at the
       edge at which ``mcu_rx_ready`` rises, ``mcu_rx_ready`` may not rise while
       it stays high, and while it is high ``mcu_rx_ready`` and
       ``mcu_tx_valid`` must be low. Runs ``mcu`` and ``core_reset`` apply both
       resets, down to a single edge.
   * - P6. The order of ERDY requests between the channel and the ports is
       not stated; only data-in packets have a stated round robin.
     - low
     - The interface specification, section 3.5, now states the ERDY order:
       one request outstanding, round robin over port 0 data-out, port 1
       data-out, port 0 data-in, port 1 data-in and the channel.
     - Bench ``mcu``, step ``erdy_turn``, which measures the two request
       latencies in a first pass and checks the order in a second. When a
       data-in request of port 0 and one of the channel meet after a channel
       ERDY, the port's must come first. Only this pair of sources is
       checked; the order among the four port requests has no bench check.
   * - P7. Tag-table and forwarded-list entries, the non-queued count and the
       most-recent-IU compare were released when a status IU entered the
       egress skid buffer, up to two IUs before it was taken on ``usb_sts_``,
       so an overlapped tag or a 17th command was accepted.
     - high
     - The release rides with the IU through the skid buffer and is raised
       from the pin handshake of its last beat (runs/rtl_repairs.rst). The
       compare with the most recent IU is case P17.
     - Bench ``status_release``, run ``cut_through,...``
   * - P8. NCQ error recovery sent READ LOG DMA EXT while the drive was BSY
       with a queued command that raced the Set Device Bits FIS with ERR, and
       took that command's answer as the end of the log command.
     - high
     - ``ncq_wait`` is kept through the start of recovery and the log read
       waits for it.
     - Bench ``ncq_race``; the drive model's BSY check in every run
   * - P9. An UNMAP descriptor with LBA bits above 47 set, or running past 2\
       :sup:`48`, trimmed blocks that the host never named.
     - high
     - The whole LBA is checked, and such a descriptor ends the command with
       21h/00h and no FIS.
     - Bench ``unmap_range``
   * - P10. A command FIS was sent after a write activation that the port had
       taken and before its Data FIS, when the DMA Setup waited for a
       segment.
     - high
     - Activations are counted as their first beat is taken, and a command
       FIS starts only in a window cycle with none held.
     - Bench ``activate_race``; the drive model's activation check in every
       run
   * - P11. After a channel reset, a forwarded command accepted once the
       channel was usable again was dropped during the padding of a cut
       response and ended with 29h/00h.
     - medium
     - The padding state is removed from ``mcu_link_up``, and the channel
       answers the cut commands itself after the padding.
     - Bench ``channel_pad``, run ``mcu,core_reset,channel_pad``
   * - P12. A command response packet whose word count does not match its
       data-in length was not dropped whole, since its data left at the
       length word.
     - medium
     - The data waits in words 2 and 3 of the sense memory's slots, which
       were unused, and its ERDY is asked for only once the packet has
       shown its length (runs/run_u.rst).
     - Bench ``mcu_length``, run ``mcu,core_reset,channel_pad,mcu_length``
   * - P13. Two drives reading at link rate got one ``usb_din_`` beat in two
       cycles, because the drive write took its bank every cycle.
     - medium
     - A drive word whose pair the host read requests is held one cycle.
     - Bench ``read_rate``, at least 90% of cycles on each stream
   * - P14. ATA PASS-THROUGH (16) with EXTEND 0 sent the upper FEATURES,
       COUNT and LBA bytes.
     - low
     - They are sent as zero.
     - Bench ``pass_extend``
   * - P15. The pass-through field checks of the protocol models document,
       decision 8.3.4, were not made, so a data protocol with COUNT 0 or a
       wrong T_LENGTH or T_DIR reached the drive.
     - medium
     - Every check ends with 24h/00h, no FIS and no data, in both CDB forms.
     - Bench ``pass_fields``
   * - P16. UNMAP with ANCHOR set was trimmed.
     - low
     - It ends with 24h/00h.
     - Bench ``unmap_anchor``
   * - P17. The compare with the most recent IU ended on any status IU taken
       with its tag, so the GOOD of an older command with the tag ended the
       compare of a rejected IU whose Response IU still waited, and the
       next IU with the tag ran.
     - high
     - Only an IU answered at the check is held, since an IU that claims an
       entry is covered by it, and the compare ends once the parser has no
       answer left open (runs/run_u.rst).
     - Bench ``tag_recent``, three cases, run ``cut_through,...``
   * - P18. B0's standard cells took 54.2% of its core less macros against
       the 54% target in release 1.2, and the two repairs above add cells.
     - medium
     - The SRAM pins get no diode at every pin before antenna repair
       (runs/run_u.rst); the SRAM inputs are judged with the macros'
       inner metal and get diodes only where they need them (case P19).
       B0 of run V takes 53.8%.
     - Floorplan check of ``make signoff`` (run V: passes on B0, fails
       on A0's cells read in the B0 core at 54.1%)
   * - P19. OpenROAD's antenna check and repair count only the top's
       routes at an SRAM input and leave out the metal that the macro
       connects to the gate inside, up to 74 times the gate area on an
       address pin, so with the diodes of every SRAM pin gone (case P18)
       the kit's antenna deck made stricter read address nets of three
       SRAMs at 220.1 to 249.5 against 200 in release 1.3.
     - medium
     - Each SRAM input's gate area and inner metal are measured in the
       kit's GDS, and a last routed round judges the SRAM inputs with a
       model that counts the inner metal, and repairs them
       (runs/run_v.rst).
     - ``make antenna-strict`` on each final GDS (run V: passes, 200.5 and 200.2 at
       most; fails on run U's A0 GDS at 249.5)
