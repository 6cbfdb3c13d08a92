"""FP32 unit test vector generator"""

import random

import fp32_reference as reference

MASK = 0xFFFFFFFF


def pack(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_special(rng):
    choice = rng.randrange(6)
    sign = rng.getrandbits(1)
    if choice == 0:
        return pack(sign, 0, 0)
    if choice == 1:
        return pack(sign, 0, rng.randint(1, 0x7FFFFF))
    if choice == 2:
        return pack(sign, 0xFF, 0)
    if choice == 3:
        return pack(sign, 0xFF, rng.randint(1, 0x7FFFFF))
    if choice == 4:
        return pack(sign, 0xFF, 0x400000 | rng.getrandbits(22))
    return random_normal(rng)


def neighbour(rng, word, spread=3):
    """Step a word a few units in the last place, staying within one sign."""
    magnitude = (word & 0x7FFFFFFF) + rng.randint(-spread, spread)
    magnitude = min(max(magnitude, 0), 0x7FFFFFFF)
    return (word & 0x80000000) | magnitude


def float_from_fraction(sign, numerator, denominator):
    """Nearest FP32 pattern to numerator / denominator, truncated, for seeding boundaries."""
    exponent = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -exponent)) < (denominator << max(0, exponent)):
        exponent -= 1
    scaled = (numerator << max(0, 23 - exponent)) // (denominator << max(0, exponent - 23))
    biased = exponent + 127
    if biased < 1 or biased > 254:
        return None
    return pack(sign, biased, scaled - (1 << 23))


# Operand pairs for the adder

def add_random_bits(rng):
    return rng.getrandbits(32), rng.getrandbits(32)


def add_random_normal(rng):
    a = random_normal(rng)
    exponent = (a >> 23) & 0xFF
    low = max(1, exponent - 30)
    high = min(254, exponent + 30)
    return a, random_normal(rng, low, high)


def add_cancellation(rng):
    a = random_normal(rng)
    b = neighbour(rng, a ^ 0x80000000, 4)
    if rng.random() < 0.3:
        b = neighbour(rng, b, 1 << rng.randint(2, 23))
    if rng.random() < 0.2:
        b = (b & 0x807FFFFF) | (((((b >> 23) & 0xFF) + rng.choice((-1, 1))) & 0xFF) << 23)
    return a, b


def add_large_gap(rng):
    a = random_normal(rng, 60, 254)
    exponent = (a >> 23) & 0xFF
    gap = rng.choice((rng.randint(20, 30), rng.randint(31, 60), rng.randint(60, 253)))
    b = pack(rng.getrandbits(1), max(1, exponent - gap), rng.getrandbits(23))
    return (a, b) if rng.getrandbits(1) else (b, a)


def add_overflow(rng):
    a = pack(rng.getrandbits(1), rng.randint(250, 254), rng.getrandbits(23))
    if rng.random() < 0.5:
        a = neighbour(rng, a | 0x7F7FFFF0, 8)
        a = min(a & 0x7FFFFFFF, 0x7F7FFFFF) | (a & 0x80000000)
    exponent = (a >> 23) & 0xFF
    b = pack(a >> 31, rng.randint(max(1, exponent - 26), exponent), rng.getrandbits(23))
    return a, b


