"""Operand triples for checking fma, grouped by the hazard they aim at."""

import random
from fractions import Fraction

from fp32 import (CANONICAL_NAN, INFINITY, LARGEST, NEGATIVE_ZERO, ONE, POSITIVE_ZERO, SIGN_BIT,
                  SMALLEST_NORMAL, negate, round_fraction, to_fraction)

SPECIAL_VALUES = [
    POSITIVE_ZERO, NEGATIVE_ZERO,
    0x00000001, 0x807FFFFF, 0x00400000,
    INFINITY, INFINITY | SIGN_BIT,
    CANONICAL_NAN, 0x7F800001, 0xFFC12345,
    ONE, ONE | SIGN_BIT, 0x3FFFFFFF, 0x40000000,
    LARGEST, LARGEST | SIGN_BIT,
    SMALLEST_NORMAL, SMALLEST_NORMAL | SIGN_BIT, 0x00800001,
    0x1F800000, 0x5F800000,
]


def pattern(negative, biased, fraction):
    return (SIGN_BIT if negative else 0) | biased << 23 | fraction


def power_of_two(exponent, negative=False):
    return pattern(negative, exponent + 127, 0)


def random_normal(rng, low=1, high=254):
    return pattern(rng.random() < 0.5, rng.randint(low, high), rng.getrandbits(23))


def random_class(rng):
    kind = rng.random()
    if kind < 0.70:
        return random_normal(rng)
    if kind < 0.80:
        return rng.choice(SPECIAL_VALUES)
    if kind < 0.90:
        return pattern(rng.random() < 0.5, 0, rng.getrandbits(23))
    return random_normal(rng, 110, 144)


def random_bits(rng, count):
    return [(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)) for _ in range(count)]


def mixed_classes(rng, count):
    return [(random_class(rng), random_class(rng), random_class(rng)) for _ in range(count)]


def close_exponents(rng, count):
    cases = []
    for _ in range(count):
        a = random_normal(rng, 100, 154)
        b = random_normal(rng, 100, 154)
        product_biased = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        biased = min(254, max(1, product_biased + rng.randint(-30, 30)))
        cases.append((a, b, random_normal(rng, biased, biased)))
    return cases


def nudge(x, ulps):
    """Move a finite normal pattern by whole ulps along the number line."""
    magnitude = (x & 0x7FFFFFFF) + ulps
    return (x & SIGN_BIT) | min(max(magnitude, SMALLEST_NORMAL), LARGEST)


def cancellation(rng, count):
    cases = []
    for _ in range(count):
        a = random_normal(rng, 90, 164)
        b = random_normal(rng, 90, 164)
        if rng.random() < 0.2:
            # products that fit 24 bits cancel to an exact zero
            a = round_fraction(rng.randint(1, 4095) * (-1) ** rng.randint(0, 1))
            b = round_fraction(rng.randint(1, 4095) * (-1) ** rng.randint(0, 1))
        product = round_fraction(to_fraction(a) * to_fraction(b))
        cases.append((a, b, nudge(negate(product), rng.randint(-3, 3))))
    return cases


def exponent_carry(rng, count):
    cases = []
    for _ in range(count):
        exponent = rng.randint(-100, 100)
        negative = rng.random() < 0.5
        a = pattern(negative, exponent + 127, 0x7FFFFF - rng.randint(0, 3))
        if rng.random() < 0.5:
            b = ONE
            top = exponent
        else:
            b = pattern(False, 127, 0x7FFFFF - rng.randint(0, 3))
            top = exponent + 1
        c = power_of_two(top - 24 + rng.randint(-2, 1), negative ^ (rng.random() < 0.2))
        cases.append((a, b, nudge(c, rng.randint(-1, 1))))
    return cases


def ties(rng, count):
    cases = []
    for _ in range(count):
        if rng.random() < 0.6:
            # odd half ulps added to c
            biased = rng.randint(40, 220)
            c = pattern(rng.random() < 0.5, biased, rng.getrandbits(23))
            a = round_fraction(2 * rng.randint(0, 1 << 20) + 1)
            if rng.random() < 0.5:
                a = negate(a)
            b = pattern(False, biased - 24, 0)
        else:
            # a 25-bit odd product on its own or with a tiny addend
            while True:
                m = 2 * rng.randint(1 << 10, 1 << 13) + 1
                n = 2 * rng.randint(1 << 10, 1 << 13) + 1
                if (m * n).bit_length() == 25:
                    break
            scale = rng.randint(-60, 60)
            a = round_fraction(m * (-1) ** rng.randint(0, 1))
            b = pattern(rng.random() < 0.5, ((round_fraction(n) >> 23) & 0xFF) + scale, round_fraction(n) & 0x7FFFFF)
            c = rng.choice([POSITIVE_ZERO, NEGATIVE_ZERO, power_of_two(scale - 40), power_of_two(scale - 40, True)])
        cases.append((a, b, c))
    return cases


