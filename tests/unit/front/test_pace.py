import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import prse_front

TONES = 512


def ingress_writes(obs_count, rng, pauses, long_pause):
    """Write cycles of one occasion at one word per cycle, with short pauses and a long one in the last observation."""
    cycle = 10
    writes = [[None] * TONES for _ in range(obs_count)]
    long_tone = rng.randrange(TONES)
    for o in range(obs_count):
        for t in range(TONES):
            if pauses and rng.random() < 0.05:
                cycle += rng.randrange(1, 8)
            if long_pause and o == obs_count - 1 and t == long_tone:
                cycle += rng.randrange(1000, 6000)
            writes[o][t] = cycle
            cycle += 1
    return writes


def check(obs_count, lanes, writes, read):
    written = {}
    for o in range(obs_count):
        for t in range(TONES):
            assert read[o][t] > writes[o][t], (obs_count, lanes, o, t)
            written[writes[o][t]] = t >> 8
    for o in range(obs_count):
        for t in range(TONES):
            assert written.get(read[o][t]) != t >> 8, ("shared macro", obs_count, lanes, o, t)


def test_every_obs_count_and_lane_count():
    rng = random.Random(2)
    for lanes in (2, 3, 4):
        for obs_count in range(1, 9):
            for pauses, long_pause in ((False, False), (True, False), (True, True)):
                writes = ingress_writes(obs_count, rng, pauses, long_pause)
                read, _ = prse_front.reader_schedule(writes, obs_count, lanes)
                check(obs_count, lanes, writes, read)


def test_tone_spacing_and_no_hold_at_full_rate():
    rng = random.Random(3)
    for lanes in (2, 3, 4):
        for obs_count in range(1, 9):
            writes = ingress_writes(obs_count, rng, False, False)
            read, _ = prse_front.reader_schedule(writes, obs_count, lanes)
            starts = [read[0][t] for t in range(TONES)]
            gaps = {b - a for a, b in zip(starts, starts[1:])}
            assert gaps == {prse_front.tone_period(obs_count, lanes)}, (obs_count, lanes, gaps)


def test_tone_outputs_apart_across_occasions():
    rng = random.Random(5)
    for lanes in (2, 3, 4):
        last_end = None
        previous_output = None
        for obs_count in (8, 1, 6, 2, 8, 3):
            writes = ingress_writes(obs_count, rng, False, False)
            read, end = prse_front.reader_schedule(writes, obs_count, lanes, last_end=last_end)
            # a tone leaves the correlator a fixed number of cycles after its last read
            outputs = [read[obs_count - 1][t] for t in range(TONES)]
            if previous_output is not None:
                assert outputs[0] - previous_output >= 24 // lanes
            assert min(b - a for a, b in zip(outputs, outputs[1:])) >= 24 // lanes
            previous_output = outputs[-1]
            last_end = end
