#!/usr/bin/env python3
"""Write tone vectors and the model's expected estimates for the lane bench.

usage: gen_vectors.py LANES SEED TONES OUTPUT

One line per tone, all fields decimal except the estimate word:
gap obs_count cell_enable weight0..3 gram(12: re, im per pair) mf(8) index last pivot estimate_hex
gap is the number of cycles since the previous tone_valid.
"""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))
import prse_lane_model as model  # noqa: E402


def random_cfg(rng, obs_count=None):
    n = obs_count or rng.randint(1, 8)
    enable = rng.randrange(16)
    weights = []
    for _ in range(4):
        weights.append(rng.choice((0, 0, rng.randrange(1, 256), rng.randrange(256, 4096), rng.randrange(65536), 65535)))
    return {'obs_count': n, 'cell_enable': enable, 'weight': weights}


def tone_inputs(rng, cfg, kind):
    n = cfg['obs_count']
    if kind == 'random':
        gram = [(rng.randint(-16, 16), rng.randint(-16, 16)) for _ in range(6)]
        mf = [(rng.randrange(-(1 << 20), 1 << 20), rng.randrange(-(1 << 20), 1 << 20)) for _ in range(4)]
        return gram, mf
    if kind == 'identical':
        return model.random_tone(rng, n, cfg['cell_enable'], full_scale=True, identical=True)
    if kind == 'channel':
        return model.random_tone(rng, n, cfg['cell_enable'], full_scale=False)
    return model.random_tone(rng, n, cfg['cell_enable'], full_scale=True)


def main():
    lanes, seed, tones, output = int(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
    rng = random.Random(seed)
    period = max(6, -(-24 // lanes))
    lines = []
    index = 0
    cfg = random_cfg(rng)
    occasion_left = rng.randint(1, 12)
    kinds = ('sequence', 'sequence', 'channel', 'random', 'identical')
    count = 0
    enables_seen = set()
    while count < tones:
        # Occasions change every few tones; the tone index runs on to 511 and wraps.
        if occasion_left == 0:
            if count % 97 < 16:
                cfg = {'obs_count': 1, 'cell_enable': rng.randrange(16), 'weight': [0, 0, 0, 0]}
            else:
                cfg = random_cfg(rng)
            occasion_left = rng.randint(1, 12)
        occasion_left -= 1
        cfg_obs = cfg['obs_count']
        # The reader's pace: max(obs_count, 24/LANES) cycles, with an occasional pause.
        gap = max(cfg_obs, period)
        if rng.random() < 0.15:
            gap += rng.randint(1, 40)
        if count % 50 < 30:
            gap = max(cfg_obs, period)
        kind = rng.choice(kinds)
        if cfg['obs_count'] == 1 and cfg['weight'] == [0, 0, 0, 0]:
            kind = 'identical'
        gram, mf = tone_inputs(rng, cfg, kind)
        estimates, pivot = model.solve_tone(gram, mf, cfg)
        word = model.estimate_word(estimates)
        last = 1 if index == 511 else 0
        fields = [gap, cfg['obs_count'], cfg['cell_enable']] + cfg['weight']
        for re, im in gram:
            fields += [re, im]
        for re, im in mf:
            fields += [re, im]
        fields += [index, last, int(pivot)]
        lines.append(' '.join(str(f) for f in fields) + ' %032x' % word)
        enables_seen.add(cfg['cell_enable'])
        index = (index + 1) % 512
        count += 1
    with open(output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    pivots = sum(1 for line in lines if line.split()[-2] == '1')
    print(f'{len(lines)} tones, {pivots} with a saturated pivot, {len(enables_seen)} enable patterns')


if __name__ == '__main__':
    main()
