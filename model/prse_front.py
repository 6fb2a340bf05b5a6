import prse_gold
import prse_secded

TONES = 512
CELLS = 4
LANES_PACE = 24
PAIRS = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# INGRESS FRAMING
class Occasion:
    def __init__(self, cfg, seeds, half):
        self.cfg = cfg
        self.seeds = seeds
        self.half = half
        self.words = [[None] * TONES for _ in range(cfg["obs_count"])]
        self.complete = False


def ingress(beats, occasions):
    """Framing of the accepted beats (data, last, user) into the started occasions.

    occasions is the list of (cfg, seeds) in start order.  Returns the occasions
    that ingress completed (each word a 32-bit value, zero where padded) and the
    count of framing events.  A beat that would begin an occasion after the last
    started one is left unread, as ingress holds it.
    """
    filled = []
    framing = 0
    mode = "WAIT"
    synced = False
    wait_flagged = False
    active = False
    current = None
    tone = obs = 0
    taken = 0

    def write(value):
        nonlocal tone, obs, active
        current.words[obs][tone] = value
        if tone == TONES - 1:
            tone = 0
            obs += 1
            if obs == current.cfg["obs_count"]:
                active = False
                current.complete = True
                return True
        else:
            tone += 1
        return False

    def pad(whole_occasion):
        while True:
            last_obs = obs == current.cfg["obs_count"] - 1
            end_of_obs = tone == TONES - 1
            write(0)
            if end_of_obs and last_obs:
                return
            if end_of_obs and not whole_occasion:
                return

    index = 0
    while index < len(beats):
        data, last, user = beats[index]
        if mode == "WAIT":
            if user:
                if taken == len(occasions):
                    break
                cfg, seeds = occasions[taken]
                current = Occasion(cfg, seeds, taken % 2)
                filled.append(current)
                taken += 1
                synced = True
                active = True
                tone = obs = 0
                write(data)
                index += 1
                if last:
                    framing += 1
                    pad(False)
                    mode = "FILL" if active else "WAIT"
                else:
                    mode = "FILL"
                if mode == "WAIT":
                    wait_flagged = False
            else:
                if synced and not wait_flagged:
                    framing += 1
                    wait_flagged = True
                index += 1
        elif mode == "FILL":
            if user:
                framing += 1
                pad(True)
                mode = "WAIT"
                wait_flagged = False
                continue
            end_of_obs = tone == TONES - 1
            done = write(data)
            index += 1
            if end_of_obs:
                if not last:
                    framing += 1
                    mode = "DROP"
                elif done:
                    mode = "WAIT"
                    wait_flagged = False
            elif last:
                framing += 1
                pad(False)
                if not active:
                    mode = "WAIT"
                    wait_flagged = False
        else:
            if user:
                if active:
                    framing += 1
                    pad(True)
                mode = "WAIT"
                wait_flagged = False
                continue
            index += 1
            if last:
                mode = "FILL" if active else "WAIT"
                if mode == "WAIT":
                    wait_flagged = False
    return [occasion for occasion in filled if occasion.complete], framing


# GRID
def error_mask(macro, address, stored):
    """Bit errors injected by the unit bench's macro model on a read."""
    m32 = 0xFFFFFFFF
    h = ((address * 0x9E3779B1) ^ (macro * 0x85EBCA77) ^ (stored & m32) ^ ((stored >> 32) * 0xC2B2AE3D)) & m32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & m32
    h ^= h >> 12
    first = ((h >> 8) & 0xFF) % 39
    second = (first + 1 + ((h >> 16) & 0xFF) % 38) % 39
    if h & 0xF == 0:
        return 1 << first
    if h & 0xF == 1:
        return (1 << first) | (1 << second)
    return 0


def unit_bench_fault(macro, address, stored, read_index):
    return error_mask(macro, address, stored)


