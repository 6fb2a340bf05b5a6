import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import prse_front
import prse_lane_model
import prse_model


def test_top_model_runs_two_occasions():
    rng = random.Random(4)
    occasions = []
    beats = []
    for obs_count, enable in ((8, 0xF), (3, 0x5)):
        record = prse_model.occasion_record(0, obs_count, enable, [rng.getrandbits(16) for _ in range(4)],
                                            [rng.getrandbits(31) for _ in range(32)])
        occasions.append(record)
        words = [[rng.getrandbits(32) for _ in range(512)] for _ in range(obs_count)]
        beats += prse_model.occasion_beats(words, obs_count)
    estimates, counts = prse_model.run(occasions, beats)
    assert len(estimates) == 1024
    assert counts["occasions"] == 2 and counts["framing"] == 0
    assert [last for _, last in estimates].count(1) == 2
    # cells 1 and 3 are disabled in the second occasion, so their estimates are zero
    for word, _ in estimates[512:]:
        assert (word >> 32) & 0xFFFFFFFF == 0 and (word >> 96) & 0xFFFFFFFF == 0


def test_gram_diagonal_free_and_range():
    rng = random.Random(9)
    seeds = [rng.getrandbits(31) for _ in range(32)]
    symbols = prse_front.prse_gold.reference(seeds, 0xF, 8)
    for t in range(0, 512, 37):
        gram, mf = prse_front.correlate(symbols[t], [0x80008000] * 8)
        assert all(-16 <= v <= 16 and v % 2 == 0 for pair in gram for v in pair)
        assert all(-(1 << 20) <= v < (1 << 20) for pair in mf for v in pair)
    assert prse_lane_model.GRAM_ORDER == tuple(prse_front.PAIRS)
