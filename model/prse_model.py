import prse_front
import prse_lane_model

TONES = 512


def occasion_record(profile_restart, obs_count, cell_enable, weight, seeds):
    """One started occasion: the configuration as the front and the lanes read it, and its 32 seeds (8 * cell + obs)."""
    cfg = {
        "profile_restart": profile_restart,
        "obs_count": obs_count,
        "cell_enable": cell_enable,
        "weight": list(weight),
    }
    return cfg, list(seeds)


def run(occasions, beats, fault=None):
    """Started occasions and the accepted ingress beats to the estimate stream and the event counts.

    occasions: (cfg, seeds) records in start order, as from occasion_record.
    beats: (data, last, user) of every beat that the FFT offers, in order.
    fault: optional fault(macro, address, stored, read_index) -> bits flipped on a grid read.

    Returns (estimate_beats, counts): estimate_beats is a list of (est_tdata, est_tlast) for
    every occasion that ingress completed, and counts holds framing, corrected, uncorrectable,
    pivot (tones with a saturated reciprocal) and occasions.
    """
    results, counts = prse_front.front(beats, occasions, fault)
    estimate_beats = []
    pivot = 0
    for cfg, tones in results:
        for t, (gram, mf) in enumerate(tones):
            estimates, pivot_error = prse_lane_model.solve_tone(gram, mf, cfg)
            estimate_beats.append((prse_lane_model.estimate_word(estimates), int(t == TONES - 1)))
            pivot += int(pivot_error)
    counts = dict(counts)
    counts["pivot"] = pivot
    counts["occasions"] = len(results)
    return estimate_beats, counts


def occasion_beats(words, obs_count):
    """A well-framed occasion from words[obs][tone] as (data, last, user) beats."""
    beats = []
    for o in range(obs_count):
        for t in range(TONES):
            beats.append((words[o][t], int(t == TONES - 1), int(o == 0 and t == 0)))
    return beats
