from model import ring
from model.ring import Packet, Ring, TOP_NODE


def test_read_top_registers():
    chain = Ring()
    chain.top.errors = 0x105
    chain.top.jobs = 0x1_0003
    out = chain.transact(Packet(False, False, TOP_NODE, ring.REG_ID, 0xDEAD))
    assert out.done and out.data == 0x5343_0020
    assert chain.transact(Packet(False, False, TOP_NODE, ring.REG_ERRORS, 0)).data == 0x105
    assert chain.transact(Packet(False, False, TOP_NODE, ring.REG_JOBS, 0)).data == 0x0003
    assert chain.transact(Packet(False, False, TOP_NODE, 0x77, 5)).data == 0


def test_write_one_to_clear_and_scratch():
    chain = Ring()
    chain.top.errors = 0x1FF
    out = chain.transact(Packet(True, False, TOP_NODE, ring.REG_ERRORS, 0x011))
    assert out.done and out.data == 0x011
    assert chain.top.errors == 0x1EE
    chain.settle()
    chain.transact(Packet(True, False, TOP_NODE, ring.REG_SCRATCH, 0x1234_5678))
    chain.settle()
    assert chain.transact(Packet(False, False, TOP_NODE, ring.REG_SCRATCH, 0)).data == 0x1234_5678


def test_write_while_crossing_bounces():
    chain = Ring()
    chain.transact(Packet(True, False, TOP_NODE, ring.REG_SCRATCH, 1))
    out = chain.transact(Packet(True, False, TOP_NODE, ring.REG_SCRATCH, 2))
    assert not out.done
    assert chain.top.scratch == 1
    assert chain.top.ringstat == ring.RINGDROP
    bounced = chain.transact(Packet(True, False, TOP_NODE, ring.REG_RINGSTAT, ring.RINGDROP))
    assert not bounced.done
    assert chain.top.ringstat == ring.RINGDROP
    chain.settle()
    chain.transact(Packet(True, False, TOP_NODE, ring.REG_RINGSTAT, ring.RINGDROP))
    assert chain.top.ringstat == 0


def test_tile_registers_and_unknown_nodes():
    chain = Ring()
    chain.tiles[5].state = "wait"
    chain.tiles[5].passes = 0x12345
    assert chain.transact(Packet(False, False, 5, ring.REG_STATUS, 0)).data == 3
    assert chain.transact(Packet(False, False, 5, ring.REG_PASSES, 0)).data == 0x2345
    out = chain.transact(Packet(False, False, 20, 0, 9))
    assert not out.done and out.data == 9
    done = chain.transact(Packet(False, True, 5, ring.REG_STATUS, 9))
    assert done.data == 9                       # already done, so no node touches it
    written = chain.transact(Packet(True, False, 5, ring.REG_STATUS, 9))
    assert written.done and chain.tiles[5].state == "wait"


def test_stream_framing():
    chain = Ring()
    packet = Packet(False, False, TOP_NODE, ring.REG_ID, 0).beats()
    stream = [None] + packet + packet + [None] + packet[:4] + [None]
    out = chain.stream(stream)
    assert len(ring.split_stream(stream)) == 2
    assert out[1 + ring.NODES] == packet[0] | 0x40
    answered = ring.parse_packet(out[1 + ring.NODES:1 + ring.NODES + 6])
    assert answered.done and answered.data == 0x5343_0020
    # the cut packet passes through unchanged
    start = 1 + 12 + 1 + ring.NODES
    assert out[start:start + 4] == packet[:4]


def test_reset_drops_crossings():
    chain = Ring()
    chain.transact(Packet(True, False, TOP_NODE, ring.REG_ERRORS, 1))
    chain.drop_crossings()
    assert chain.top.ringstat == ring.XFERDROP
    chain.in_reset = True
    assert chain.transact(Packet(False, False, TOP_NODE, 0, 0)) is None