def near_overflow(rng, count):
    cases = []
    for _ in range(count):
        choice = rng.random()
        if choice < 0.4:
            c = nudge(LARGEST, -rng.randint(0, 3))
            a = round_fraction(rng.randint(1, 7))
            b = power_of_two(101 + rng.randint(-1, 2), rng.random() < 0.3)
            if rng.random() < 0.5:
                c, a = negate(c), negate(a)
        elif choice < 0.8:
            a = pattern(rng.random() < 0.5, 127 + rng.randint(60, 66), rng.getrandbits(23))
            b = pattern(rng.random() < 0.5, 381 - ((a >> 23) & 0xFF) + rng.randint(-1, 1), rng.getrandbits(23))
            c = rng.choice([POSITIVE_ZERO, random_normal(rng, 250, 254), random_normal(rng, 1, 200)])
        else:
            a = pattern(rng.random() < 0.5, 254, 0x7FFFFF - rng.randint(0, 2))
            b = pattern(False, 127, rng.randint(0, 2))
            c = rng.choice([POSITIVE_ZERO, NEGATIVE_ZERO, pattern(rng.random() < 0.5, 230, rng.getrandbits(23))])
        cases.append((a, b, c))
    return cases


def near_underflow(rng, count):
    cases = []
    for _ in range(count):
        choice = rng.random()
        if choice < 0.4:
            c = nudge(SMALLEST_NORMAL | (SIGN_BIT if rng.random() < 0.5 else 0), rng.randint(0, 3))
            a = round_fraction(Fraction(rng.randint(1, 9), 1 << 30))
            b = power_of_two(-120 - rng.randint(0, 2), rng.random() < 0.5)
        elif choice < 0.8:
            a = pattern(rng.random() < 0.5, 127 - rng.randint(60, 66), rng.getrandbits(23))
            b = pattern(rng.random() < 0.5, 128 - ((a >> 23) & 0xFF) + rng.randint(-2, 1), rng.getrandbits(23))
            c = rng.choice([POSITIVE_ZERO, NEGATIVE_ZERO, 0x00012345, pattern(rng.random() < 0.5, 1, rng.getrandbits(23))])
        else:
            c = pattern(rng.random() < 0.5, rng.randint(1, 3), rng.getrandbits(23))
            a = negate(c) if rng.random() < 0.5 else c
            b = nudge(ONE, rng.randint(-2, 2))
            c = nudge(c, rng.randint(-2, 2))
        cases.append((a, b, c))
    return cases


def odd_with_bits(rng, bits):
    return rng.getrandbits(bits - 1) | 1 << (bits - 1) | 1 if bits > 1 else 1


def far_addend(rng, count):
    """Products on or near a rounding tie with an addend partly or wholly below the 74-bit window.

    The product's significand is m * n with odd m and n, each moved up to 24 bits, so its length says where it
    rounds: 25 bits is a tie, 24 or fewer is exact, and 26 bits ending in 1 lies just off a tie. The gap is the
    unit's alignment shift, ea + eb - ec - 100. From 74 on the whole addend is sticky, above 74 the unit clamps it,
    and from 51 to 73 it straddles the bottom of the window.
    """
    cases = []
    while len(cases) < count:
        kind = rng.random()
        if kind < 0.5:
            length = 25
        elif kind < 0.7:
            length = rng.randint(1, 24)
        elif kind < 0.85:
            length = 26
        else:
            length = None
        if length is None:
            a_significand = rng.getrandbits(23) | 1 << 23
            b_significand = rng.getrandbits(23) | 1 << 23
        else:
            m_bits = rng.randint(max(1, length - 24), min(24, length))
            m = odd_with_bits(rng, m_bits)
            n = odd_with_bits(rng, max(1, length - m_bits + rng.randint(0, 1)))
            if (m * n).bit_length() != length or n.bit_length() > 24:
                continue
            a_significand = m << (24 - m.bit_length())
            b_significand = n << (24 - n.bit_length())

        product_exponent = rng.randint(-20, 100)
        a_exponent = rng.randint(max(-126, product_exponent - 127), min(127, product_exponent + 126))
        b_exponent = product_exponent - a_exponent
        choice = rng.random()
        if choice < 0.55:
            gap = rng.randint(74, 100)
        elif choice < 0.75:
            gap = rng.randint(101, 250)
        else:
            gap = rng.randint(51, 73)
        c_biased = a_exponent + b_exponent + 254 - 100 - gap
        if not 1 <= c_biased <= 254:
            continue
        if rng.random() < 0.03:
            c = pattern(rng.random() < 0.5, 0, rng.getrandbits(23) if rng.random() < 0.5 else 0)
        else:
            c = pattern(rng.random() < 0.5, c_biased, rng.getrandbits(23))
        a = pattern(rng.random() < 0.5, a_exponent + 127, a_significand & 0x7FFFFF)
        b = pattern(rng.random() < 0.5, b_exponent + 127, b_significand & 0x7FFFFF)
        cases.append((a, b, c))
    return cases


def special_grid():
    return [(a, b, c) for a in SPECIAL_VALUES for b in SPECIAL_VALUES for c in SPECIAL_VALUES]


KINDS = {
    "random bits": random_bits,
    "mixed classes": mixed_classes,
    "close exponents": close_exponents,
    "cancellation": cancellation,
    "exponent carry": exponent_carry,
    "ties": ties,
    "near overflow": near_overflow,
    "near underflow": near_underflow,
    "far addend": far_addend,
}


def generate(seed, count):
    """Cases of every kind (count of each random kind) plus the special grid."""
    rng = random.Random(seed)
    groups = {name: make(rng, count) for name, make in KINDS.items()}
    groups["special grid"] = special_grid()
    return groups
