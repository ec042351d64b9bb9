# Cells, beats and configuration words

from dataclasses import dataclass

PORTS = 4
BEAT_BITS = 256
BEAT_MASK = (1 << BEAT_BITS) - 1
SIDE_MASK = 0xFFFF_FFFF
CONFIG_BIT = 0x4

# Register map
REG_ID = 0x0000
REG_WINDOW = 0x0001
REG_QUEUE_LIMIT = 0x0002
REG_STATUS = 0x0003
REG_INJECT = 0x0004
REG_CORRECTED = 0x0010
REG_UNCORRECTED = 0x0014
REG_FATAL = 0x0018
REG_PARITY = 0x001C
REG_FRAMING = 0x0020
REG_CELLS_IN = 0x0024
REG_CELLS_OUT = 0x0028
SLICE_ID = 0x4C42_5331

# Opcodes and status
OP_READ = 0x01
OP_WRITE = 0x02
STATUS_DONE = 0
STATUS_BAD_ADDRESS = 1
STATUS_BAD_VALUE = 2
STATUS_READ_ONLY = 3
STATUS_BAD_OPCODE = 4


@dataclass
class Beat:
    last: int
    data: int
    side: int
    time: int = 0


@dataclass
class EgressCell:
    port: int
    data: int
    side: int
    err: int
    config: int
    first_cycle: int
    last_cycle: int
    source: int = -1
    index: int = -1


@dataclass
class Response:
    opcode: int
    tag: int
    address: int
    value: int
    status: int
    cycle: int = -1


def cell_beats(data, side, time=0, gap=0):
    """Return the two beats of a cell, the second offered gap cycles after the first may be."""
    first = Beat(0, data & BEAT_MASK, side & SIDE_MASK, time)
    second = Beat(1, (data >> BEAT_BITS) & BEAT_MASK, side & SIDE_MASK, time + gap)
    return [first, second]


def request_data(opcode, tag, address, value=0):
    return (opcode & 0xFF) | (tag & 0xFF) << 8 | (address & 0xFFFF) << 16 | (value & SIDE_MASK) << 32


def request_beats(opcode, tag, address, value=0, time=0):
    return cell_beats(request_data(opcode, tag, address, value), CONFIG_BIT, time)


def response_data(opcode, tag, address, value, status):
    return (opcode & 0xFF) | (tag & 0xFF) << 8 | (address & 0xFFFF) << 16 | (value & SIDE_MASK) << 32 | (status & 0xFF) << 64


def decode_response(cell):
    data = cell.data
    return Response(
        opcode=data & 0xFF,
        tag=(data >> 8) & 0xFF,
        address=(data >> 16) & 0xFFFF,
        value=(data >> 32) & SIDE_MASK,
        status=(data >> 64) & 0xFF,
        cycle=cell.last_cycle,
    )


def inject_value(place, number, word, bit=0, double=False, arm=True):
    """Build an INJECT register value; place is 'tile' or 'reorder'."""
    value = int(arm) | int(double) << 1 | (1 if place == "reorder" else 0) << 2
    return value | (number & 3) << 3 | (word & 0xF) << 8 | (bit & 0x7F) << 16
