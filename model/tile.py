"""Cycle timing of one tile at its ports, as the tile commands describe it."""

from dataclasses import dataclass, field as dataclass_field

from . import sumcheck
from .field import P

CMD_EVAL = 0
CMD_MERGE = 1

LOAD_BUSY = 4           # next load word or command at k + 4
EVAL_RESULT = 7         # ps_ from k + 7 + M
EVAL_WAIT = 8           # wait state from k + 8 + M
FOLD_IDLE = 6           # idle from X + 6 + M


@dataclass
class Drive:
    edge: int
    load: tuple = None          # (table, slot, lanes_log2, eight lanes)
    command: tuple = None       # (op, pairs)
    challenge: int = None


@dataclass
class Check:
    command_edge: int
    first: int
    last: int
    kind: int                   # 1 EVAL, 2 MERGE
    pairs: int
    e0: int
    e2: int
    figure: int = 0


@dataclass
class TileModel:
    entries: int = sumcheck.ENTRIES
    tables: list = dataclass_field(default=None)
    state: str = "idle"
    state_until: int = 0        # first edge of the next state
    next_state: str = "idle"
    pairs: int = 0
    last_edge: int = -1
    drives: list = dataclass_field(default_factory=list)
    checks: list = dataclass_field(default_factory=list)
    open_check: Check = None

    def __post_init__(self):
        # register-file contents after power-up are unknown, so None until written
        if self.tables is None:
            self.tables = [[None] * self.entries, [None] * self.entries]

    def state_at(self, edge):
        if self.state != "idle" and edge >= self.state_until:
            self.state = self.next_state
            if self.state == "wait":
                self.state_until = 1 << 40
        return self.state

    def _close_check(self, edge):
        if self.open_check is not None:
            self.open_check.last = edge
            self.checks.append(self.open_check)
            self.open_check = None

    def sample(self, drive):
        """Apply the inputs sampled at drive.edge. Returns True when the tile acts on them."""
        if drive.edge <= self.last_edge:
            raise ValueError("drive records must be in strictly increasing edge order")
        self.last_edge = drive.edge
        self.drives.append(drive)
        state = self.state_at(drive.edge)
        edge = drive.edge

        if drive.load is not None:
            if state != "idle":
                return False
            table, slot, lanes_log2, lanes = drive.load
            count = 1 << lanes_log2
            if slot + count > self.entries:
                raise ValueError("load runs past the last slot")
            if self.open_check is not None and self.open_check.kind == 2:
                self._close_check(edge)
            for i in range(count):
                if not 0 <= lanes[i] < P:
                    raise ValueError("tile load lanes must be canonical")
                self.tables[table][slot + i] = lanes[i]
            self.state = "load"
            self.state_until = edge + LOAD_BUSY
            self.next_state = "idle"
            return True

        if drive.command is not None:
            op, pairs = drive.command
            if state != "idle" or op not in (CMD_EVAL, CMD_MERGE):
                return False
            self._close_check(edge)
            if op == CMD_MERGE:
                a0, b0 = self.tables[0][0], self.tables[1][0]
                if a0 is None or b0 is None:
                    raise ValueError("MERGE of an unwritten slot")
                self.open_check = Check(edge, edge + 1, None, 2, 0, a0, b0)
                return True
            if not 1 <= pairs <= self.entries // 2:
                raise ValueError(f"pairs {pairs} out of range")
            used = [t[:2 * pairs] for t in self.tables]
            if any(v is None for t in used for v in t):
                raise ValueError("EVAL reads an unwritten slot")
            e0, e2 = sumcheck.evaluate_pass(self.tables[0], self.tables[1], pairs)
            self.open_check = Check(edge, edge + EVAL_RESULT + pairs, None, 1, pairs, e0, e2)
            self.pairs = pairs
            self.state = "evaluation"
            self.state_until = edge + EVAL_WAIT + pairs
            self.next_state = "wait"
            return True

        if drive.challenge is not None:
            if state != "wait":
                return False
            for table in self.tables:
                sumcheck.fold_pass(table, self.pairs, drive.challenge)
            self.state = "fold"
            self.state_until = edge + FOLD_IDLE + self.pairs
            self.next_state = "idle"
            return True

        raise ValueError("drive record with no valid input")

    def finish(self, edge):
        self._close_check(edge)
        return self.checks
