import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import prse_gold


def gold_direct(c_init, length):
    """TS 38.211 clause 5.2.1 written out with plain lists."""
    total = length + 1600 + 31
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total - 31):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def test_sequence_matches_direct_form():
    rng = random.Random(7)
    seeds = [0, 1, (1 << 31) - 1, 0x12345678 & 0x7FFFFFFF] + [rng.getrandbits(31) for _ in range(12)]
    for c_init in seeds:
        assert prse_gold.sequence(c_init, 1024) == gold_direct(c_init, 1024), hex(c_init)


def test_jump_is_linear():
    rng = random.Random(3)
    for _ in range(50):
        a = rng.getrandbits(31)
        b = rng.getrandbits(31)
        assert prse_gold.jump_x2(a ^ b) == prse_gold.jump_x2(a) ^ prse_gold.jump_x2(b)
        assert prse_gold.jump_x2(a) == prse_gold.advance(a, prse_gold.X2_TAPS, 1600)


def test_x1_start():
    assert prse_gold.X1_START == prse_gold.advance(1, prse_gold.X1_TAPS, 1600)
