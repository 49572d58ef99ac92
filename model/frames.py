"""Link beats, frame headers and buffer words."""

from dataclasses import dataclass

MARKER = 0x5343_5431
OP_WRITE = 0x01
OP_READ = 0x02
OP_RUN = 0x03
OP_DATA = 0x81
OP_MERGED = 0x82
INPUT_OPCODES = (OP_WRITE, OP_READ, OP_RUN)

LANES = 8
WORDS = 256
LANE_MASK = (1 << 32) - 1


def pack_lanes(lanes):
    if len(lanes) > LANES:
        raise ValueError("a word has eight lanes")
    word = 0
    for i, lane in enumerate(lanes):
        if not 0 <= lane <= LANE_MASK:
            raise ValueError(f"lane {lane:#x} is wider than 32 bits")
        word |= lane << (32 * i)
    return word


def unpack_lanes(word):
    return [(word >> (32 * i)) & LANE_MASK for i in range(LANES)]


@dataclass(frozen=True)
class Header:
    opcode: int
    tag: int = 0
    address: int = 0
    length: int = 0
    log_size: int = 0
    log_group: int = 0
    marker: int = MARKER
    reserved: int = 0       # bits 67:65 and 95:74 as one value, placed by pack()
    upper: int = 0          # bits 255:96

    def pack(self):
        word = self.marker & LANE_MASK
        word |= (self.opcode & 0xFF) << 32
        word |= (self.tag & 0xFF) << 40
        word |= (self.address & 0xFF) << 48
        word |= (self.length & 0x1FF) << 56
        word |= (self.reserved & 0x7) << 65
        word |= (self.log_size & 0xF) << 68
        word |= (self.log_group & 0x3) << 72
        word |= ((self.reserved >> 3) & ((1 << 22) - 1)) << 74
        word |= self.upper << 96
        return word


def unpack_header(word):
    return Header(
        marker=word & LANE_MASK,
        opcode=(word >> 32) & 0xFF,
        tag=(word >> 40) & 0xFF,
        address=(word >> 48) & 0xFF,
        length=(word >> 56) & 0x1FF,
        log_size=(word >> 68) & 0xF,
        log_group=(word >> 72) & 0x3,
        reserved=((word >> 65) & 0x7) | (((word >> 74) & ((1 << 22) - 1)) << 3),
        upper=word >> 96,
    )


@dataclass(frozen=True)
class Beat:
    data: int
    last: bool


def table_words(entries, group, fill=None):
    """Words of one table with group lanes used in each word; fill gives the unused lanes."""
    if len(entries) % group:
        raise ValueError("table size is not a multiple of the group size")
    words = []
    for start in range(0, len(entries), group):
        lanes = list(entries[start:start + group])
        for lane in range(group, LANES):
            lanes.append(fill(lane) if fill else 0)
        words.append(pack_lanes(lanes))
    return words


def read_table(words, size, group):
    lanes = []
    for word in words:
        lanes.extend(unpack_lanes(word)[:group])
    return lanes[:size]
