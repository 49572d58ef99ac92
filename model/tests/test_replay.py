"""Read the vector files back by the documented field layout."""

from pathlib import Path

from model.field import P
from model.tile import TileModel, Drive
from model.top_cases import SCENARIOS

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


def records(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def test_tile_replay():
    tile = TileModel()
    drives = records(CASES / "tile" / "drive.hex")
    assert bits(drives[-1], 383, 352) == 0xFFFF_FFFF
    for word in drives[:-1]:
        valid = bits(word, 351, 344)
        assert valid in (1, 2, 4)
        edge = bits(word, 383, 352)
        if valid == 1:
            lanes = [bits(word, 32 * i + 31, 32 * i) for i in range(8)]
            assert all(lane < P for lane in lanes)
            load = (bits(word, 320, 320), bits(word, 316, 312), bits(word, 305, 304), lanes)
            tile.sample(Drive(edge, load=load))
        elif valid == 2:
            tile.sample(Drive(edge, command=(bits(word, 337, 336), bits(word, 332, 328))))
        else:
            tile.sample(Drive(edge, challenge=bits(word, 286, 256)))

    checks = records(CASES / "tile" / "check.hex")
    assert bits(checks[-1], 191, 160) == 0xFFFF_FFFF
    expected = tile.finish(bits(checks[-2], 127, 96))
    assert len(expected) == len(checks) - 1
    for word, check in zip(checks, expected):
        assert bits(word, 191, 160) == check.command_edge
        assert bits(word, 159, 128) == check.first
        assert bits(word, 127, 96) == check.last
        assert bits(word, 95, 88) == check.kind
        assert bits(word, 87, 80) == check.pairs
        assert bits(word, 62, 32) == check.e0
        assert bits(word, 30, 0) == check.e2


def test_top_files_decode():
    for build in SCENARIOS:
        scenario = build()
        inputs, rsums, beats = scenario.vectors()
        prefix = CASES / "top" / scenario.name
        words = records(Path(f"{prefix}_in.hex"))
        assert len(words) == len(inputs)
        for word, record in zip(words, inputs):
            assert bits(word, 287, 280) == record.kind
            assert bits(word, 272, 272) == int(record.last)
            assert bits(word, 271, 256) == record.gap
            assert bits(word, 255, 0) == record.data
        words = records(Path(f"{prefix}_rsum.hex"))
        assert bits(words[-1], 255, 248) == 0 and len(words) == len(rsums) + 1
        for word, rsum in zip(words, rsums):
            assert bits(word, 255, 248) == 1
            assert (bits(word, 247, 240), bits(word, 239, 232)) == (rsum.tag, rsum.round)
            assert (bits(word, 223, 192), bits(word, 191, 160)) == (rsum.e0, rsum.e2)
            assert bits(word, 159, 128) == rsum.answer.delay >= 1
            assert bits(word, 127, 96) == rsum.answer.value
            if bits(word, 231, 224):
                assert bits(word, 95, 64) < rsum.answer.delay
                assert bits(word, 63, 32) != rsum.tag
        words = records(Path(f"{prefix}_out.hex"))
        assert bits(words[-1], 271, 264) == 0 and len(words) == len(beats) + 1
        for word, beat in zip(words, beats):
            assert bits(word, 271, 264) == 1
            assert bits(word, 256, 256) == int(beat.last)
            assert bits(word, 255, 0) == beat.data
