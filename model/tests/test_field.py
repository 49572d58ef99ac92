from random import Random

import pytest

from model import field
from model.field import P

EDGES = (0, 1, 2, P - 2, P - 1)


@pytest.mark.parametrize("x", EDGES)
@pytest.mark.parametrize("y", EDGES)
def test_edges(x, y):
    assert field.add(x, y) == (x + y) % P
    assert field.sub(x, y) == (x - y) % P
    assert field.mul(x, y) == (x * y) % P
    assert field.mul_mersenne(x, y) == field.mul(x, y)
    for value in (field.add(x, y), field.sub(x, y), field.mul(x, y)):
        assert field.is_canonical(value)


def test_known_values():
    assert field.add(P - 1, 1) == 0
    assert field.sub(0, 1) == P - 1
    assert field.mul(P - 1, P - 1) == 1
    assert field.mul(1 << 16, 1 << 15) == 1
    assert field.mul_mersenne(P - 1, P - 1) == 1


@pytest.mark.parametrize("lane, value", [
    (0, 0), (P - 1, P - 1), (P, 0), (P + 1, 1),
    (0x8000_0000, 1), (0xFFFF_FFFE, 0), (0xFFFF_FFFF, 1), (0x8000_0000 | 5, 6),
])
def test_reduce_lanes(lane, value):
    assert field.reduce(lane) == value
    assert field.is_canonical(lane) == (lane < P)


def test_reduce_rejects_wide_lanes():
    with pytest.raises(ValueError):
        field.reduce(1 << 32)


def test_random_products():
    rng = Random(1)
    for _ in range(2000):
        x, y = rng.randrange(P), rng.randrange(P)
        assert field.mul_mersenne(x, y) == x * y % P
        assert field.sub(field.add(x, y), y) == x


def test_inverse():
    rng = Random(2)
    for x in [1, P - 1] + [rng.randrange(1, P) for _ in range(20)]:
        assert field.mul(x, field.inverse(x)) == 1
    with pytest.raises(ZeroDivisionError):
        field.inverse(0)
