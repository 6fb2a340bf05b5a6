import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import prse_secded as ecc


def test_columns_distinct_and_odd():
    assert len(set(ecc.COLUMN_SYNDROMES)) == 39
    assert all(bin(s).count("1") % 2 == 1 for s in ecc.COLUMN_SYNDROMES)
    assert sorted(bin(m).count("1") for m in ecc.ROW_MASKS) == [13, 13, 14, 14, 14, 14, 14]


def test_zero_word_is_a_codeword():
    assert ecc.encode(0) == 0
    assert ecc.decode(0) == (0, ecc.CLEAN)


def test_every_single_and_double_error():
    rng = random.Random(11)
    for _ in range(40):
        data = rng.getrandbits(32)
        word = ecc.encode(data)
        assert ecc.decode(word) == (data, ecc.CLEAN)
        for i in range(39):
            assert ecc.decode(word ^ (1 << i)) == (data, ecc.CORRECTED)
            for j in range(i + 1, 39):
                assert ecc.decode(word ^ (1 << i) ^ (1 << j)) == (0, ecc.UNCORRECTABLE)
