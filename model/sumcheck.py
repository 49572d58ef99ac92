"""Degree-2 product sumcheck: passes, rounds, jobs and the verifier's view."""

from dataclasses import dataclass

from . import field
from .field import P

ENTRIES = 32
TILES = 16
MAX_LOG_SIZE = 9


def log2_exact(value):
    if value <= 0 or value & (value - 1):
        raise ValueError(f"{value} is not a power of two")
    return value.bit_length() - 1


def evaluate_pass(a, b, pairs):
    """Round sums of one tile over pairs 0 to pairs - 1."""
    e0 = 0
    e2 = 0
    for j in range(pairs):
        a0, a1 = a[2 * j], a[2 * j + 1]
        b0, b1 = b[2 * j], b[2 * j + 1]
        e0 = field.add(e0, field.mul(a0, b0))
        e2 = field.add(e2, field.mul(field.sub(a1, a0), field.sub(b1, b0)))
    return e0, e2


def fold_pass(table, pairs, challenge):
    """Fold pairs 0 to pairs - 1 in place, pair j into slot j."""
    for j in range(pairs):
        low, high = table[2 * j], table[2 * j + 1]
        table[j] = field.add(low, field.mul(challenge, field.sub(high, low)))


def job_shape(size):
    tiles = max(1, size // ENTRIES)
    return tiles, size // tiles


@dataclass
class JobResult:
    tiles: int
    per_tile: int
    sums: list          # (e0, e2) per round, summed over the active tiles
    tile_sums: list     # per round, (e0, e2) of each tile
    merged_a: list
    merged_b: list


def run_job(a, b, challenges):
    """Run the local rounds of one job as the tiles do and return sums and merged tables."""
    size = len(a)
    if len(b) != size:
        raise ValueError("tables differ in size")
    tiles, per_tile = job_shape(size)
    rounds = log2_exact(per_tile)
    if len(challenges) != rounds:
        raise ValueError(f"{rounds} challenges needed, {len(challenges)} given")
    tile_a = [[x % P for x in a[t * per_tile:(t + 1) * per_tile]] for t in range(tiles)]
    tile_b = [[x % P for x in b[t * per_tile:(t + 1) * per_tile]] for t in range(tiles)]

    sums = []
    tile_sums = []
    pairs = per_tile // 2
    for challenge in challenges:
        partial = [evaluate_pass(tile_a[t], tile_b[t], pairs) for t in range(tiles)]
        e0 = 0
        e2 = 0
        for tile_e0, tile_e2 in partial:
            e0 = field.add(e0, tile_e0)
            e2 = field.add(e2, tile_e2)
        sums.append((e0, e2))
        tile_sums.append(partial)
        for t in range(tiles):
            fold_pass(tile_a[t], pairs, challenge)
            fold_pass(tile_b[t], pairs, challenge)
        pairs //= 2

    return JobResult(
        tiles=tiles,
        per_tile=per_tile,
        sums=sums,
        tile_sums=tile_sums,
        merged_a=[tile_a[t][0] for t in range(tiles)],
        merged_b=[tile_b[t][0] for t in range(tiles)],
    )


# verifier side

def hypercube_sum(a, b):
    total = 0
    for x, y in zip(a, b):
        total = field.add(total, field.mul(x, y))
    return total


def eq_weight(index, point):
    """Lagrange weight of a hypercube index; point[k] binds index bit k."""
    weight = 1
    for bit, x in enumerate(point):
        if (index >> bit) & 1:
            weight = field.mul(weight, x)
        else:
            weight = field.mul(weight, field.sub(1, x))
    return weight


def multilinear(table, point):
    """Multilinear extension of table at point, index bit k bound by point[k]."""
    if len(table) != 1 << len(point):
        raise ValueError("point does not match the table size")
    total = 0
    for index, value in enumerate(table):
        total = field.add(total, field.mul(value, eq_weight(index, point)))
    return total


def partial_multilinear(table, prefix, x):
    """Table over the remaining high bits after binding the low bits to prefix and then x."""
    bound = len(prefix) + 1
    width = len(table) >> bound
    result = []
    for high in range(width):
        total = 0
        for low in range(1 << bound):
            weight = eq_weight(low, list(prefix) + [x])
            total = field.add(total, field.mul(table[(high << bound) | low], weight))
        result.append(total)
    return result


def round_polynomial(a, b, prefix, x):
    """g_r(x) computed from the full tables, with no folding."""
    left = partial_multilinear(a, prefix, x)
    right = partial_multilinear(b, prefix, x)
    return hypercube_sum(left, right)


def next_claim(claim, e0, e2, challenge):
    """g(c) from g(0), the leading coefficient and g(0) + g(1) = claim."""
    g1 = field.sub(claim, e0)
    e1 = field.sub(field.sub(g1, e0), e2)
    return field.add(e0, field.add(field.mul(e1, challenge), field.mul(e2, field.mul(challenge, challenge))))
