"""The block at the level of link frames, round sums and its registers.

The model keeps no cycle timing. It follows the input records of a scenario in
order and decides every outcome that the interface fixes. Where an outcome
depends on timing that the interface leaves open (a job slot or READ place that
may or may not have been released, or a READ racing a merge), it raises
ScenarioError, so every vector it writes has exactly one correct answer.
"""

from dataclasses import dataclass, field as dataclass_field

from . import field, frames, sumcheck
from .field import P
from .frames import Header, OP_WRITE, OP_READ, OP_RUN, OP_DATA, OP_MERGED

ERR_NONCANON = 0
ERR_HEADER = 1
ERR_OPCODE = 2
ERR_SIZE = 3
ERR_RANGE = 4
ERR_LENGTH = 5
ERR_CONFLICT = 6
ERR_OVERFLOW = 7
ERR_CHALLENGE = 8

ERROR_NAMES = ("NONCANON", "HEADER", "OPCODE", "SIZE", "RANGE", "LENGTH",
               "CONFLICT", "OVERFLOW", "CHALLENGE")

JOB_SLOTS = 2
READ_QUEUE = 4

# A frozen job waits for an answer given this late, and the inputs that rely on
# it must fit in the budget of cycles (gaps plus one per beat).
FREEZE_DELAY = 600
FREEZE_BUDGET = 64

# input record kinds
IN_END = 0
IN_BEAT = 1
IN_SYNC = 2
IN_CHECK = 3
IN_CHALLENGE = 4
IN_READY = 5
IN_RESET = 6

READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2


class ScenarioError(Exception):
    """The scenario relies on an order or timing that the interface leaves free."""


@dataclass
class Answer:
    value: int
    delay: int = 4
    stray: tuple = None         # (delay, tag, data)


@dataclass
class RoundSum:
    tag: int
    round: int
    e0: int
    e2: int
    answer: Answer


@dataclass
class Record:
    kind: int
    gap: int = 0
    last: bool = False
    data: int = 0


@dataclass
class Frame:
    beats: list


@dataclass
class Job:
    tag: int
    address: int
    first: int                  # range, inclusive
    end: int                    # range, exclusive
    result: sumcheck.JobResult
    frame: Frame
    merged_known: bool = False
    blocked: bool = False       # accepted while lko_ready was held low


@dataclass
class ReadRequest:
    first: int
    end: int
    blocked: bool = False


