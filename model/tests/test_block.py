from random import Random

import pytest

from model import block as blk, frames, sumcheck
from model.block import Block, Answer, ScenarioError, READY_LOW, READY_HIGH
from model.field import P
from model.frames import Header, OP_WRITE, OP_READ, OP_RUN, OP_DATA, OP_MERGED, MARKER

rng = Random(7)


def bit(number):
    return 1 << number


def fresh(challenges=None):
    source = (lambda tag, rounds: [Answer(c) for c in (challenges or [5] * rounds)][:rounds])
    block = Block(answer_source=source)
    return block


def write(block, address, words, last_on=None):
    block.beat(Header(OP_WRITE, 1, address, len(words)).pack(), False)
    last_on = len(words) - 1 if last_on is None else last_on
    for number, word in enumerate(words):
        block.beat(word, number == last_on)


def read(block, address, length, tag=2):
    block.beat(Header(OP_READ, tag, address, length).pack(), True)


def run(block, address, size, group, tag=3):
    block.beat(Header(OP_RUN, tag, address, 0, size.bit_length() - 1, group.bit_length() - 1).pack(), True)


def words(count):
    """Words of canonical lanes, so that any of them can be loaded by a job."""
    return [frames.pack_lanes([rng.randrange(P) for _ in range(8)]) for _ in range(count)]


def filled():
    block = fresh()
    write(block, 0, words(256))
    block.sync()
    return block


def last_frame_words(block):
    return [beat.data for beat in block.outputs[-1].beats[1:]]


# normal operation

def test_write_read_round_trip():
    block = fresh()
    data = words(5)
    write(block, 10, data)
    read(block, 10, 5, tag=0x99)
    frame = block.outputs[-1]
    header = frames.unpack_header(frame.beats[0].data)
    assert (header.opcode, header.tag, header.address, header.length) == (OP_DATA, 0x99, 10, 5)
    assert header.log_size == 0 and header.log_group == 0 and header.upper == 0
    assert [b.last for b in frame.beats] == [False] * 5 + [True]
    assert last_frame_words(block) == data
    assert block.errors == 0


@pytest.mark.parametrize("size, group", [(2, 1), (2, 2), (8, 4), (16, 8), (32, 2), (64, 8), (512, 8), (128, 1)])
def test_group_size_layout(size, group):
    a = [rng.randrange(P) for _ in range(size)]
    b = [rng.randrange(P) for _ in range(size)]
    # unused lanes hold values that are not canonical and must not be read
    table = frames.table_words(a, group, lambda lane: 0xFFFF_FFFF) + \
        frames.table_words(b, group, lambda lane: 0x8000_0000)
    tiles, per_tile = sumcheck.job_shape(size)
    challenges = [rng.randrange(P) for _ in range(per_tile.bit_length() - 1)]
    block = fresh(challenges)
    write(block, 0, table)
    run(block, 0, size, group, tag=0x44)
    block.sync()
    expected = sumcheck.run_job(a, b, challenges)
    assert [(r.e0, r.e2) for r in block.rsums] == expected.sums
    assert [r.round for r in block.rsums] == list(range(len(challenges)))
    assert block.errors == 0

    frame = block.outputs[-1]
    header = frames.unpack_header(frame.beats[0].data)
    width = (tiles + 7) // 8
    assert (header.opcode, header.tag, header.address, header.length) == (OP_MERGED, 0x44, 0, 2 * width)
    assert header.log_size == tiles.bit_length() - 1
    assert header.log_group == min(tiles, 8).bit_length() - 1
    data = [frames.unpack_lanes(beat.data) for beat in frame.beats[1:]]
    lanes_a = [x for word in data[:width] for x in word]
    lanes_b = [x for word in data[width:] for x in word]
    assert lanes_a == expected.merged_a + [0] * (8 * width - tiles)
    assert lanes_b == expected.merged_b + [0] * (8 * width - tiles)

    # merge words land in the buffer at the job's address
    read(block, 0, 2 * width)
    assert last_frame_words(block) == [beat.data for beat in frame.beats[1:]]


def test_second_job_loads_merged_words():
    block = fresh([7, 8, 9, 10, 11])
    a = [rng.randrange(P) for _ in range(512)]
    b = [rng.randrange(P) for _ in range(512)]
    write(block, 0, frames.table_words(a, 8) + frames.table_words(b, 8))
    run(block, 0, 512, 8, tag=1)
    run(block, 0, 16, 8, tag=2)
    block.sync()
    first = sumcheck.run_job(a, b, [7, 8, 9, 10, 11])
    second = sumcheck.run_job(first.merged_a, first.merged_b, [7, 8, 9, 10])
    assert [(r.e0, r.e2) for r in block.rsums] == first.sums + second.sums
    assert [r.tag for r in block.rsums] == [1] * 5 + [2] * 4
    assert block.jobs_sent == 2


def test_header_fields_not_read():
    block = filled()
    head = Header(OP_READ, 5, 3, 2, log_size=7, log_group=3, upper=rng.getrandbits(160)).pack()
    block.beat(head, True)
    assert block.errors == 0
    assert len(block.outputs[-1].beats) == 3


