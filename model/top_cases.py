"""Scenarios for the top-level testbench."""

from random import Random

from . import frames, sumcheck
from .block import (Block, Answer, Record, READY_LOW, READY_HIGH, READY_RANDOM, FREEZE_DELAY, IN_READY,
                    IN_SYNC, ScenarioError)
from .field import P
from .frames import Header, OP_WRITE, OP_READ, OP_RUN, MARKER

SPECIAL = (0, 1, P - 1, P - 2)


class Scenario:
    def __init__(self, name, seed, delay=4):
        self.name = name
        self.rng = Random(seed)
        self.delay = delay
        self.plan = None
        self.block = Block(answer_source=self._answers)

    # answers to round sums

    def _answers(self, tag, rounds):
        if self.plan is not None:
            plan, self.plan = self.plan, None
            answers = list(plan)
        else:
            answers = []
        while len(answers) < rounds:
            answers.append(Answer(self.challenge_value(), self.delay))
        return answers[:rounds]

    def challenge_value(self):
        rng = self.rng
        return rng.choice(SPECIAL) if rng.random() < 0.2 else rng.randrange(P)

    # data

    def entries(self, count, style="random"):
        rng = self.rng
        if style == "special":
            return [rng.choice(SPECIAL) for _ in range(count)]
        return [rng.choice(SPECIAL) if rng.random() < 0.1 else rng.randrange(P) for _ in range(count)]

    def junk_lane(self, lane):
        """Unused lanes hold anything, non-canonical values included."""
        return self.rng.choice((0xFFFF_FFFF, 0x8000_0000, P, self.rng.getrandbits(32)))

    def table_words(self, size, group, a=None, b=None, junk=True):
        a = a if a is not None else self.entries(size)
        b = b if b is not None else self.entries(size)
        fill = self.junk_lane if junk else None
        return frames.table_words(a, group, fill) + frames.table_words(b, group, fill), a, b

    # frames

    def header(self, opcode, tag=0, address=0, length=0, log_size=0, log_group=0, **extra):
        return Header(opcode, tag, address, length, log_size, log_group, **extra).pack()

    def junk_upper(self):
        return self.rng.getrandbits(160) if self.rng.random() < 0.5 else 0

    def write(self, address, words, tag=None, gap=0, beat_gaps=False):
        tag = self.rng.randrange(256) if tag is None else tag
        head = self.header(OP_WRITE, tag, address, len(words), upper=self.junk_upper())
        self.block.beat(head, False, gap)
        for number, word in enumerate(words):
            pause = self.rng.choice((0, 0, 0, 1, 3)) if beat_gaps else 0
            self.block.beat(word, number == len(words) - 1, pause)

    def read(self, address, length, tag=None, gap=0):
        tag = self.rng.randrange(256) if tag is None else tag
        self.block.beat(self.header(OP_READ, tag, address, length, upper=self.junk_upper()), True, gap)

    def run(self, address, size, group, tag, answers=None, gap=0):
        self.plan = answers
        head = self.header(OP_RUN, tag, address, self.rng.randrange(512),
                           size.bit_length() - 1, group.bit_length() - 1)
        self.block.beat(head, True, gap)
        self.plan = None

    def load_and_run(self, address, size, group, tag, answers=None, style="random"):
        words, _, _ = self.table_words(size, group, self.entries(size, style), self.entries(size, style))
        self.write(address, words)
        self.run(address, size, group, tag, answers)

    def good_read(self, address=None, length=None):
        """A READ of words written at the start of the scenario, as the frame that must complete."""
        if address is None:
            address, length = self.scratch
        self.read(address, length)

    def setup_scratch(self, address=240, length=16):
        self.scratch = (address, length)
        self.write(address, [self.rng.getrandbits(256) for _ in range(length)])

    # held output

    def hold_output(self):
        """Hold lko_ready low while jobs are pending.

        The model only allows this when every pending job certainly has not
        written its merge words yet, that is, from a freeze on the oldest one.
        None of their MERGED frames can then have started, so each job keeps its
        slot until lko_ready rises again.
        """
        block = self.block
        if block.reads or not all(block._job_unmerged(job) for job in block.jobs):
            raise ScenarioError("lko_ready is held low only while every pending job is frozen")
        for job in block.jobs:
            job.blocked = True
        block.ready_mode = READY_LOW
        block._unfreeze()
        block.inputs.append(Record(IN_READY, 0, False, frames.pack_lanes([READY_LOW])))

    def wait_round_sums(self):
        """Wait for every round sum so far, but only for the output beats of the last full sync."""
        block = self.block
        block.inputs.append(Record(IN_SYNC, 0, False, frames.pack_lanes([len(block.rsums), block.synced_beats])))

    def vectors(self):
        block = self.block
        block.end()
        beats = [beat for frame in block.outputs for beat in frame.beats]
        return block.inputs, block.rsums, beats


