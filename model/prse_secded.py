# Hsiao (39,32) code of the grid words: data in bits [31:0], check bits in [38:32].
from itertools import combinations

DATA_BITS = 32
CHECK_BITS = 7

# Data columns are the weight-3 columns in lexicographic order, leaving out three so that
# every row holds 13 or 14 data bits.
_DROPPED = {(0, 5, 6), (1, 2, 5), (3, 4, 6)}
DATA_COLUMNS = [c for c in combinations(range(CHECK_BITS), 3) if c not in _DROPPED]
assert len(DATA_COLUMNS) == DATA_BITS

# Row k as a 32-bit mask of the data bits in check bit k.
ROW_MASKS = [sum(1 << i for i, column in enumerate(DATA_COLUMNS) if k in column) for k in range(CHECK_BITS)]

# Syndrome of a single error in bit i of the 39-bit word.
COLUMN_SYNDROMES = [sum(1 << k for k in column) for column in DATA_COLUMNS] + [1 << k for k in range(CHECK_BITS)]

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    return sum(parity(data & mask) << k for k, mask in enumerate(ROW_MASKS))


def encode(data):
    data &= (1 << DATA_BITS) - 1
    return data | (check_bits(data) << DATA_BITS)


def syndrome(word):
    return check_bits(word & ((1 << DATA_BITS) - 1)) ^ (word >> DATA_BITS)


def decode(word):
    """(data, status): a single-bit error is corrected, any other nonzero syndrome reads as zero."""
    s = syndrome(word)
    if s == 0:
        return word & ((1 << DATA_BITS) - 1), CLEAN
    if s in COLUMN_SYNDROMES:
        bit = COLUMN_SYNDROMES.index(s)
        return (word ^ (1 << bit)) & ((1 << DATA_BITS) - 1), CORRECTED
    return 0, UNCORRECTABLE


def matrix_table():
    """The parity-check matrix as text, one row per check bit, data bit 31 on the left."""
    lines = []
    for k in range(CHECK_BITS):
        bits = "".join("1" if (ROW_MASKS[k] >> i) & 1 else "0" for i in reversed(range(DATA_BITS)))
        lines.append(f"c{k}  {bits[0:8]} {bits[8:16]} {bits[16:24]} {bits[24:32]}  0x{ROW_MASKS[k]:08X}")
    return "\n".join(lines)


if __name__ == "__main__":
    print(matrix_table())