# header check and search state

def test_search_state_after_reset():
    block = fresh()
    block.beat(words(1)[0], False)
    block.beat(Header(0x07, 1, 0, 1).pack(), False)   # right marker, other opcode: no error in the search
    block.beat(words(1)[0], True)
    assert block.errors == 0
    block.beat(Header(OP_READ, 1, 0, 1, marker=0).pack(), True)
    assert block.errors == bit(blk.ERR_HEADER)


def test_search_takes_a_valid_header():
    block = filled()
    block.reset()
    block.beat(words(1)[0], False)
    read(block, 4, 2)
    assert block.parse_state == "header"
    assert len(block.outputs[-1].beats) == 3


@pytest.mark.parametrize("marker, opcode, error", [
    (0, OP_WRITE, blk.ERR_HEADER), (MARKER ^ 1, OP_READ, blk.ERR_HEADER),
    (MARKER, 0x00, blk.ERR_OPCODE), (MARKER, OP_DATA, blk.ERR_OPCODE),
    (MARKER, OP_MERGED, blk.ERR_OPCODE), (MARKER, 0xFF, blk.ERR_OPCODE),
])
def test_header_errors_drop_through_last(marker, opcode, error):
    block = filled()
    block.beat(Header(opcode, 1, 0, 2, marker=marker).pack(), False)
    # data beats that hold valid headers are dropped with the frame
    block.beat(Header(OP_READ, 1, 0, 1).pack(), False)
    block.beat(Header(OP_READ, 1, 0, 1).pack(), True)
    outputs = len(block.outputs)
    assert block.errors == bit(error)
    read(block, 0, 1)
    assert len(block.outputs) == outputs + 1


@pytest.mark.parametrize("log_size, log_group", [(0, 0), (10, 0), (10, 3), (1, 2), (2, 3), (15, 0)])
def test_size_errors(log_size, log_group):
    block = filled()
    block.beat(Header(OP_RUN, 1, 0, 0, log_size, log_group).pack(), True)
    assert block.errors == bit(blk.ERR_SIZE)
    assert not block.jobs


@pytest.mark.parametrize("head, last", [
    (Header(OP_WRITE, 1, 250, 7), False),
    (Header(OP_WRITE, 1, 0, 0), False),
    (Header(OP_WRITE, 1, 0, 300), False),
    (Header(OP_READ, 1, 0, 0), True),
    (Header(OP_READ, 1, 200, 57), True),
    (Header(OP_RUN, 1, 240, 0, 6, 1), True),
    (Header(OP_RUN, 1, 1, 0, 9, 1), True),
    (Header(OP_READ, 1, 0, 0), False),      # RANGE comes before LENGTH
])
def test_range_errors(head, last):
    block = filled()
    block.beat(head.pack(), last)
    assert block.errors == bit(blk.ERR_RANGE)
    assert block.parse_state == ("header" if last else "drop")


def test_largest_frames_fit():
    block = filled()
    read(block, 0, 256)
    read(block, 255, 1)
    block.sync()
    a = [1] * 512
    write(block, 0, frames.table_words(a, 4) + frames.table_words(a, 4))
    run(block, 0, 512, 4)
    assert block.errors == 0


def test_write_last_early_keeps_words():
    block = filled()
    before = list(block.buffer)
    data = words(2)
    block.beat(Header(OP_WRITE, 1, 8, 6).pack(), False)
    block.beat(data[0], False)
    block.beat(data[1], True)
    assert block.errors == bit(blk.ERR_LENGTH)
    assert block.buffer[8:10] == data
    assert block.buffer[10:14] == before[10:14]
    assert block.parse_state == "header"


def test_write_last_late_drops_extra_words():
    block = filled()
    before = list(block.buffer)
    data = words(5)
    block.beat(Header(OP_WRITE, 1, 8, 2).pack(), False)
    for number, word in enumerate(data):
        block.beat(word, number == 4)
    assert block.errors == bit(blk.ERR_LENGTH)
    assert block.buffer[8:10] == data[:2]
    assert block.buffer[10:13] == before[10:13]
    assert block.parse_state == "header"


@pytest.mark.parametrize("opcode, last", [(OP_WRITE, True), (OP_READ, False), (OP_RUN, False)])
def test_length_on_header(opcode, last):
    block = filled()
    block.beat(Header(opcode, 1, 0, 1, 3, 3).pack(), last)
    assert block.errors == bit(blk.ERR_LENGTH)
    assert not block.jobs
    assert not block.outputs


# slots and queues

def test_conflict_with_held_job():
    block = filled()
    block.ready(READY_LOW)
    run(block, 0, 32, 4)                    # range 0 to 15
    data = words(1)
    write(block, 15, data)
    assert block.errors == bit(blk.ERR_CONFLICT)
    write(block, 16, data)
    assert block.errors == bit(blk.ERR_CONFLICT)
    assert block.buffer[16] == data[0]
    block.ready(READY_HIGH)
    block.sync()
    write(block, 15, data)                  # the slot is free again
    assert block.buffer[15] == data[0]


def test_conflict_needs_a_certain_slot():
    block = filled()
    run(block, 0, 32, 4)
    with pytest.raises(ScenarioError):
        write(block, 15, words(1))


