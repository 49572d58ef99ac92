"""Mersenne-31 field arithmetic."""

P = (1 << 31) - 1
LANE_MASK = (1 << 32) - 1


def is_canonical(lane):
    return 0 <= lane < P


def reduce(lane):
    """Reduce a 32-bit link lane to a canonical residue."""
    if not 0 <= lane <= LANE_MASK:
        raise ValueError(f"lane {lane:#x} is wider than 32 bits")
    return lane % P


def add(x, y):
    return (x + y) % P


def sub(x, y):
    return (x - y) % P


def mul(x, y):
    return (x * y) % P


def mul_mersenne(x, y):
    """Multiply as the hardware does: 62-bit product, fold the halves, one correction.

    Inputs are canonical. Kept apart from mul() so that the tests compare the two.
    """
    product = x * y
    folded = (product & P) + (product >> 31)
    folded = (folded & P) + (folded >> 31)
    if folded >= P:
        folded -= P
    return folded


def inverse(x):
    if x % P == 0:
        raise ZeroDivisionError("zero has no inverse")
    return pow(x, P - 2, P)