@dataclass
class Block:
    entries: int = sumcheck.ENTRIES
    answer_source: object = None
    buffer: list = dataclass_field(default_factory=lambda: [None] * frames.WORDS)   # None: unknown
    errors: int = 0
    jobs_sent: int = 0
    parse_state: str = "search"
    write_address: int = 0
    write_left: int = 0
    write_words: list = dataclass_field(default_factory=list)
    ready_mode: int = READY_HIGH
    jobs: list = dataclass_field(default_factory=list)      # since the last full sync
    reads: list = dataclass_field(default_factory=list)     # since the last full sync
    frozen: Job = None
    freeze_budget: int = 0
    synced_beats: int = 0
    inputs: list = dataclass_field(default_factory=list)
    rsums: list = dataclass_field(default_factory=list)
    outputs: list = dataclass_field(default_factory=list)

    def __post_init__(self):
        self.max_log_size = (sumcheck.TILES * self.entries).bit_length() - 1

    # errors and bookkeeping

    def _error(self, bit):
        self.errors |= 1 << bit

    def _spend(self, cycles):
        if self.frozen is not None:
            self.freeze_budget -= cycles
            if self.freeze_budget < 0:
                self.frozen = None

    def _unfreeze(self):
        self.frozen = None

    def output_beats(self):
        return sum(len(frame.beats) for frame in self.outputs)

    def _job_unmerged(self, job):
        """True when the job has certainly not written its merge words yet."""
        if self.frozen is None:
            return False
        return self.jobs.index(job) >= self.jobs.index(self.frozen)

    def _job_held(self, job):
        """'yes', 'maybe' or 'no' for whether the job still holds its slot."""
        if job.blocked or self._job_unmerged(job):
            return "yes"
        return "maybe"

    def _flush_merges(self, upto=None):
        for job in self.jobs:
            if job is upto:
                break
            if not job.merged_known:
                job.merged_known = True
                self.outputs.append(job.frame)

    # input records

    def beat(self, data, last, gap=0):
        self.inputs.append(Record(IN_BEAT, gap, last, data))
        self._spend(gap + 1)
        state = self.parse_state

        if state == "drop":
            if last:
                self.parse_state = "header"
            return
        if state == "write":
            self._write_beat(data, last)
            return

        header = frames.unpack_header(data)
        passes = header.marker == frames.MARKER and header.opcode in frames.INPUT_OPCODES
        if state == "search" and not passes:
            if last:
                self.parse_state = "header"
            return
        if not passes:
            self._error(ERR_HEADER if header.marker != frames.MARKER else ERR_OPCODE)
            self.parse_state = "header" if last else "drop"
            return
        self.parse_state = "header"
        failure = self._field_check(header, last)
        if failure is not None:
            self._error(failure)
            self.parse_state = "header" if last else "drop"
            return
        if header.opcode == OP_WRITE:
            self.parse_state = "write"
            self.write_address = header.address
            self.write_left = header.length
            self.write_words = []
        elif header.opcode == OP_READ:
            self._read(header)
        else:
            self._run(header)

    def _field_check(self, header, last):
        opcode = header.opcode
        if opcode == OP_RUN:
            n, g = header.log_size, header.log_group
            if n == 0 or n > self.max_log_size or g > n:
                return ERR_SIZE
            if header.address + 2 * (1 << n) // (1 << g) > frames.WORDS:
                return ERR_RANGE
        else:
            if header.length == 0 or header.address + header.length > frames.WORDS:
                return ERR_RANGE
        if opcode == OP_WRITE and last:
            return ERR_LENGTH
        if opcode != OP_WRITE and not last:
            return ERR_LENGTH
        if opcode == OP_WRITE:
            first, end = header.address, header.address + header.length
            for read in self.reads:
                if first < read.end and read.first < end:
                    raise ScenarioError("WRITE into words that a READ has not yet sent")
            held = set()
            for job in self.jobs:
                if first < job.end and job.first < end:
                    held.add(self._job_held(job))
            if "yes" in held:
                return ERR_CONFLICT
            if "maybe" in held:
                raise ScenarioError("WRITE meets a job that may or may not hold its slot")
        if opcode == OP_READ:
            return self._queue_check([self._read_held(r) for r in self.reads], READ_QUEUE)
        if opcode == OP_RUN:
            return self._queue_check([self._job_held(j) for j in self.jobs], JOB_SLOTS)
        return None

    def _read_held(self, read):
        return "yes" if read.blocked else "maybe"

    def _queue_check(self, holds, places):
        certain = holds.count("yes")
        possible = certain + holds.count("maybe")
        if certain >= places:
            return ERR_OVERFLOW
        if possible >= places:
            raise ScenarioError("queue may or may not be full")
        return None

    def _write_beat(self, data, last):
        if self.write_left > 0:
            address = self.write_address + len(self.write_words)
            self.buffer[address] = data
            self.write_words.append(address)
            self.write_left -= 1
            if last:
                if self.write_left:
                    self._error(ERR_LENGTH)
                self.parse_state = "header"
            return
        # beats past the length
        self._error(ERR_LENGTH)
        self.parse_state = "header" if last else "drop"

    def _read(self, header):
        first, end = header.address, header.address + header.length
        for job in self.jobs:
            if first < job.end and job.first < end:
                raise ScenarioError("READ of a held job range")
        for job in self.jobs:
            if not job.merged_known and not self._job_unmerged(job):
                raise ScenarioError("READ may come before or after a job's merge")
        words = self.buffer[first:end]
        if any(word is None for word in words):
            raise ScenarioError("READ of words that were never written or were lost in a reset")
        reply = Header(OP_DATA, header.tag, header.address, header.length)
        beats = [frames.Beat(reply.pack(), False)] + [frames.Beat(w, False) for w in words]
        beats[-1] = frames.Beat(beats[-1].data, True)
        self.outputs.append(Frame(beats))
        self.reads.append(ReadRequest(first, end, self.ready_mode == READY_LOW))

    def _run(self, header):
        size = 1 << header.log_size
        group = 1 << header.log_group
        span = size // group
        first = header.address
        words = self.buffer[first:first + 2 * span]
        if any(word is None for word in words):
            raise ScenarioError("RUN on words that were never written or were lost in a reset")

        lanes_a = frames.read_table(words[:span], size, group)
        lanes_b = frames.read_table(words[span:], size, group)
        if any(not field.is_canonical(lane) for lane in lanes_a + lanes_b):
            self._error(ERR_NONCANON)
        table_a = [field.reduce(lane) for lane in lanes_a]
        table_b = [field.reduce(lane) for lane in lanes_b]

        tiles, per_tile = sumcheck.job_shape(size)
        rounds = sumcheck.log2_exact(per_tile)
        answers = self.answer_source(header.tag, rounds)
        challenges = []
        for answer in answers:
            if answer.value == P:
                self._error(ERR_NONCANON)
                challenges.append(0)
            elif 0 <= answer.value < P:
                challenges.append(answer.value)
            else:
                raise ValueError("challenge wider than 31 bits")
            if answer.stray is not None:
                stray_tag, stray_data = answer.stray[1], answer.stray[2]
                if stray_tag == header.tag or not 0 <= stray_data < P:
                    raise ValueError("a stray challenge needs another tag and canonical data")
                self._error(ERR_CHALLENGE)
        result = sumcheck.run_job(table_a, table_b, challenges)
        for number, ((e0, e2), answer) in enumerate(zip(result.sums, answers)):
            self.rsums.append(RoundSum(header.tag, number, e0, e2, answer))

        # merge words
        width = (tiles + frames.LANES - 1) // frames.LANES
        merged = (frames.table_words(_pad(result.merged_a, width), frames.LANES)
                  + frames.table_words(_pad(result.merged_b, width), frames.LANES))
        for offset, word in enumerate(merged):
            self.buffer[first + offset] = word
        reply = Header(OP_MERGED, header.tag, header.address, 2 * width,
                       tiles.bit_length() - 1, min(tiles, frames.LANES).bit_length() - 1)
        beats = [frames.Beat(reply.pack(), False)] + [frames.Beat(w, False) for w in merged]
        beats[-1] = frames.Beat(beats[-1].data, True)
        job = Job(header.tag, header.address, first, first + 2 * span, result, Frame(beats),
                  blocked=self.ready_mode == READY_LOW)
        self.jobs.append(job)

    def sync(self, gap=0):
        """Wait for every round sum and output beat so far. All jobs and READs are then done."""
        self._flush_merges()
        self.jobs_sent += len(self.jobs)
        self.jobs = []
        self.reads = []
        self._unfreeze()
        self.synced_beats = self.output_beats()
        counts = (len(self.rsums), self.synced_beats)
        self.inputs.append(Record(IN_SYNC, gap, False, frames.pack_lanes(list(counts))))
        return counts

    def sync_jobs(self, count, gap=0):
        """Wait for the round sums and MERGED frames of the first count pending jobs."""
        if self.reads:
            raise ScenarioError("a partial sync needs no READ pending")
        done = self.jobs[:count]
        self._flush_merges(upto=self.jobs[count] if count < len(self.jobs) else None)
        position = self.outputs.index(done[-1].frame)
        beats = sum(len(frame.beats) for frame in self.outputs[:position + 1])
        later = sum(len(job.result.sums) for job in self.jobs[count:])
        rsums = len(self.rsums) - later
        self.jobs = self.jobs[count:]
        self.jobs_sent += count
        self.synced_beats = beats
        self._unfreeze()
        self.inputs.append(Record(IN_SYNC, gap, False, frames.pack_lanes([rsums, beats])))
        return rsums, beats

    def freeze(self, job_number, round_number, gap=0):
        """Wait for one round sum of a pending job whose answer comes late."""
        job = self.jobs[job_number]
        before = sum(len(j.result.sums) for j in self.jobs[:job_number])
        index = len(self.rsums) - sum(len(j.result.sums) for j in self.jobs) + before + round_number
        rsum = self.rsums[index]
        if rsum.tag != job.tag or rsum.answer.delay < FREEZE_DELAY:
            raise ValueError("a freeze needs a round whose answer is late")
        self._flush_merges(upto=job)
        self.frozen = job
        self.freeze_budget = FREEZE_BUDGET
        # wait only for outputs that had certainly left at the last full sync
        self.inputs.append(Record(IN_SYNC, gap, False, frames.pack_lanes([index + 1, self.synced_beats])))

    def check(self, gap=0):
        self.sync()
        record = self.inputs.pop()
        lanes = frames.unpack_lanes(record.data)[:2] + [self.errors, self.jobs_sent]
        self.inputs.append(Record(IN_CHECK, gap, False, frames.pack_lanes(lanes)))
        self.errors = 0
        return lanes

    def challenge(self, tag, data, gap=0):
        if self.jobs:
            raise ScenarioError("stray challenges are only sent with no job pending")
        if not 0 <= data < P:
            raise ValueError("stray challenge data must be canonical")
        self._spend(gap)
        self._error(ERR_CHALLENGE)
        self.inputs.append(Record(IN_CHALLENGE, gap, False, frames.pack_lanes([tag, data])))

    def ready(self, mode, gap=0):
        if mode == READY_LOW and (self.jobs or self.reads):
            raise ScenarioError("lko_ready is only held low after a full sync")
        if mode != READY_LOW:
            for job in self.jobs:
                job.blocked = False
            for read in self.reads:
                read.blocked = False
        self.ready_mode = mode
        self._unfreeze()
        self.inputs.append(Record(IN_READY, gap, False, frames.pack_lanes([mode])))

    def reset(self, cycles=64, gap=0):
        if self.jobs or self.reads:
            raise ScenarioError("reset only with no job or READ pending")
        if cycles < 64:
            raise ValueError("rst_n must be held low for at least 64 cycles")
        if self.parse_state == "write":
            for address in self.write_words:
                self.buffer[address] = None
        self.parse_state = "search"
        self.errors = 0
        self.jobs_sent = 0
        self.ready_mode = READY_HIGH
        self._unfreeze()
        self.inputs.append(Record(IN_RESET, gap, False, frames.pack_lanes([cycles])))

    def end(self):
        if self.jobs or self.reads:
            raise ScenarioError("a scenario ends with a sync")
        self.inputs.append(Record(IN_END))


def _pad(values, width):
    return list(values) + [0] * (width * frames.LANES - len(values))
