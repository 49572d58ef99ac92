from random import Random

import pytest

from model import sumcheck
from model.field import P
from model.tile import TileModel, Drive, CMD_EVAL, CMD_MERGE
from model.tile_cases import tile_cases

rng = Random(3)


def loaded(per_tile=32):
    tile = TileModel()
    a = [rng.randrange(P) for _ in range(per_tile)]
    b = [rng.randrange(P) for _ in range(per_tile)]
    edge = 16
    for table, values in ((0, a), (1, b)):
        for start in range(0, per_tile, 8):
            lanes = values[start:start + 8] + [0] * (8 - len(values[start:start + 8]))
            count = min(8, per_tile)
            assert tile.sample(Drive(edge, load=(table, start, count.bit_length() - 1, lanes)))
            edge += 4
    return tile, a, b, edge


def test_eval_timing_and_values():
    tile, a, b, k = loaded()
    assert not tile.sample(Drive(k - 2, command=(CMD_EVAL, 16)))       # still loading
    assert tile.sample(Drive(k, command=(CMD_EVAL, 16)))
    assert not tile.sample(Drive(k + 7 + 16, challenge=1))             # still evaluating
    assert tile.sample(Drive(k + 8 + 16, challenge=9))
    x = k + 24
    assert not tile.sample(Drive(x + 5 + 16, command=(CMD_EVAL, 8)))   # still folding
    assert tile.sample(Drive(x + 6 + 16, command=(CMD_EVAL, 8)))
    checks = tile.finish(x + 100)
    first = checks[0]
    assert (first.first, first.last) == (k + 23, x + 22)
    assert (first.e0, first.e2) == sumcheck.evaluate_pass(a, b, 16)
    sumcheck.fold_pass(a, 16, 9)
    sumcheck.fold_pass(b, 16, 9)
    assert (checks[1].e0, checks[1].e2) == sumcheck.evaluate_pass(a, b, 8)


def test_merge_and_ignored_inputs():
    tile, a, b, k = loaded(8)
    assert not tile.sample(Drive(k, challenge=3))                      # idle
    assert not tile.sample(Drive(k + 1, command=(2, 1)))              # unused opcode
    assert tile.sample(Drive(k + 2, command=(CMD_MERGE, 0)))
    assert tile.sample(Drive(k + 3, command=(CMD_EVAL, 4)))
    assert not tile.sample(Drive(k + 6, load=(0, 0, 3, [0] * 8)))     # evaluating
    assert not tile.sample(Drive(k + 20, command=(CMD_EVAL, 4)))      # waiting
    checks = tile.finish(k + 40)
    assert (checks[0].kind, checks[0].e0, checks[0].e2) == (2, a[0], b[0])
    assert (checks[0].first, checks[0].last) == (k + 3, k + 3)


def test_load_lanes_beyond_count_are_not_written():
    tile = TileModel()
    lanes = list(range(1, 9))
    tile.sample(Drive(16, load=(1, 4, 1, lanes)))
    assert tile.tables[1][4:6] == [1, 2]
    assert tile.tables[1][6] is None
    with pytest.raises(ValueError):
        tile.sample(Drive(20, load=(0, 31, 1, lanes)))


def test_generated_cases():
    drives, checks = tile_cases()
    edges = [d.edge for d in drives]
    assert edges == sorted(set(edges))
    assert {c.pairs for c in checks if c.kind == 1} == set(range(1, 17))
    assert [c.figure for c in checks if c.figure] in ([1, 2], [2, 1])
    long_pass = next(c for c in checks if c.figure == 1)
    short_pass = next(c for c in checks if c.figure == 2)
    cycles = ((long_pass.first - long_pass.command_edge) - (short_pass.first - short_pass.command_edge)) \
        / (long_pass.pairs - short_pass.pairs)
    assert cycles == 1.0
    for check in checks:
        assert check.first <= check.last
    sizes = {d.load[2] for d in drives if d.load}
    assert sizes == {0, 1, 2, 3}


def test_run_ends_after_last_drive():
    drives, checks = tile_cases()
    assert checks[-1].last > drives[-1].edge
    assert drives[0].edge >= 16
