# ============================================================================
# satl_model.py : reference model of command and status translation
# ============================================================================

from __future__ import annotations

import struct
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

GOOD            = 0x00
CHECK_CONDITION = 0x02
TASK_SET_FULL   = 0x28

RECOVERED_ERROR = 0x1
NOT_READY       = 0x2
MEDIUM_ERROR    = 0x3
ILLEGAL_REQUEST = 0x5
ABORTED_COMMAND = 0xB

INVALID_INFORMATION_UNIT = 0x02
OVERLAPPED_TAG_ATTEMPTED = 0x0A

COMMAND_IU = 0x01
SENSE_IU   = 0x03
RESPONSE_IU = 0x04

READ_10      = 0x28
WRITE_10     = 0x2A
READ_16      = 0x88
WRITE_16     = 0x8A
UNMAP        = 0x42
PASS_THROUGH_16 = 0x85
PASS_THROUGH_12 = 0xA1

READ_FPDMA_QUEUED   = 0x60
WRITE_FPDMA_QUEUED  = 0x61
DATA_SET_MANAGEMENT = 0x06

REGISTER_H2D = 0x27
FORWARDED_COMMAND = 0x10

STATUS_ERR = 0x01
ERROR_UNC  = 0x40
ERROR_IDNF = 0x10

BLOCK_BYTES        = 512
BEAT_BYTES         = 16
LBA_LIMIT          = 1 << 48
TRANSFER_MAX       = 65536
UNMAP_LIST_MAX     = 4096
TRIM_RANGE_MAX     = 65535
TRIM_ENTRIES_BLOCK = BLOCK_BYTES // 8
DSM_BLOCKS_MAX     = 65535

LUN_PORT0 = bytes(8)
LUN_PORT1 = bytes([0, 1, 0, 0, 0, 0, 0, 0])

# ----------------------------------------------------------------------------
# Sense codes (key, ASC, ASCQ)
# ----------------------------------------------------------------------------

SENSE_LBA_OUT_OF_RANGE    = (ILLEGAL_REQUEST, 0x21, 0x00)
SENSE_INVALID_FIELD_CDB   = (ILLEGAL_REQUEST, 0x24, 0x00)
SENSE_INVALID_FIELD_LIST  = (ILLEGAL_REQUEST, 0x26, 0x00)
SENSE_PASS_THROUGH_INFO   = (RECOVERED_ERROR, 0x00, 0x1D)
SENSE_UNRECOVERED_READ    = (MEDIUM_ERROR, 0x11, 0x04)
SENSE_ATA_ABORTED         = (ABORTED_COMMAND, 0x00, 0x00)
SENSE_NCQ_ABORTED         = (ABORTED_COMMAND, 0x47, 0x00)
SENSE_RESET_ABORTED       = (ABORTED_COMMAND, 0x29, 0x00)
SENSE_NOT_READY           = (NOT_READY, 0x04, 0x00)

# ----------------------------------------------------------------------------
# Register FIS and ATA registers
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Taskfile:
    command: int
    features: int = 0
    count: int = 0
    lba: int = 0
    device: int = 0

    def fis(self) -> tuple[int, ...]:
        """Register FIS host-to-device with C set, as five DWORDs."""
        lba = self.lba.to_bytes(6, "little")
        words = (
            bytes([REGISTER_H2D, 0x80, self.command, self.features & 0xFF]),
            bytes([lba[0], lba[1], lba[2], self.device]),
            bytes([lba[3], lba[4], lba[5], self.features >> 8]),
            bytes([self.count & 0xFF, self.count >> 8, 0, 0]),
            bytes(4),
        )
        return tuple(int.from_bytes(word, "little") for word in words)


@dataclass(frozen=True)
class Registers:
    """ATA registers returned by the drive, or read from the NCQ error log."""

    status: int = 0
    error: int = 0
    count: int = 0
    lba: int = 0
    device: int = 0


