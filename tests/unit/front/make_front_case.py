#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import prse_front

TONES = 512


def random_cfg(rng, obs_choice, disable):
    obs_count = rng.choice(obs_choice)
    cell_enable = 0xF
    if disable and rng.random() < 0.5:
        cell_enable = rng.randrange(16)
    return {
        "profile_restart": rng.randrange(2),
        "obs_count": obs_count,
        "cell_enable": cell_enable,
        "weight": [rng.getrandbits(16) for _ in range(4)],
    }


ERRORS = ["early_last", "missing_last", "user_inside", "short_occasion", "garbage_before", "no_user", None]


def occasion_beats(rng, index, cfg, framing, pause, long_pause):
    """Beats (gap, data, last, user) of one occasion, with at most one framing error."""
    error = ERRORS[index % len(ERRORS)] if framing else None
    error_obs = rng.randrange(cfg["obs_count"])
    long_obs = cfg["obs_count"] - 1
    long_tone = rng.choice([rng.randrange(1, 256), rng.randrange(256, 512)])
    beats = []
    if error == "garbage_before":
        for _ in range(rng.randrange(1, 20)):
            beats.append([0, rng.getrandbits(32), int(rng.random() < 0.2), 0])
    for o in range(cfg["obs_count"]):
        length = TONES
        if error == "early_last" and o == error_obs:
            length = rng.randrange(1, TONES)
        if error == "missing_last" and o == error_obs:
            length = TONES + rng.randrange(1, 40)
        for t in range(length):
            gap = 0
            if pause and rng.random() < 0.05:
                gap = rng.randrange(1, 6)
            if long_pause and o == long_obs and t == long_tone:
                gap = rng.randrange(2000, 6000)
            last = int(t == length - 1)
            user = int(o == 0 and t == 0 and error != "no_user")
            beats.append([gap, rng.getrandbits(32), last, user])
        if error == "user_inside" and o == error_obs:
            del beats[rng.randrange(1, len(beats)):]
            break
        if error == "short_occasion" and o == error_obs and o < cfg["obs_count"] - 1:
            break
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--occasions", type=int, default=3)
    parser.add_argument("--obs", default="1,2,3,4,5,6,7,8")
    parser.add_argument("--disable", action="store_true")
    parser.add_argument("--framing", action="store_true")
    parser.add_argument("--pause", action="store_true")
    parser.add_argument("--long-pause", action="store_true")
    parser.add_argument("--inject", action="store_true")
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    obs_choice = [int(x) for x in args.obs.split(",")]
    occasions = []
    beats = []
    for index in range(args.occasions):
        cfg = random_cfg(rng, obs_choice, args.disable)
        seeds = [rng.getrandbits(31) for _ in range(32)]
        occasions.append((cfg, seeds))
        beats += occasion_beats(rng, index, cfg, args.framing, args.pause, args.long_pause)
    # A final beat with re_tuser closes a short last occasion, as the next occasion's first beat would.
    beats.append([0, 0, 0, 1])

    with open(args.stimulus, "w") as out:
        out.write(f"{len(occasions)} {len(beats)}\n")
        for cfg, seeds in occasions:
            fields = [cfg["profile_restart"], cfg["obs_count"], cfg["cell_enable"]] + cfg["weight"]
            out.write(" ".join(f"{x:x}" for x in fields) + " " + " ".join(f"{s:08x}" for s in seeds) + "\n")
        for gap, data, last, user in beats:
            out.write(f"{gap:x} {data:08x} {last} {user}\n")

    stream = [(data, last, user) for _, data, last, user in beats]
    results, counts = prse_front.front(stream, occasions, prse_front.unit_bench_fault if args.inject else None)
    tones = 0
    with open(args.expected, "w") as out:
        for cfg, occasion_tones in results:
            for t, (gram, mf) in enumerate(occasion_tones):
                out.write(tone_line(t, cfg, gram, mf) + "\n")
                tones += 1
        out.write(f"count framing {counts['framing']}\n")
        out.write(f"count corrected {counts['corrected']}\n")
        out.write(f"count uncorrectable {counts['uncorrectable']}\n")
    print(tones)


def tone_line(t, cfg, gram, mf):
    weights = " ".join(f"{w:04x}" for w in cfg["weight"])
    gram_text = " ".join(f"{v & 0x3F:02x}" for pair in gram for v in pair)
    mf_text = " ".join(f"{v & 0x1FFFFF:06x}" for pair in mf for v in pair)
    return (f"tone {t:03x} {int(t == TONES - 1)} {cfg['profile_restart']} {cfg['obs_count']:x} "
            f"{cfg['cell_enable']:x} {weights} {gram_text} {mf_text}")


if __name__ == "__main__":
    main()