def grid_read(occasion, fault=None, first_read=0):
    """Corrected words y[tone][obs] of an occasion, its corrected and uncorrectable counts, and the next read index.

    fault(macro, address, stored, read_index) gives the bits flipped on a read; reads are
    numbered from first_read in the reader's tone-major order.
    """
    corrected = uncorrectable = 0
    read_index = first_read
    y = [[0] * occasion.cfg["obs_count"] for _ in range(TONES)]
    for t in range(TONES):
        for o in range(occasion.cfg["obs_count"]):
            stored = prse_secded.encode(occasion.words[o][t])
            if fault is not None:
                macro = 2 * occasion.half + (t >> 8)
                address = ((t & 0xFF) << 3) | o
                stored ^= fault(macro, address, stored, read_index)
            read_index += 1
            data, status = prse_secded.decode(stored)
            corrected += status == prse_secded.CORRECTED
            uncorrectable += status == prse_secded.UNCORRECTABLE
            y[t][o] = data
    return y, corrected, uncorrectable, read_index


# CORRELATOR
def correlate(symbols, y):
    """Gram terms [k][re, im] and matched-filter outputs [c][re, im] of one tone."""
    gram = []
    for i, j in PAIRS:
        re = im = 0
        for s in symbols:
            ai, bi = s[i]
            aj, bj = s[j]
            re += ai * aj + bi * bj
            im += ai * bj - bi * aj
        gram.append((re, im))
    mf = []
    for c in range(CELLS):
        re = im = 0
        for o, s in enumerate(symbols):
            a, b = s[c]
            yi = signed(y[o], 16)
            yq = signed(y[o] >> 16, 16)
            re += a * yi + b * yq
            im += a * yq - b * yi
        mf.append((re, im))
    return gram, mf


def occasion_tones(occasion, fault=None, first_read=0):
    """The 512 tones of one occasion as (gram, mf), its error counts and the next read index."""
    cfg = occasion.cfg
    y, corrected, uncorrectable, next_read = grid_read(occasion, fault, first_read)
    symbols = prse_gold.reference(occasion.seeds, cfg["cell_enable"], cfg["obs_count"])
    tones = [correlate(symbols[t], y[t]) for t in range(TONES)]
    return tones, corrected, uncorrectable, next_read


def front(beats, occasions, fault=None):
    """Beats and started occasions to the tones of every filled occasion and the event counts."""
    filled, framing = ingress(beats, occasions)
    results = []
    corrected = uncorrectable = 0
    read_index = 0
    for occasion in filled:
        tones, c, u, read_index = occasion_tones(occasion, fault, read_index)
        results.append((occasion.cfg, tones))
        corrected += c
        uncorrectable += u
    return results, {"framing": framing, "corrected": corrected, "uncorrectable": uncorrectable}


# READER PACE
def tone_period(obs_count, lanes):
    return max(obs_count, LANES_PACE // lanes)


def reader_schedule(write_cycles, obs_count, lanes, ready_cycle=0, last_end=None):
    """Address cycles of every read of one occasion under the reader's start, hold and pace rules.

    write_cycles[o][t] is the cycle in which ingress writes word (t, o) into its macro.
    The reader commits once ingress is in the half's second macro in the last observation
    (and not before ready_cycle), issues a tone's words in consecutive cycles from the cycle
    after, keeps the last words of consecutive tones 24/LANES cycles apart (last_end is the
    previous occasion's last issue), and holds before tone 256 until the cycle after the
    half's last write.  A read's address cycle follows its issue cycle.
    Returns read[o][t] and the cycle of the last issue.
    """
    pace = LANES_PACE // lanes
    commit = max(ready_cycle, write_cycles[obs_count - 1][255])
    half_written = max(max(row) for row in write_cycles) + 1
    issue = commit + 1
    read = [[None] * TONES for _ in range(obs_count)]
    for t in range(TONES):
        if last_end is not None:
            issue = max(issue, last_end + 1, last_end + pace - (obs_count - 1))
        if t == 256:
            issue = max(issue, half_written)
        for o in range(obs_count):
            read[o][t] = issue + o + 1
        last_end = issue + obs_count - 1
        issue = last_end + 1
    return read, last_end
