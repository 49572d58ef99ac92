"""Register ring at the level of packets and register accesses."""

from dataclasses import dataclass, field as dataclass_field

from . import sumcheck

PACKET_BEATS = 6
TOP_NODE = 16
NODE_DELAY = 1
NODES = TOP_NODE + 1

REG_ID = 0x00
REG_ERRORS = 0x01
REG_JOBS = 0x02
REG_SCRATCH = 0x03
REG_RINGSTAT = 0x04
REG_STATUS = 0x00
REG_PASSES = 0x01

RINGDROP = 1 << 0
XFERDROP = 1 << 1

TILE_STATES = {"idle": 0, "load": 1, "evaluation": 2, "wait": 3, "fold": 4}


@dataclass(frozen=True)
class Packet:
    write: bool
    done: bool
    node: int
    address: int
    data: int

    def beats(self):
        head = (int(self.write) << 7) | (int(self.done) << 6) | (self.node & 0x1F)
        return [head, self.address & 0xFF] + [(self.data >> (8 * i)) & 0xFF for i in range(4)]


def parse_packet(beats):
    head = beats[0]
    data = 0
    for i in range(4):
        data |= beats[2 + i] << (8 * i)
    return Packet(bool(head & 0x80), bool(head & 0x40), head & 0x1F, beats[1], data)


def split_stream(stream):
    """Packets in a per-cycle stream of bytes (None where valid is low); cut packets are left out."""
    packets = []
    run = []
    for beat in list(stream) + [None]:
        if beat is None:
            run = []
            continue
        run.append(beat)
        if len(run) == PACKET_BEATS:
            packets.append(run)
            run = []
    return packets


@dataclass
class TopRegisters:
    entries: int = sumcheck.ENTRIES
    errors: int = 0
    jobs: int = 0
    scratch: int = 0
    ringstat: int = 0

    def read(self, address):
        values = {
            REG_ID: 0x5343_0000 + self.entries,
            REG_ERRORS: self.errors,
            REG_JOBS: self.jobs & 0xFFFF,
            REG_SCRATCH: self.scratch,
            REG_RINGSTAT: self.ringstat,
        }
        return values.get(address, 0)

    def write(self, address, data):
        if address == REG_ERRORS:
            self.errors &= ~data
        elif address == REG_SCRATCH:
            self.scratch = data & 0xFFFF_FFFF
        elif address == REG_RINGSTAT:
            self.ringstat &= ~data

    def crosses(self, address):
        return address in (REG_ERRORS, REG_SCRATCH)


@dataclass
class TileRegisters:
    state: str = "idle"
    passes: int = 0
    ringstat: int = 0

    def read(self, address):
        values = {
            REG_STATUS: TILE_STATES[self.state],
            REG_PASSES: self.passes & 0xFFFF,
            REG_RINGSTAT: self.ringstat,
        }
        return values.get(address, 0)

    def write(self, address, data):
        if address == REG_RINGSTAT:
            self.ringstat &= ~data

    def crosses(self, address):
        return False


@dataclass
class Ring:
    """Nodes in chain order: the top's node first, then tiles 0 to 15."""

    top: TopRegisters = dataclass_field(default_factory=TopRegisters)
    tiles: list = dataclass_field(default_factory=lambda: [TileRegisters() for _ in range(sumcheck.TILES)])
    crossing: set = dataclass_field(default_factory=set)     # nodes with a write in flight
    in_reset: bool = False

    def node(self, number):
        return self.top if number == TOP_NODE else self.tiles[number]

    def chain(self):
        return [TOP_NODE] + list(range(sumcheck.TILES))

    def transact(self, packet):
        """The packet as it leaves ring_out."""
        if self.in_reset:
            return None
        for number in self.chain():
            if packet.done or packet.node != number:
                continue
            registers = self.node(number)
            if packet.write:
                # A node takes one crossing write at a time. It decides on beat 0,
                # before the address, so every write bounces while one crosses.
                if number in self.crossing:
                    registers.ringstat |= RINGDROP
                    continue
                if registers.crosses(packet.address):
                    self.crossing.add(number)
                registers.write(packet.address, packet.data)
                packet = Packet(True, True, packet.node, packet.address, packet.data)
            else:
                packet = Packet(False, True, packet.node, packet.address, registers.read(packet.address))
        return packet

    def settle(self):
        """Every crossing write has been applied and acknowledged."""
        self.crossing.clear()

    def drop_crossings(self):
        """A reset of either domain drops the writes in flight."""
        for number in self.crossing:
            self.node(number).ringstat |= XFERDROP
        self.crossing.clear()

    def stream(self, beats):
        """Per-cycle output bytes for per-cycle input bytes, delayed by one cycle a node."""
        out = [None] * (len(beats) + NODES * NODE_DELAY)
        position = 0
        run = []
        for cycle, beat in enumerate(list(beats) + [None]):
            if beat is None:
                for offset, value in enumerate(run):
                    out[position + offset + NODES] = value
                run = []
                continue
            if not run:
                position = cycle
            run.append(beat)
            if len(run) == PACKET_BEATS:
                result = self.transact(parse_packet(run))
                for offset, value in enumerate(result.beats()):
                    out[position + offset + NODES] = value
                run = []
                position = cycle + 1
        return out