# ----------------------------------------------------------------------------
# Outcomes
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Outcome:
    """What the bridge does with one Command IU.

    action is one of queued, non_queued, unmap, forward, status, response.
    """

    action: str
    tag: int
    port: int | None = None
    kind: str | None = None
    length: int = 0
    ck_cond: bool = False
    taskfile: Taskfile | None = None
    packet: tuple[int, ...] = ()
    iu: bytes = b""


@dataclass(frozen=True)
class Ending:
    """How a command ended, as the status builder sees it."""

    kind: str
    registers: Registers | None = None
    scsi_status: int = GOOD
    sense: tuple[int, int, int] = (0, 0, 0)


@dataclass
class TrimList:
    entries: list[tuple[int, int]] = field(default_factory=list)
    ending: Ending | None = None

    @property
    def blocks(self) -> int:
        return -(-len(self.entries) // TRIM_ENTRIES_BLOCK)

    def data(self) -> bytes:
        packed = b"".join(struct.pack("<Q", lba | (count << 48)) for lba, count in self.entries)
        return packed + bytes(self.blocks * BLOCK_BYTES - len(packed))

    def taskfile(self) -> Taskfile:
        return Taskfile(command=DATA_SET_MANAGEMENT, features=0x0001, count=self.blocks, device=0x40)


# ----------------------------------------------------------------------------
# Status IUs
# ----------------------------------------------------------------------------


def _pad_to_beat(data: bytes) -> bytes:
    return data + bytes(-len(data) % BEAT_BYTES)


def response_iu(tag: int, code: int) -> bytes:
    return _pad_to_beat(bytes([RESPONSE_IU, 0]) + tag.to_bytes(2, "big") + bytes([0, 0, 0, code]))


def sense_iu(tag: int, scsi_status: int, sense: tuple[int, int, int] | None = None,
             registers: Registers | None = None) -> bytes:
    header = bytearray(16)
    header[0] = SENSE_IU
    header[2:4] = tag.to_bytes(2, "big")
    header[6] = scsi_status
    if scsi_status != CHECK_CONDITION:
        return bytes(header)

    key, asc, ascq = sense
    descriptor = ata_status_return(registers or Registers())
    sense_data = bytes([0x72, key, asc, ascq, 0, 0, 0, len(descriptor)]) + descriptor
    header[14:16] = len(sense_data).to_bytes(2, "big")
    return _pad_to_beat(bytes(header) + sense_data)


def ata_status_return(registers: Registers) -> bytes:
    lba = registers.lba.to_bytes(6, "little")
    # EXTEND is set in every descriptor, so the upper register bytes are always valid.
    return bytes([
        0x09, 0x0C, 0x01, registers.error,
        registers.count >> 8, registers.count & 0xFF,
        lba[3], lba[0],
        lba[4], lba[1],
        lba[5], lba[2],
        registers.device, registers.status,
    ])


def status_of(ending: Ending) -> tuple[int, tuple[int, int, int] | None, Registers | None]:
    """SCSI status, sense code and descriptor registers of an ended command."""
    registers = ending.registers
    if ending.kind == "completed":
        return GOOD, None, None
    if ending.kind == "task_set_full":
        return TASK_SET_FULL, None, None
    if ending.kind == "ata":
        if registers.status & STATUS_ERR:
            if registers.error & ERROR_UNC:
                return CHECK_CONDITION, SENSE_UNRECOVERED_READ, registers
            if registers.error & ERROR_IDNF:
                return CHECK_CONDITION, SENSE_LBA_OUT_OF_RANGE, registers
            return CHECK_CONDITION, SENSE_ATA_ABORTED, registers
        return GOOD, None, None
    if ending.kind == "ata_check_condition":
        if registers.status & STATUS_ERR:
            return status_of(Ending("ata", registers))
        return CHECK_CONDITION, SENSE_PASS_THROUGH_INFO, registers
    if ending.kind == "ncq_aborted":
        return CHECK_CONDITION, SENSE_NCQ_ABORTED, None
    if ending.kind == "reset_aborted":
        return CHECK_CONDITION, SENSE_RESET_ABORTED, None
    if ending.kind == "no_drive":
        return CHECK_CONDITION, SENSE_NOT_READY, None
    if ending.kind == "invalid_list":
        return CHECK_CONDITION, SENSE_INVALID_FIELD_LIST, None
    if ending.kind == "illegal":
        return CHECK_CONDITION, ending.sense, None
    if ending.kind == "forwarded":
        if ending.scsi_status == CHECK_CONDITION:
            return CHECK_CONDITION, ending.sense, None
        return ending.scsi_status, None, None
    raise ValueError(f"unknown ending {ending.kind}")


def status_iu(tag: int, ending: Ending) -> bytes:
    scsi_status, sense, registers = status_of(ending)
    return sense_iu(tag, scsi_status, sense, registers)


# ----------------------------------------------------------------------------
# Command IU translation
# ----------------------------------------------------------------------------


def _answer(tag: int, ending: Ending) -> Outcome:
    return Outcome("status", tag, iu=status_iu(tag, ending))


def _illegal(tag: int, sense: tuple[int, int, int]) -> Outcome:
    return _answer(tag, Ending("illegal", sense=sense))


def _forward(tag: int, iu: bytes) -> Outcome:
    cdb = iu[16:32]
    header = (FORWARDED_COMMAND << 24) | (iu[9] << 16) | tag
    words = struct.unpack("<4I", cdb)
    return Outcome("forward", tag, packet=(header,) + words)


def translate(iu: bytes, stream: int | None = None, ncq_tag: int = 0,
              ports_ready: tuple[bool, bool] = (True, True)) -> Outcome:
    """Outcome of one accepted Command IU, received as whole 16-byte beats.

    The tag check and the queue limits depend on the bridge state and are
    applied before this, so TASK SET FULL and response code 0Ah are not
    produced here. ncq_tag is the tag-table entry that the IU claimed.
    """
    tag = int.from_bytes(iu[2:4], "big")

    # frame and header
    if len(iu) != 32 or iu[0] != COMMAND_IU or iu[6] != 0:
        return Outcome("response", tag, iu=response_iu(tag, INVALID_INFORMATION_UNIT))
    if stream is not None and stream != tag:
        return Outcome("response", tag, iu=response_iu(tag, INVALID_INFORMATION_UNIT))

    # logical unit and operation
    lun = iu[8:16]
    cdb = iu[16:32]
    opcode = cdb[0]
    if lun == LUN_PORT0:
        port = 0
    elif lun == LUN_PORT1:
        port = 1
    else:
        return _forward(tag, iu)
    if opcode not in (READ_10, WRITE_10, READ_16, WRITE_16, UNMAP, PASS_THROUGH_16, PASS_THROUGH_12):
        return _forward(tag, iu)
    if not ports_ready[port]:
        return _answer(tag, Ending("no_drive"))

    if opcode in (READ_10, WRITE_10, READ_16, WRITE_16):
        return _read_write(tag, port, cdb, ncq_tag)
    if opcode == UNMAP:
        return _unmap(tag, port, cdb)
    return _pass_through(tag, port, cdb)


def _read_write(tag: int, port: int, cdb: bytes, ncq_tag: int) -> Outcome:
    opcode = cdb[0]
    if opcode in (READ_10, WRITE_10):
        lba = int.from_bytes(cdb[2:6], "big")
        blocks = int.from_bytes(cdb[7:9], "big")
    else:
        lba = int.from_bytes(cdb[2:10], "big")
        blocks = int.from_bytes(cdb[10:14], "big")

    # The length is checked before the LBA, and only the start LBA.
    if blocks > TRANSFER_MAX:
        return _illegal(tag, SENSE_INVALID_FIELD_CDB)
    if lba >= LBA_LIMIT:
        return _illegal(tag, SENSE_LBA_OUT_OF_RANGE)
    if blocks == 0:
        return _answer(tag, Ending("completed"))

    write = opcode in (WRITE_10, WRITE_16)
    fua = (cdb[1] >> 3) & 1
    taskfile = Taskfile(
        command=WRITE_FPDMA_QUEUED if write else READ_FPDMA_QUEUED,
        features=blocks & 0xFFFF,
        count=ncq_tag << 3,
        lba=lba,
        device=0x40 | (fua << 7),
    )
    return Outcome("queued", tag, port=port, kind="write" if write else "read",
                   length=blocks * BLOCK_BYTES, taskfile=taskfile)


def _pass_through(tag: int, port: int, cdb: bytes) -> Outcome:
    protocol = (cdb[1] >> 1) & 0xF
    ck_cond = bool(cdb[2] & 0x20)
    t_type = (cdb[2] >> 4) & 1
    t_dir = (cdb[2] >> 3) & 1
    byte_block = (cdb[2] >> 2) & 1
    t_length = cdb[2] & 0x3

    if cdb[0] == PASS_THROUGH_16:
        extend = cdb[1] & 1
        high = [cdb[3], cdb[5], cdb[7], cdb[9], cdb[11]] if extend else [0] * 5
        features = (high[0] << 8) | cdb[4]
        count = (high[1] << 8) | cdb[6]
        lba = int.from_bytes(bytes([cdb[8], cdb[10], cdb[12], high[2], high[3], high[4]]), "little")
        device = cdb[13]
        command = cdb[14]
    else:
        features = cdb[3]
        count = cdb[4]
        lba = int.from_bytes(cdb[5:8], "little")
        device = cdb[8]
        command = cdb[9]

    # protocol and transfer fields
    if protocol == 3:
        if t_length != 0:
            return _illegal(tag, SENSE_INVALID_FIELD_CDB)
        kind = "non_data"
    elif protocol in (4, 5, 6):
        if t_length != 2 or byte_block != 1 or t_type != 0 or count == 0:
            return _illegal(tag, SENSE_INVALID_FIELD_CDB)
        if protocol == 4 and t_dir != 1 or protocol == 5 and t_dir != 0:
            return _illegal(tag, SENSE_INVALID_FIELD_CDB)
        kind = {4: "pio_in", 5: "pio_out"}.get(protocol, "dma_in" if t_dir else "dma_out")
    else:
        return _illegal(tag, SENSE_INVALID_FIELD_CDB)

    length = count * BLOCK_BYTES if kind != "non_data" else 0
    taskfile = Taskfile(command=command, features=features, count=count, lba=lba, device=device)
    return Outcome("non_queued", tag, port=port, kind=kind, length=length,
                   ck_cond=ck_cond, taskfile=taskfile)


def _unmap(tag: int, port: int, cdb: bytes) -> Outcome:
    anchor = cdb[1] & 1
    list_length = int.from_bytes(cdb[7:9], "big")
    if anchor or list_length > UNMAP_LIST_MAX:
        return _illegal(tag, SENSE_INVALID_FIELD_CDB)
    if list_length == 0:
        return _answer(tag, Ending("completed"))
    return Outcome("unmap", tag, port=port, kind="dsm_trim", length=list_length)


# ----------------------------------------------------------------------------
# UNMAP parameter list to TRIM entries
# ----------------------------------------------------------------------------


def trim_list(parameter_list: bytes, list_length: int) -> TrimList:
    """TRIM entries of an UNMAP parameter list of list_length bytes.

    parameter_list holds the bytes taken from the data-out pipe, which may
    run past list_length up to the end of the last beat.
    """
    data = parameter_list[:list_length]
    result = TrimList()

    descriptor_bytes = max(min(int.from_bytes(data[2:4], "big"), len(data) - 8), 0)
    for offset in range(8, 8 + descriptor_bytes - descriptor_bytes % 16, 16):
        lba = int.from_bytes(data[offset:offset + 8], "big")
        blocks = int.from_bytes(data[offset + 8:offset + 12], "big")
        if blocks and lba + blocks > LBA_LIMIT:
            result.entries = []
            result.ending = Ending("illegal", sense=SENSE_LBA_OUT_OF_RANGE)
            return result
        while blocks:
            step = min(blocks, TRIM_RANGE_MAX)
            result.entries.append((lba, step))
            lba += step
            blocks -= step

    if result.blocks > DSM_BLOCKS_MAX:
        result.entries = []
        result.ending = Ending("invalid_list")
    elif not result.entries:
        result.ending = Ending("completed")
    return result
