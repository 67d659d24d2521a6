#!/usr/bin/env python3
# =====================================================================
# normalizer_vectors.py
# Drain sets and expected beats for the stream bench
# =====================================================================

"""Writes normalizer_vectors.hex beside this file.

Each set is one result: for lanes 0 to 3 the final m, Lsum and G, the
128 accumulators and the 128 expected BF16 codes, then the two expected
header beats with bits 63:0 left zero. Expected codes come from the
reference model.
"""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

from attn_model import normalize, reciprocal, result_header  # noqa: E402

SETS = 6
LANES = 4
DIMS = 128
MASK32 = 0xFFFF_FFFF
ACC_LIMIT = (1 << 31) - 1

# ---------------------------------------------------------------------
# Sums and exponents
# ---------------------------------------------------------------------

# Lsum lies in [2^29, 2^31). The values at the ends of each range of a
# give R = 2^17 (a = 2^15) and the smallest R (a = 2^16 - 1).
SUM_CORNERS = [
    1 << 30,
    (1 << 30) + (1 << 15) - 1,
    (1 << 30) + (1 << 15),
    (1 << 31) - 1,
    1 << 29,
    (1 << 29) + (1 << 14) - 1,
    (1 << 30) - 1,
    (1 << 29) + (1 << 14),
]

VEXP_CORNERS = [0, 1, 2, 20, 127, 128, 200, 230, 254, 255]


def product_fields(acc, lsum):
    """Guard and sticky of the product, to find rounding ties."""
    recip, _ = reciprocal(lsum)
    magnitude = abs(acc)
    p = magnitude.bit_length() - 1
    a16 = (magnitude << (30 - p)) >> 15
    product = a16 * recip
    q = 32 if (product >> 32) & 1 else 31
    significand = (product >> (q - 7)) & 0xFF
    guard = (product >> (q - 8)) & 1
    sticky = (product & ((1 << (q - 8)) - 1)) != 0
    return significand, guard, sticky


def find(rng, lsum, wanted, tries=20000):
    """Accumulators whose product has the wanted rounding case.

    A tie needs the product's low 23 bits zero, which only an R with as
    many trailing zeros gives (R = 2^17), so the search may find none.
    """
    for _ in range(tries):
        bits = rng.randint(16, 31)
        acc = rng.randint(1 << (bits - 1), min((1 << bits) - 1, ACC_LIMIT))
        acc = -acc if rng.random() < 0.5 else acc
        if wanted(*product_fields(acc, lsum)):
            return [acc]
    return []


def near_boundary(rng, lsum):
    """Accumulators whose product has a small nonzero tail below the guard
    bit, so that an error in the low product bits changes the result."""
    recip, _ = reciprocal(lsum)
    found = []
    for guard in (0, 1):
        best = None
        for a16 in range(1 << 15, 1 << 16):
            product = a16 * recip
            q = 32 if (product >> 32) & 1 else 31
            tail = product & ((1 << (q - 8)) - 1)
            if (product >> (q - 8)) & 1 == guard and 0 < tail and (best is None or tail < best[0]):
                best = (tail, a16)
        if best is not None and best[0] < (1 << 16):
            acc = (best[1] << 10) | rng.randint(0, (1 << 10) - 1)
            found.append(-acc if guard else acc)
    return found


def accumulators(rng, lsum):
    """128 accumulators: fixed corners, rounding cases, then random ones."""
    values = [0, 1, -1, 2, -2, 3, ACC_LIMIT, -ACC_LIMIT, 1 << 30, -(1 << 30),
              (1 << 20), -(1 << 20), (1 << 15) - 1, 1 << 15, 0x7FFF_8000, 0x5555_5555]
    values += find(rng, lsum, lambda s, g, st: g and not st and (s & 1) == 0)
    values += find(rng, lsum, lambda s, g, st: g and not st and (s & 1) == 1)
    values += find(rng, lsum, lambda s, g, st: s == 0xFF and g)
    values += find(rng, lsum, lambda s, g, st: g and st)
    values += find(rng, lsum, lambda s, g, st: not g and st)
    values += near_boundary(rng, lsum)
    while len(values) < DIMS:
        bits = rng.randint(1, 31)
        value = rng.randint(0, min((1 << bits) - 1, ACC_LIMIT))
        values.append(-value if rng.random() < 0.5 else value)
    rng.shuffle(values)
    return values


# ---------------------------------------------------------------------
# Sets
# ---------------------------------------------------------------------


def build_sets(seed=7):
    rng = random.Random(seed)
    sets = []
    for index in range(SETS):
        lanes = []
        for lane in range(LANES):
            if index * LANES + lane < len(SUM_CORNERS):
                lsum = SUM_CORNERS[index * LANES + lane]
            else:
                lsum = rng.randint(1 << 29, (1 << 31) - 1)
            vexp = VEXP_CORNERS[(index * LANES + lane) % len(VEXP_CORNERS)]
            m = rng.randint(-(1 << 15), (1 << 15) - 1)
            acc = accumulators(rng, lsum)
            codes = [normalize(a, lsum, vexp) for a in acc]
            lanes.append((m, lsum, vexp, acc, codes))
        heads = [(m, lsum) for (m, lsum, _, _, _) in lanes]
        beat0, beat1 = result_header(0, 0, 0, 0, heads)
        beat0 &= ~((1 << 64) - 1)
        sets.append((lanes, beat0, beat1))
    return sets


def words_of(sets):
    """32-bit words in the order that the bench reads them."""
    words = []
    for lanes, beat0, beat1 in sets:
        for m, lsum, vexp, acc, codes in lanes:
            words += [m & 0xFFFF, lsum, vexp]
            words += [a & MASK32 for a in acc]
            words += [codes[2 * i] | (codes[2 * i + 1] << 16) for i in range(DIMS // 2)]
        for beat in (beat0, beat1):
            words += [(beat >> (32 * i)) & MASK32 for i in range(4)]
    return words


def main():
    words = words_of(build_sets())
    rule = "// " + "=" * 69
    lines = [rule,
             "// normalizer_vectors.hex",
             "// Generated by normalizer_vectors.py from the reference model",
             rule]
    lines += [f"{word:08x}" for word in words]
    (HERE / "normalizer_vectors.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