def add_underflow(rng):
    a = pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
    b = pack(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
    if rng.random() < 0.5:
        b = neighbour(rng, a ^ 0x80000000, 1 << rng.randint(0, 23))
    return a, b


def add_special(rng):
    a = random_special(rng)
    b = random_special(rng) if rng.random() < 0.7 else random_normal(rng)
    return (a, b) if rng.getrandbits(1) else (b, a)


def add_tie(rng):
    a = random_normal(rng, 30, 254)
    exponent = (a >> 23) & 0xFF
    gap = rng.randint(1, 26)
    kept = rng.randint(0, 23)
    fraction = (rng.getrandbits(23) >> kept) << kept
    b = pack(rng.getrandbits(1), exponent - gap, fraction)
    return a, b


def add_zero(rng):
    a = pack(rng.getrandbits(1), rng.choice((0, 0, rng.randint(1, 254))), rng.getrandbits(23))
    if a & 0x7F800000 == 0 and rng.getrandbits(1):
        a &= 0x80000000
    b = a ^ 0x80000000 if rng.getrandbits(1) else pack(rng.getrandbits(1), 0, rng.choice((0, rng.getrandbits(23))))
    return a, b


ADD_GENERATORS = [
    (add_random_bits, 2),
    (add_random_normal, 5),
    (add_cancellation, 3),
    (add_large_gap, 2),
    (add_overflow, 1),
    (add_underflow, 2),
    (add_special, 1),
    (add_tie, 3),
    (add_zero, 1),
]


# Operand pairs for the multiplier

def mul_random_bits(rng):
    return rng.getrandbits(32), rng.getrandbits(32)


def mul_random_normal(rng):
    return random_normal(rng, 64, 190), random_normal(rng, 64, 190)


def mul_boundary(rng, numerator, denominator):
    a = random_normal(rng, 1, 254)
    a_sign, _, a_significand, a_exponent = reference.unpack(a)
    if a_exponent >= 0:
        b = float_from_fraction(rng.getrandbits(1), numerator, denominator * a_significand << a_exponent)
    else:
        b = float_from_fraction(rng.getrandbits(1), numerator << -a_exponent, denominator * a_significand)
    if b is None:
        return a, random_normal(rng)
    return a, neighbour(rng, b, 2)


def mul_overflow(rng):
    return mul_boundary(rng, 1 << 128, 1)


def mul_underflow(rng):
    return mul_boundary(rng, 1, 1 << 126)


def mul_special(rng):
    a = random_special(rng)
    b = random_special(rng) if rng.random() < 0.7 else random_normal(rng)
    return (a, b) if rng.getrandbits(1) else (b, a)


def mul_tie(rng):
    width = rng.randint(1, 23)
    a_fraction = ((1 << width) | rng.getrandbits(width)) | 1
    b_fraction = ((1 << (24 - width)) | rng.getrandbits(24 - width)) | 1
    a = pack(rng.getrandbits(1), rng.randint(64, 190), (a_fraction << (23 - width)) & 0x7FFFFF)
    b = pack(rng.getrandbits(1), rng.randint(64, 190), (b_fraction << (23 - (24 - width))) & 0x7FFFFF)
    return a, b


def mul_wide(rng):
    return random_normal(rng), random_normal(rng)


def mul_zero(rng):
    a = pack(rng.getrandbits(1), 0, rng.choice((0, rng.getrandbits(23))))
    b = random_normal(rng) if rng.getrandbits(1) else random_special(rng)
    return (a, b) if rng.getrandbits(1) else (b, a)


MUL_GENERATORS = [
    (mul_random_bits, 2),
    (mul_random_normal, 4),
    (mul_overflow, 2),
    (mul_underflow, 3),
    (mul_special, 1),
    (mul_tie, 3),
    (mul_wide, 2),
    (mul_zero, 1),
]


# Directed pairs for both units

DIRECTED = [
    (0x3F800000, 0x3F800000),
    (0x3F800000, 0xBF800000),
    (0x00000000, 0x80000000),
    (0x80000000, 0x80000000),
    (0x80000000, 0x00000000),
    (0x80000001, 0x80000000),
    (0x007FFFFF, 0x807FFFFF),
    (0x00800000, 0x80800001),
    (0x00800001, 0x80800000),
    (0x00800000, 0x00000001),
    (0x7F7FFFFF, 0x7F7FFFFF),
    (0x7F7FFFFF, 0x73800000),
    (0x7F7FFFFF, 0x73000000),
    (0x7F7FFFFF, 0x73000001),
    (0x3F800000, 0x33800000),
    (0x3F800001, 0x33800000),
    (0x3F800000, 0xB3800000),
    (0x3F800000, 0x3F800001),
    (0x7F800000, 0xFF800000),
    (0x7F800000, 0x7F800000),
    (0xFF800000, 0x00000000),
    (0x7F800000, 0x80000001),
    (0x7FC00000, 0x3F800000),
    (0xFFFFFFFF, 0x7F800000),
    (0x7F800001, 0x00000000),
    (0x1F800000, 0x1F800000),
    (0x1F800000, 0x1F7FFFFF),
    (0x20000000, 0x1F7FFFFF),
    (0x1FFFFFFF, 0x1F800001),
    (0x5F800000, 0x5F800000),
    (0x5F7FFFFF, 0x5F800000),
    (0x5F7FFFFF, 0x5F7FFFFF),
    (0x3FFFFFFF, 0x3FFFFFFF),
    (0x3F800001, 0x3F7FFFFF),
    (0x80000000, 0x3F800000),
    (0x3F800000, 0x80000000),
    (0x80000000, 0x00800000),
]


def generate(unit, count, seed):
    """Yield (valid, a, b, check, expected) for one unit."""
    rng = random.Random(f"{unit}-{seed}")
    operation = reference.add if unit == "add" else reference.mul
    generators = ADD_GENERATORS if unit == "add" else MUL_GENERATORS
    functions = [function for function, weight in generators for _ in range(weight)]
    directed = list(DIRECTED) + [(b, a) for a, b in DIRECTED]
    pending = [None, None]
    last = None
    issued = 0
    while issued < count:
        # Leave idle cycles in some stretches
        idle = (issued // 5000) % 4 == 3 and rng.random() < 0.25
        if idle:
            valid = 0
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
        else:
            valid = 1
            if issued < len(directed):
                a, b = directed[issued]
            else:
                a, b = rng.choice(functions)(rng)
            a &= MASK
            b &= MASK
            last = operation(a, b)
            issued += 1
        check = 0 if last is None else 1
        yield valid, a, b, check, 0 if last is None else last


def write(path, unit, count, seed):
    with open(path, "w") as handle:
        for valid, a, b, check, expected in generate(unit, count, seed):
            handle.write(f"{valid:x} {a:08x} {b:08x} {check:x} {expected:08x}\n")
