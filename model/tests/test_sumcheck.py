from random import Random

import pytest

from model import field, sumcheck
from model.field import P


def random_tables(rng, size, special=False):
    pick = (lambda: rng.choice((0, 1, P - 1))) if special else (lambda: rng.randrange(P))
    return [pick() for _ in range(size)], [pick() for _ in range(size)]


def check_rounds(a, b, challenges, sums):
    """Each round's g(0) + g(1) equals the claim, and e0, e2 match g computed from the tables."""
    claim = sumcheck.hypercube_sum(a, b)
    prefix = []
    for (e0, e2), challenge in zip(sums, challenges):
        g0 = sumcheck.round_polynomial(a, b, prefix, 0)
        g1 = sumcheck.round_polynomial(a, b, prefix, 1)
        g2 = sumcheck.round_polynomial(a, b, prefix, 2)
        assert field.add(g0, g1) == claim
        assert e0 == g0
        assert e2 == field.mul(field.sub(field.add(g2, g0), field.mul(2, g1)), field.inverse(2))
        claim = sumcheck.next_claim(claim, e0, e2, challenge)
        prefix.append(challenge)
        assert claim == sumcheck.round_polynomial(a, b, prefix[:-1], challenge)
    return claim, prefix


@pytest.mark.parametrize("size", [2, 4, 8, 16, 32])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_single_tile_job(size, seed):
    rng = Random(size * 10 + seed)
    a, b = random_tables(rng, size, special=seed == 3)
    challenges = [rng.randrange(P) for _ in range(size.bit_length() - 1)]
    result = sumcheck.run_job(a, b, challenges)
    assert result.tiles == 1
    claim, point = check_rounds(a, b, challenges, result.sums)

    # the final pair is the multilinear extension at the challenge point, bit 0 first
    final_a, final_b = result.merged_a[0], result.merged_b[0]
    assert final_a == sumcheck.multilinear(a, point)
    assert final_b == sumcheck.multilinear(b, point)
    assert claim == field.mul(final_a, final_b)


@pytest.mark.parametrize("size", [64, 128, 512])
def test_multi_tile_job(size):
    rng = Random(size)
    a, b = random_tables(rng, size)
    challenges = [rng.randrange(P) for _ in range(5)]
    result = sumcheck.run_job(a, b, challenges)
    assert (result.tiles, result.per_tile) == (size // 32, 32)
    check_rounds(a, b, challenges, result.sums)

    # the merged table is the tables with their low five bits bound
    for tile in range(result.tiles):
        low = slice(tile * 32, (tile + 1) * 32)
        assert result.merged_a[tile] == sumcheck.multilinear(a[low], challenges)
        assert result.merged_b[tile] == sumcheck.multilinear(b[low], challenges)
    for round_sums, (e0, e2) in zip(result.tile_sums, result.sums):
        assert sum(s[0] for s in round_sums) % P == e0
        assert sum(s[1] for s in round_sums) % P == e2


def test_fold_index_order():
    # with c = 1 a fold keeps the odd entries, so the first challenge binds bit 0
    a = list(range(8))
    result = sumcheck.run_job(a, a, [1, 0, 0])
    assert result.merged_a == [1]
    result = sumcheck.run_job(a, a, [0, 1, 0])
    assert result.merged_a == [2]
    result = sumcheck.run_job(a, a, [0, 0, 1])
    assert result.merged_a == [4]


def test_extremes():
    a = [P - 1] * 32
    b = [P - 1] * 32
    result = sumcheck.run_job(a, b, [P - 1] * 5)
    assert result.sums[0] == (16, 0)
    assert result.merged_a == [P - 1]
    result = sumcheck.run_job([0] * 32, [0] * 32, [1] * 5)
    assert all(s == (0, 0) for s in result.sums)


def test_leading_coefficient_by_hand():
    a, b = [3, 5], [7, 11]
    result = sumcheck.run_job(a, b, [9])
    assert result.sums == [(21, 8)]
    assert result.merged_a == [(3 + 9 * 2) % P]
    assert result.merged_b == [(7 + 9 * 4) % P]


def test_job_shape():
    assert sumcheck.job_shape(2) == (1, 2)
    assert sumcheck.job_shape(32) == (1, 32)
    assert sumcheck.job_shape(64) == (2, 32)
    assert sumcheck.job_shape(512) == (16, 32)
    with pytest.raises(ValueError):
        sumcheck.run_job([1, 2], [1, 2], [])


def test_specification_worked_example():
    a, b = [3, 5, 2, 7], [1, 4, 6, 2]
    result = sumcheck.run_job(a, b, [10, 2])
    assert sumcheck.hypercube_sum(a, b) == 49
    assert result.sums == [(15, P - 14), (713, P - 1885)]
    assert sumcheck.next_claim(49, 15, P - 14, 10) == P - 1055
    assert (result.merged_a, result.merged_b) == ([81], [P - 99])
    assert sumcheck.multilinear(a, [10, 2]) == 81
    assert sumcheck.multilinear(b, [10, 2]) == P - 99
    assert sumcheck.next_claim(P - 1055, 713, P - 1885, 2) == field.mul(81, P - 99)