def late(rng):
    return Answer(rng.randrange(P), FREEZE_DELAY)


# ordinary operation

def sizes():
    s = Scenario("sizes", 101)
    jobs = [(2, 1, 0), (2, 2, 4), (4, 1, 6), (8, 4, 14), (16, 8, 18), (32, 2, 22),
            (64, 8, 54), (128, 4, 70), (256, 8, 134), (256, 2, 0), (512, 4, 0), (512, 8, 128)]
    tag = 0x20
    for size, group, address in jobs[:-1]:
        s.load_and_run(address, size, group, tag, style="special" if size == 32 else "random")
        s.block.sync()
        width = (max(1, size // sumcheck.ENTRIES) + 7) // 8
        s.read(address, 2 * width)
        s.block.sync()
        tag += 1
    s.block.ready(READY_RANDOM)
    size, group, address = jobs[-1]
    s.load_and_run(address, size, group, tag, answers=[Answer(0, 4), Answer(1, 9), Answer(P - 1, 1)])
    s.block.sync()
    s.read(address, 4)
    s.read(0, 128)
    s.block.check()
    return s


def queued():
    s = Scenario("queued", 102)
    s.setup_scratch(200, 24)

    # two RUNs back to back; the second runs on the merged words of the first
    words, _, _ = s.table_words(512, 8)
    s.write(0, words)
    answers = [Answer(s.challenge_value(), 4, stray=(2, 0x42, 12345)),
               late(s.rng), Answer(7, 4), Answer(s.challenge_value(), 4), Answer(P - 1, 4)]
    s.run(0, 512, 8, 0x41, answers)
    s.run(0, 16, 8, 0x42)

    # WRITE and READ while the first job waits for a late answer
    s.block.freeze(0, 1)
    s.write(224, [s.rng.getrandbits(256) for _ in range(4)])
    s.read(200, 8)
    s.read(224, 4)
    s.block.sync()

    # a full job, then T = 2 and T = 1
    words, _, _ = s.table_words(512, 8)
    s.write(0, words)
    words, _, _ = s.table_words(64, 8)
    s.write(128, words)
    s.run(0, 512, 8, 0x51)
    s.run(128, 64, 8, 0x52)
    s.block.sync_jobs(1)
    words, _, _ = s.table_words(8, 4)
    s.write(160, words)
    s.run(160, 8, 4, 0x53)
    s.block.sync()
    s.read(0, 4)
    s.read(128, 2)
    s.read(160, 2)
    s.block.check()
    return s


def chip(tiles):
    """This block and three or seven model blocks share the challenges of the local rounds."""
    s = Scenario(f"chip_t{tiles}", 110 + tiles)
    size = max(32, tiles * sumcheck.ENTRIES)
    blocks = 8 if tiles == 1 else 4
    group = min(tiles, 8)
    rounds = sumcheck.log2_exact(size // tiles)
    challenges = [s.challenge_value() for _ in range(rounds)]
    local = [(s.entries(size), s.entries(size)) for _ in range(blocks)]

    words, _, _ = s.table_words(size, 8, *local[0])
    s.write(0, words)
    s.run(0, size, 8, 0x60, [Answer(c, 4) for c in challenges])
    s.block.sync()

    merged_a = []
    merged_b = []
    for a, b in local:
        result = sumcheck.run_job(a, b, challenges)
        merged_a += result.merged_a
        merged_b += result.merged_b
    chip_size = len(merged_a)
    words = frames.table_words(merged_a, group) + frames.table_words(merged_b, group)
    base = 2 * size // 8
    s.write(base, words)
    s.run(base, chip_size, group, 0x61)
    s.block.sync()
    s.read(0, 2 * ((tiles + 7) // 8))
    s.block.check()
    return s


def slot_order():
    """A third job takes slot 0 while slot 1 holds the older job, whose MERGED frame is then held."""
    s = Scenario("slot_order", 105)
    jobs = [(0, 32, 2, 0x90), (32, 64, 8, 0x91), (64, 16, 4, 0x92)]
    for address, size, group, _ in jobs:
        words, _, _ = s.table_words(size, group)
        s.write(address, words)

    # the first job ends and frees slot 0 while the second waits for a late answer
    s.run(0, 32, 2, 0x90)
    s.run(32, 64, 8, 0x91, [late(s.rng)])
    s.block.sync_jobs(1)
    s.block.freeze(0, 0)
    s.run(64, 16, 4, 0x92)

    # The newer job must start once the older one has written its merge
    # words, although the older MERGED frame cannot leave. lko_ready rises
    # late enough for the newer job's merge to wait for that frame.
    s.hold_output()
    s.wait_round_sums()
    s.run(80, 16, 4, 0x93)
    s.block.ready(READY_HIGH, gap=100)
    s.block.sync()
    s.read(32, 2)
    s.read(64, 2)
    s.block.check()
    return s


def throughput():
    s = Scenario("throughput", 103, delay=4)
    for address in (0, 128):
        words, _, _ = s.table_words(512, 8, junk=False)
        s.write(address, words)
    s.run(0, 512, 8, 0x71)
    s.run(128, 512, 8, 0x72)
    for tag, address in ((0x73, 0), (0x74, 128)):
        s.block.sync_jobs(1)
        words, _, _ = s.table_words(512, 8, junk=False)
        s.write(address, words)
        s.run(address, 512, 8, tag)
    s.block.sync()
    s.block.check()
    return s


def mixed():
    """Random jobs, writes and reads with gaps between beats and a random lko_ready."""
    s = Scenario("mixed", 104)
    rng = s.rng
    s.write(0, [frames.pack_lanes([rng.randrange(P) for _ in range(8)]) for _ in range(256)],
            beat_gaps=True)
    s.block.sync()
    s.block.ready(READY_RANDOM)
    tag = 0x80
    for _ in range(8):
        jobs = []
        for _ in range(rng.choice((1, 2))):
            log_size = rng.randint(1, 9)
            log_group = rng.randint(0, min(3, log_size))
            span = 2 * (1 << log_size) // (1 << log_group)
            address = rng.randrange(0, 256 - span + 1)
            jobs.append((address, 1 << log_size, 1 << log_group))
        for address, size, group in jobs:
            words, _, _ = s.table_words(size, group)
            s.write(address, words, gap=rng.randint(0, 5), beat_gaps=True)
        for address, size, group in jobs:
            s.run(address, size, group, tag, gap=rng.randint(0, 5))
            tag += 1
        s.block.sync()
        for _ in range(rng.randint(1, 3)):
            address = rng.randrange(256)
            s.read(address, rng.randint(1, min(16, 256 - address)), gap=rng.randint(0, 5))
        s.block.sync()
    s.block.ready(READY_HIGH)
    s.block.check()
    return s


# errors

def bad_frame(s, beats, gap=0):
    for number, (data, last) in enumerate(beats):
        s.block.beat(data, last, gap if number == 0 else 0)


def data_beats(s, count):
    return [(s.rng.getrandbits(256), number == count - 1) for number in range(count)]


def err_header():
    s = Scenario("err_header", 201)
    s.setup_scratch()
    s.block.check()
    for marker in (0, MARKER ^ 1, MARKER ^ 0x8000_0000, 0x5343_5432):
        head = s.header(OP_WRITE, 1, 0, 3, marker=marker)
        bad_frame(s, [(head, False)] + data_beats(s, 3))
        s.good_read()
        s.block.check()
    # a bad header that is its own last beat
    bad_frame(s, [(s.header(OP_READ, 2, 240, 1, marker=0x1234_5678), True)])
    s.good_read()
    s.block.check()
    return s


def err_opcode():
    s = Scenario("err_opcode", 202)
    s.setup_scratch()
    s.block.check()
    for opcode, count in ((0x00, 2), (0x04, 1), (0x81, 4), (0x82, 3), (0xFF, 0), (0x83, 2)):
        head = s.header(opcode, 3, 240, 2)
        bad_frame(s, [(head, count == 0)] + data_beats(s, count))
        s.good_read()
        s.block.check()
    return s


def err_size():
    s = Scenario("err_size", 203)
    s.setup_scratch()
    words, _, _ = s.table_words(8, 8)
    s.write(0, words)
    s.block.check()
    for log_size, log_group in ((0, 0), (10, 0), (10, 3), (1, 2), (2, 3), (15, 3)):
        head = s.header(OP_RUN, 5, 0, 0, log_size, log_group)
        s.block.beat(head, True)
        s.run(0, 8, 8, 0x30)
        s.block.sync()
        s.good_read()
        s.block.check()
    return s


def err_range():
    s = Scenario("err_range", 204)
    s.write(0, [s.rng.getrandbits(256) for _ in range(256)])
    s.scratch = (240, 16)
    s.block.check()
    cases = [
        [(s.header(OP_WRITE, 6, 250, 7), False)] + data_beats(s, 7),
        [(s.header(OP_WRITE, 6, 0, 0), False)] + data_beats(s, 2),
        [(s.header(OP_WRITE, 6, 0, 300), False)] + data_beats(s, 3),
        [(s.header(OP_READ, 6, 0, 0), True)],
        [(s.header(OP_READ, 6, 200, 57), True)],
        [(s.header(OP_READ, 6, 255, 2), True)],
        [(s.header(OP_RUN, 6, 240, 0, 6, 1), True)],
        [(s.header(OP_RUN, 6, 1, 0, 9, 1), True)],
        # RANGE is checked before LENGTH, so this sets RANGE alone
        [(s.header(OP_READ, 6, 0, 0), False)] + data_beats(s, 2),
    ]
    for beats in cases:
        bad_frame(s, beats)
        s.good_read()
        s.block.check()
    # the largest frames that fit
    s.read(0, 256)
    s.block.sync()
    s.good_read(255, 1)
    s.block.check()
    return s


def err_length():
    s = Scenario("err_length", 205)
    s.setup_scratch()
    s.write(0, [s.rng.getrandbits(256) for _ in range(16)])
    s.block.check()
    # last early: the words so far stay written
    head = s.header(OP_WRITE, 7, 0, 6)
    bad_frame(s, [(head, False)] + data_beats(s, 2))
    s.read(0, 8)
    s.block.check()
    # last late: the words past the length are dropped
    head = s.header(OP_WRITE, 7, 8, 2)
    bad_frame(s, [(head, False)] + data_beats(s, 5))
    s.read(8, 8)
    s.block.check()
    # last on a WRITE header
    bad_frame(s, [(s.header(OP_WRITE, 7, 0, 1), True)])
    s.good_read()
    s.block.check()
    # no last on READ and RUN headers
    bad_frame(s, [(s.header(OP_READ, 7, 0, 4), False)] + data_beats(s, 2))
    s.good_read()
    s.block.check()
    words, _, _ = s.table_words(4, 2)
    s.write(32, words)
    bad_frame(s, [(s.header(OP_RUN, 7, 32, 0, 2, 1), False)] + data_beats(s, 1))
    s.run(32, 4, 2, 0x31)
    s.block.sync()
    s.good_read()
    s.block.check()
    # last one beat late: the one word past the length is the frame's last
    # beat, so the next beat is a header again
    head = s.header(OP_WRITE, 7, 12, 3)
    bad_frame(s, [(head, False)] + data_beats(s, 4))
    s.read(12, 4)
    s.block.check()
    return s


def err_conflict():
    s = Scenario("err_conflict", 206)
    s.setup_scratch()
    words, _, _ = s.table_words(32, 4)
    s.write(0, words)
    s.write(16, [s.rng.getrandbits(256) for _ in range(4)])
    s.block.check()

    # job slot held because its MERGED frame cannot leave
    s.block.ready(READY_LOW)
    s.run(0, 32, 4, 0x35)
    s.write(15, [s.rng.getrandbits(256)])
    s.write(10, [s.rng.getrandbits(256) for _ in range(10)])
    s.write(16, [s.rng.getrandbits(256) for _ in range(2)])
    s.block.ready(READY_HIGH)
    s.block.sync()
    s.read(0, 20)
    s.block.check()

    # job slot held because the job waits for a late answer
    words, _, _ = s.table_words(64, 8)
    s.write(32, words)
    s.run(32, 64, 8, 0x36, [late(s.rng)])
    s.block.freeze(0, 0)
    s.write(47, [s.rng.getrandbits(256)] * 2)
    s.write(48, [s.rng.getrandbits(256)])
    s.block.sync()
    s.read(32, 17)
    s.block.check()
    return s


def err_overflow():
    s = Scenario("err_overflow", 207)
    s.setup_scratch()
    s.write(0, [s.rng.getrandbits(256) for _ in range(8)])
    s.block.check()

    s.block.ready(READY_LOW)
    for address in range(5):
        s.read(address, 2)
    s.block.ready(READY_RANDOM)
    s.block.sync()
    s.block.ready(READY_HIGH)
    s.good_read()
    s.block.check()

    for address in (64, 96):
        words, _, _ = s.table_words(32, 2)
        s.write(address, words)
    s.block.ready(READY_LOW)
    s.run(64, 32, 2, 0x37)
    s.run(96, 32, 2, 0x38)
    s.run(64, 32, 2, 0x39)
    s.block.ready(READY_HIGH)
    s.block.sync()
    s.good_read()
    s.block.check()
    return s


def err_challenge():
    s = Scenario("err_challenge", 208)
    s.setup_scratch()
    s.block.check()
    s.block.challenge(0x00, 5, gap=20)
    s.good_read()
    s.block.check()

    words, _, _ = s.table_words(16, 8)
    s.write(0, words)
    s.run(0, 16, 8, 0x3A)
    s.block.sync()
    s.block.challenge(0x3A, 9, gap=20)
    s.good_read()
    s.block.check()

    answers = [Answer(s.challenge_value(), 6, stray=(3, 0x3C, 77)), Answer(s.challenge_value(), 4),
               Answer(s.challenge_value(), 12, stray=(1, 0x00, 0)), Answer(s.challenge_value(), 4)]
    s.run(0, 16, 8, 0x3B, answers)
    s.block.sync()
    s.good_read()
    s.block.check()
    return s


def err_noncanon():
    s = Scenario("err_noncanon", 209)
    s.setup_scratch()
    s.block.check()
    a = s.entries(16)
    b = s.entries(16)
    words = frames.table_words(a, 4) + frames.table_words(b, 4)
    lanes = [frames.unpack_lanes(w) for w in words]
    lanes[0][1] = P
    lanes[2][3] = 0xFFFF_FFFF
    lanes[5][0] = 0x8000_0000 | a[0]
    lanes[7][2] = 0x8000_0000
    s.write(0, [frames.pack_lanes(lane) for lane in lanes])
    s.run(0, 16, 4, 0x3D)
    s.block.sync()
    s.read(2, 6)
    s.block.check()

    words, _, _ = s.table_words(8, 8, junk=False)
    s.write(16, words)
    s.run(16, 8, 8, 0x3E, [Answer(s.challenge_value(), 4), Answer(P, 4), Answer(3, 4)])
    s.block.sync()
    s.good_read()
    s.block.check()
    return s


def search():
    s = Scenario("search", 210)
    # after reset nothing is taken until a beat passes the header check
    for data, last in data_beats(s, 3):
        s.block.beat(data, False)
    s.block.beat(s.header(0x05, 1, 0, 1), False)
    s.block.beat(s.rng.getrandbits(256), True)
    # the search has ended, so a bad marker now counts
    s.block.beat(s.header(OP_READ, 1, 0, 1, marker=0x0BAD_0BAD), True)
    s.setup_scratch()
    s.block.check()

    # a WRITE cut by the reset; the rest of it arrives afterwards
    head = s.header(OP_WRITE, 9, 100, 12)
    s.block.beat(head, False)
    for data, last in data_beats(s, 5):
        s.block.beat(data, False)
    s.block.reset(64)
    for data, last in data_beats(s, 6):
        s.block.beat(data, last)
    s.good_read()
    s.block.check()

    # a cut frame whose later data beat looks like a READ header
    s.write(0, [s.rng.getrandbits(256) for _ in range(8)])
    s.block.sync()
    s.block.beat(s.header(OP_WRITE, 9, 100, 12), False)
    s.block.beat(s.rng.getrandbits(256), False)
    s.block.reset(80)
    s.block.beat(s.rng.getrandbits(256), False)
    s.block.beat(s.header(OP_READ, 0x77, 0, 8), True)
    s.block.beat(s.header(OP_READ, 0x78, 4, 2), False)
    s.block.beat(s.rng.getrandbits(256), True)
    s.good_read()
    s.block.check()

    # a reset between frames, then a job
    s.block.reset(64)
    words, _, _ = s.table_words(32, 8)
    s.write(16, words)
    s.run(16, 32, 8, 0x3F)
    s.block.sync()
    s.good_read()
    s.block.check()

    # after a reset, a header that passes the search but fails a field check
    # as its own last beat ends the search: a bad marker after it counts
    s.block.reset(64)
    bad_frame(s, [(s.header(OP_READ, 0x79, 0, 0), True)])
    bad_frame(s, [(s.header(OP_READ, 0x7A, 0, 1, marker=0x0BAD_0BAD), True)])
    s.good_read()
    s.block.check()

    # after a reset, a READ header that the search takes and serves ends the
    # search: a bad marker after it counts
    s.block.reset(64)
    s.read(0, 1)
    bad_frame(s, [(s.header(OP_READ, 0x7B, 0, 1, marker=0x0BAD_0BAD), True)])
    s.good_read()
    s.block.check()
    return s


SCENARIOS = [sizes, queued, slot_order, lambda: chip(1), lambda: chip(2), lambda: chip(4), lambda: chip(16),
             throughput, mixed, err_header, err_opcode, err_size, err_range, err_length, err_conflict,
             err_overflow, err_challenge, err_noncanon, search]
