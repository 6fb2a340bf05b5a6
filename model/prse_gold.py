# A generator state holds x(n+i) in bit i. x1 is shared by every generator.
WIDTH = 31
MASK = (1 << WIDTH) - 1
NC = 1600
TONES = 512

X1_TAPS = (0, 3)            # x1(n+31) = x1(n+3) ^ x1(n)
X2_TAPS = (0, 1, 2, 3)      # x2(n+31) = x2(n+3) ^ x2(n+2) ^ x2(n+1) ^ x2(n)


def step(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << (WIDTH - 1))


def advance(state, taps, steps):
    for _ in range(steps):
        state = step(state, taps)
    return state


# JUMP MATRIX
def _columns(taps, steps):
    """Column j is the state reached from the unit state 1 << j."""
    return [advance(1 << j, taps, steps) for j in range(WIDTH)]


def matrix_rows(columns):
    """Row i as a 31-bit mask of the input bits that feed output bit i."""
    rows = []
    for i in range(WIDTH):
        row = 0
        for j, column in enumerate(columns):
            row |= ((column >> i) & 1) << j
        rows.append(row)
    return rows


X2_JUMP_COLUMNS = _columns(X2_TAPS, NC)
X2_JUMP_ROWS = matrix_rows(X2_JUMP_COLUMNS)
X1_START = advance(1, X1_TAPS, NC)          # x1 after the 1,600-step jump, the same for every occasion


def apply_rows(rows, state):
    out = 0
    for i, row in enumerate(rows):
        out |= (bin(row & state).count("1") & 1) << i
    return out


def jump_x2(c_init):
    return apply_rows(X2_JUMP_ROWS, c_init & MASK)


# SEQUENCE
def sequence(c_init, length):
    """c(0) .. c(length-1), by the linear network and two-step advance as the RTL does it."""
    x1 = X1_START
    x2 = jump_x2(c_init)
    bits = []
    while len(bits) < length:
        bits.append((x1 ^ x2) & 1)
        bits.append(((x1 ^ x2) >> 1) & 1)
        x1 = advance(x1, X1_TAPS, 2)
        x2 = advance(x2, X2_TAPS, 2)
    return bits[:length]


def tone_bits(c_init):
    """(c(2t), c(2t+1)) for the 512 tones of an occasion."""
    bits = sequence(c_init, 2 * TONES)
    return [(bits[2 * t], bits[2 * t + 1]) for t in range(TONES)]


def symbol(bits, enabled=True):
    """Unnormalized QPSK symbol (re, im) with components +1 or -1, or (0, 0) for a disabled cell."""
    if not enabled:
        return (0, 0)
    return (1 - 2 * bits[0], 1 - 2 * bits[1])


def reference(seeds, cell_enable, obs_count):
    """symbols[t][o][c] for every tone, observation and cell; seeds are indexed 8 * cell + obs."""
    table = [[[(0, 0)] * 4 for _ in range(obs_count)] for _ in range(TONES)]
    for c in range(4):
        enabled = bool((cell_enable >> c) & 1)
        for o in range(obs_count):
            bits = tone_bits(seeds[8 * c + o]) if enabled else None
            for t in range(TONES):
                table[t][o][c] = symbol(bits[t]) if enabled else (0, 0)
    return table