def test_conflict_while_frozen():
    block = Block(answer_source=lambda tag, rounds: [Answer(3, blk.FREEZE_DELAY)] * rounds)
    write(block, 0, words(256))
    block.sync()
    run(block, 0, 64, 8)
    block.freeze(0, 0)
    write(block, 15, words(1))
    assert block.errors == bit(blk.ERR_CONFLICT)
    read(block, 100, 4)                     # DATA goes before the job's MERGED frame
    block.sync()
    kinds = [frames.unpack_header(f.beats[0].data).opcode for f in block.outputs]
    assert kinds[-2:] == [OP_DATA, OP_MERGED]


def test_read_queue_overflow():
    block = filled()
    block.ready(READY_LOW)
    for address in range(5):
        read(block, address, 1)
    assert block.errors == bit(blk.ERR_OVERFLOW)
    assert len(block.outputs) == 4
    block.ready(READY_HIGH)
    block.sync()
    read(block, 0, 1)
    assert len(block.outputs) == 5


def test_job_slots_overflow():
    block = filled()
    block.ready(READY_LOW)
    run(block, 0, 32, 2)
    run(block, 32, 32, 2)
    run(block, 64, 32, 2)
    assert block.errors == bit(blk.ERR_OVERFLOW)
    assert len(block.jobs) == 2


def test_queue_uncertain():
    block = filled()
    run(block, 0, 32, 2)
    run(block, 32, 32, 2)
    with pytest.raises(ScenarioError):
        run(block, 64, 32, 2)
    block = filled()
    for address in range(3):
        read(block, address, 1)
    read(block, 3, 1)       # four places at most are taken, so no doubt yet
    with pytest.raises(ScenarioError):
        read(block, 4, 1)


def test_partial_sync_frees_a_slot():
    block = filled()
    run(block, 0, 32, 2)
    run(block, 32, 32, 2)
    block.sync_jobs(1)
    run(block, 64, 32, 2)
    assert block.errors == 0
    assert len(block.jobs) == 2


def test_read_races():
    block = filled()
    run(block, 0, 32, 2)
    with pytest.raises(ScenarioError):
        read(block, 100, 1)         # before or after the MERGED frame
    block = filled()
    run(block, 0, 32, 2)
    block.sync()
    read(block, 20, 4)
    with pytest.raises(ScenarioError):
        write(block, 22, words(1))  # the READ has not certainly left


# values and challenges

def test_noncanonical_lanes():
    block = filled()
    a = [rng.randrange(P) for _ in range(8)]
    b = [rng.randrange(P) for _ in range(8)]
    table = frames.table_words(a, 8) + frames.table_words(b, 8)
    lanes = frames.unpack_lanes(table[0])
    lanes[0] = P
    lanes[3] = 0x8000_0000 | lanes[3]
    table[0] = frames.pack_lanes(lanes)
    write(block, 0, table)
    run(block, 0, 8, 8)
    assert block.errors == bit(blk.ERR_NONCANON)
    a[0] = 0
    a[3] = (a[3] + 1) % P              # 2^31 is 1 mod p
    expected = sumcheck.run_job(a, b, [5, 5, 5])
    assert [(r.e0, r.e2) for r in block.rsums] == expected.sums
    block.sync()
    write(block, 20, table[:1])
    read(block, 20, 1)
    assert last_frame_words(block) == [table[0]]     # the buffer keeps what was written


def test_challenge_equal_to_p():
    block = fresh([P, 4])
    a = [rng.randrange(P) for _ in range(4)]
    write(block, 0, frames.table_words(a, 4) + frames.table_words(a, 4))
    run(block, 0, 4, 4)
    assert block.errors == bit(blk.ERR_NONCANON)
    assert block.jobs[0].result.merged_a == sumcheck.run_job(a, a, [0, 4]).merged_a


def test_stray_challenges():
    block = filled()
    block.challenge(1, 2)
    assert block.errors == bit(blk.ERR_CHALLENGE)
    block.errors = 0
    block.answer_source = lambda tag, rounds: [Answer(1, 6, stray=(2, tag ^ 1, 3))] * rounds
    run(block, 0, 2, 1)
    assert block.errors == bit(blk.ERR_CHALLENGE)
    with pytest.raises(ScenarioError):
        block.challenge(1, 2)       # a job may be waiting


def test_checks_and_jobs_register():
    block = filled()
    run(block, 0, 8, 8)
    read(block, 0, 300)
    lanes = block.check()
    assert lanes[2] == bit(blk.ERR_RANGE)
    assert lanes[3] == 1
    assert block.errors == 0


def test_reset_clears_and_forgets_cut_frame():
    block = filled()
    run(block, 0, 8, 8)
    block.sync()
    block.beat(Header(OP_WRITE, 1, 40, 4).pack(), False)
    block.beat(words(1)[0], False)
    block.errors = bit(blk.ERR_HEADER)
    block.reset()
    assert block.errors == 0 and block.jobs_sent == 0 and block.parse_state == "search"
    with pytest.raises(ScenarioError):
        read(block, 40, 1)
