"""Drive and check lists for the tile testbench."""

from random import Random

from .field import P
from .tile import TileModel, Drive, CMD_EVAL, CMD_MERGE, LOAD_BUSY, EVAL_WAIT, FOLD_IDLE

FIRST_EDGE = 16
SPECIAL = (0, 1, P - 1, P - 2)


class TileScript:
    def __init__(self, seed):
        self.rng = Random(seed)
        self.tile = TileModel()
        self.edge = FIRST_EDGE

    def drive(self, drive, accepted=True):
        if self.tile.sample(drive) != accepted:
            raise AssertionError(f"edge {drive.edge}: tile {'ignored' if accepted else 'took'} {drive}")

    def gap(self, busy):
        """Extra idle edges: mostly none, so that inputs come at the earliest edge."""
        return 0 if busy or self.rng.random() < 0.6 else self.rng.randint(1, 6)

    def values(self, count, style):
        rng = self.rng
        if style == "zero":
            return [0] * count
        if style == "top":
            return [P - 1] * count
        if style == "special":
            return [rng.choice(SPECIAL) for _ in range(count)]
        return [rng.choice(SPECIAL) if rng.random() < 0.15 else rng.randrange(P) for _ in range(count)]

    def stray_command(self, edge):
        op = self.rng.choice((CMD_EVAL, CMD_MERGE, 2, 3))
        self.drive(Drive(edge, command=(op, self.rng.randint(1, 16))), accepted=False)

    def stray_load(self, edge):
        lanes = [self.rng.randrange(P) for _ in range(8)]
        self.drive(Drive(edge, load=(self.rng.randint(0, 1), 0, 3, lanes)), accepted=False)

    def stray_challenge(self, edge):
        self.drive(Drive(edge, challenge=self.rng.randrange(P)), accepted=False)

    def load(self, table, first, values, lanes_log2, strays=False, busy=False):
        count = 1 << lanes_log2
        for start in range(0, len(values), count):
            lanes = values[start:start + count]
            lanes += [self.rng.randrange(P) for _ in range(8 - count)]
            k = self.edge
            self.drive(Drive(k, load=(table, first + start, lanes_log2, lanes)))
            # the load state lasts only while writes are pending, so only an
            # eight-lane word is certainly still loading at k + 2
            if strays and lanes_log2 == 3 and self.rng.random() < 0.5:
                self.stray_command(k + 2)
            self.edge = k + LOAD_BUSY + self.gap(busy)

    def idle_extras(self):
        """Ignored inputs while idle: a challenge, or a command with an unused opcode."""
        if self.rng.random() < 0.5:
            return
        self.edge += 2
        if self.rng.random() < 0.5:
            self.stray_challenge(self.edge)
        else:
            self.drive(Drive(self.edge, command=(self.rng.choice((2, 3)), self.rng.randint(1, 16))),
                       accepted=False)
        self.edge += 2

    def round(self, pairs, challenge, strays=False, busy=False):
        k = self.edge
        self.drive(Drive(k, command=(CMD_EVAL, pairs)))
        if strays and self.rng.random() < 0.5:
            self.stray_load(k + 3) if self.rng.random() < 0.5 else self.stray_command(k + 3)
        wait_first = k + EVAL_WAIT + pairs
        extra = self.gap(busy)
        if strays and extra < 4 and self.rng.random() < 0.5:
            extra = 4
        x = wait_first + extra
        if strays and extra >= 4:
            if self.rng.random() < 0.5:
                self.stray_command(x - 2)
            else:
                self.stray_load(x - 2)
        self.drive(Drive(x, challenge=challenge))
        if strays and self.rng.random() < 0.5:
            self.stray_challenge(x + 2 + self.rng.randint(0, pairs - 1))
        self.edge = x + FOLD_IDLE + pairs + self.gap(busy)

    def merge(self, busy=False):
        k = self.edge
        self.drive(Drive(k, command=(CMD_MERGE, 0)))
        self.edge = k + 1 + self.gap(busy)

    def job(self, per_tile, style="random", strays=False, busy=False, challenges=None):
        a = self.values(per_tile, style)
        b = self.values(per_tile, style)
        for table, values in ((0, a), (1, b)):
            lanes_log2 = self.rng.randint(0, min(3, per_tile.bit_length() - 1))
            self.load(table, 0, values, lanes_log2, strays, busy)
        if not busy:
            self.idle_extras()
        pairs = per_tile // 2
        number = 0
        while pairs:
            if challenges is not None:
                challenge = challenges[number]
            else:
                challenge = self.rng.choice(SPECIAL) if self.rng.random() < 0.3 else self.rng.randrange(P)
            self.round(pairs, challenge, strays, busy)
            pairs //= 2
            number += 1
        self.merge(busy)
        return a, b

    def free_rounds(self):
        """Rounds with every M from 1 to 16 on a full register file."""
        order = list(range(1, 17))
        self.rng.shuffle(order)
        for pairs in order:
            self.round(pairs, self.rng.randrange(P), strays=True)
            if self.rng.random() < 0.3:
                self.merge()

    def finish(self):
        end = self.edge + 16
        checks = self.tile.finish(end)
        for figure, pairs in ((1, 16), (2, 1)):
            check = next(c for c in checks if c.kind == 1 and c.pairs == pairs)
            check.figure = figure
        return self.tile.drives, checks


def tile_cases(seed=20):
    script = TileScript(seed)

    # the figure passes first, back to back
    script.job(32, busy=True)

    # every size with random data and extreme values
    for per_tile in (2, 4, 8, 16, 32):
        for style in ("random", "special"):
            script.job(per_tile, style=style)
    script.job(32, style="top")
    script.job(32, style="zero")
    script.job(4, style="top")

    # ignored inputs in every state
    for per_tile in (2, 8, 32, 32, 16):
        script.job(per_tile, strays=True)

    # partial loads over an older table
    script.job(32)
    values = script.values(8, "random")
    script.load(0, 8, values, 3)
    script.load(1, 16, script.values(4, "special"), 2)
    script.merge()
    script.free_rounds()

    # tight timing again after the stray inputs
    script.job(16, busy=True)
    script.job(2, busy=True)
    script.job(32, busy=True, challenges=[0, 1, P - 1, 0, 1])
    return script.finish()
