"""Chip-level jobs on the merged tables of several blocks against one large sumcheck."""

from random import Random

import pytest

from model import field, frames, sumcheck
from model.block import Block, Answer
from model.field import P
from model.frames import Header, OP_WRITE, OP_RUN


def run_on_block(block, address, a, b, group, tag):
    words = frames.table_words(a, group) + frames.table_words(b, group)
    block.beat(Header(OP_WRITE, 1, address, len(words)).pack(), False)
    for number, word in enumerate(words):
        block.beat(word, number == len(words) - 1)
    size = len(a)
    block.beat(Header(OP_RUN, tag, address, 0, size.bit_length() - 1, group.bit_length() - 1).pack(), True)
    block.sync()
    return block.outputs[-1]


@pytest.mark.parametrize("tiles, blocks", [(1, 8), (1, 2), (2, 4), (4, 4), (16, 4), (16, 2)])
def test_chip_level_job(tiles, blocks):
    rng = Random(tiles * 100 + blocks)
    size = max(32, tiles * 32)
    local_rounds = sumcheck.log2_exact(size // tiles)
    local_challenges = [rng.randrange(P) for _ in range(local_rounds)]
    tables = [([rng.randrange(P) for _ in range(size)], [rng.randrange(P) for _ in range(size)])
              for _ in range(blocks)]
    big_a = [x for a, _ in tables for x in a]
    big_b = [x for _, b in tables for x in b]

    # the local rounds of the blocks add up to the first rounds of the large sumcheck
    chip_size = tiles * blocks
    chip_tiles, chip_per_tile = sumcheck.job_shape(chip_size)
    chip_rounds = sumcheck.log2_exact(chip_per_tile)
    chip_challenges = [rng.randrange(P) for _ in range(chip_rounds)]
    reference = _rounds(big_a, big_b, local_challenges + chip_challenges)

    merged_words_a = []
    merged_words_b = []
    block_sums = []
    for a, b in tables:
        block = Block(answer_source=lambda tag, rounds: [Answer(c) for c in local_challenges])
        frame = run_on_block(block, 0, a, b, 8, 0x10)
        header = frames.unpack_header(frame.beats[0].data)
        width = (tiles + 7) // 8
        assert header.length == 2 * width
        assert header.log_size == tiles.bit_length() - 1
        assert header.log_group == min(tiles, 8).bit_length() - 1
        data = [beat.data for beat in frame.beats[1:]]
        merged_words_a += data[:width]
        merged_words_b += data[width:]
        block_sums.append([(r.e0, r.e2) for r in block.rsums])

    for number in range(local_rounds):
        e0 = sum(sums[number][0] for sums in block_sums) % P
        e2 = sum(sums[number][1] for sums in block_sums) % P
        assert (e0, e2) == reference[number]

    # the host writes the MERGED words of every block as they came, group = entries per block
    group = min(tiles, 8)
    chip = Block(answer_source=lambda tag, rounds: [Answer(c) for c in chip_challenges])
    words = merged_words_a + merged_words_b
    chip.beat(Header(OP_WRITE, 2, 100, len(words)).pack(), False)
    for number, word in enumerate(words):
        chip.beat(word, number == len(words) - 1)
    chip.beat(Header(OP_RUN, 0x20, 100, 0, chip_size.bit_length() - 1, group.bit_length() - 1).pack(), True)
    chip.sync()
    chip_sums = [(r.e0, r.e2) for r in chip.rsums]
    assert chip_sums == reference[local_rounds:local_rounds + chip_rounds]
    assert chip.errors == 0

    if chip_tiles == 1:
        point = local_challenges + chip_challenges
        final = frames.unpack_lanes(chip.outputs[-1].beats[1].data)[0], \
            frames.unpack_lanes(chip.outputs[-1].beats[2].data)[0]
        assert final == (sumcheck.multilinear(big_a, point), sumcheck.multilinear(big_b, point))


def _rounds(a, b, challenges):
    """Round sums of one large sumcheck by folding whole tables."""
    a = list(a)
    b = list(b)
    sums = []
    for challenge in challenges:
        pairs = len(a) // 2
        sums.append(sumcheck.evaluate_pass(a, b, pairs))
        sumcheck.fold_pass(a, pairs, challenge)
        sumcheck.fold_pass(b, pairs, challenge)
        a, b = a[:pairs], b[:pairs]
    return sums
