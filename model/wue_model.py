# Parotia-WUE reference model

import math

WINDOW_ENTRIES = 16
BANKS = 4
QNAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF
LFSR_RESET = 0x2545F491
LFSR_TAPS = 0x80200003


# Decode and encode binary32

def decode(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan",) if fraction else ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    return ("num", sign, (1 << 23) | fraction, exponent - 150)


def zero(sign):
    return sign << 31


def infinity(sign):
    return (sign << 31) | 0x7F800000


def round_exact(sign, mantissa, exponent):
    # Round to 24 bits with an unbounded exponent, then flush or overflow
    if mantissa == 0:
        return zero(sign)
    length = mantissa.bit_length()
    if length > 24:
        shift = length - 24
        keep = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (keep & 1)):
            keep += 1
        if keep == (1 << 24):
            keep >>= 1
            shift += 1
        exponent += shift
    else:
        keep = mantissa << (24 - length)
        exponent -= 24 - length
    unbiased = exponent + 23
    if unbiased >= 128:
        return infinity(sign)
    if unbiased < -126:
        return zero(sign)
    return (sign << 31) | ((unbiased + 127) << 23) | (keep & 0x7FFFFF)


def is_nan(bits):
    return ((bits >> 23) & 0xFF) == 0xFF and (bits & 0x7FFFFF) != 0


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


# Arithmetic

def add(a_bits, b_bits):
    a = decode(a_bits)
    b = decode(b_bits)
    if a[0] == "nan" or b[0] == "nan":
        return QNAN
    if a[0] == "inf" and b[0] == "inf":
        return infinity(a[1]) if a[1] == b[1] else QNAN
    if a[0] == "inf":
        return infinity(a[1])
    if b[0] == "inf":
        return infinity(b[1])
    if a[0] == "zero" and b[0] == "zero":
        return zero(a[1] & b[1])
    if a[0] == "zero":
        return round_exact(b[1], b[2], b[3])
    if b[0] == "zero":
        return round_exact(a[1], a[2], a[3])
    exponent = min(a[3], b[3])
    a_value = (a[2] << (a[3] - exponent)) * (-1 if a[1] else 1)
    b_value = (b[2] << (b[3] - exponent)) * (-1 if b[1] else 1)
    total = a_value + b_value
    if total == 0:
        return zero(0)
    return round_exact(1 if total < 0 else 0, abs(total), exponent)


def negate(bits):
    return bits ^ 0x80000000


def sub(a_bits, b_bits):
    return add(a_bits, negate(b_bits))


def mul(a_bits, b_bits):
    a = decode(a_bits)
    b = decode(b_bits)
    if a[0] == "nan" or b[0] == "nan":
        return QNAN
    sign = a[1] ^ b[1]
    if a[0] == "inf" or b[0] == "inf":
        if a[0] == "zero" or b[0] == "zero":
            return QNAN
        return infinity(sign)
    if a[0] == "zero" or b[0] == "zero":
        return zero(sign)
    return round_exact(sign, a[2] * b[2], a[3] + b[3])


def from_parts(mantissa, exponent):
    return round_exact(0, mantissa, exponent)


def scale(bits, power):
    # Only for normal values that stay normal, where the scaling is exact
    return bits + (power << 23)


# Reciprocal square root

def rsqrt_table_entry(index):
    q = index >> 6
    f = index & 63
    # Y = round(512 / sqrt(2**q * (129 + 2f) / 128)), exact integer rounding
    numerator = 512 * 512 * 128
    denominator = (1 << q) * (129 + 2 * f)
    y = math.isqrt(numerator // denominator)
    while denominator * (y + 1) * (y + 1) <= numerator:
        y += 1
    while denominator * y * y > numerator:
        y -= 1
    if 4 * numerator >= denominator * (2 * y + 1) * (2 * y + 1):
        y += 1
    return y


RSQRT_TABLE = [rsqrt_table_entry(i) for i in range(128)]


def rsqrt(x_bits):
    """Return (result bits, clamp flag)."""
    x = decode(x_bits)
    if x[0] == "nan":
        return QNAN, False
    if x[0] == "zero":
        return MAX_FINITE, True
    if x[0] == "inf":
        return (0, False) if x[1] == 0 else (QNAN, False)
    if x[1] == 1:
        return QNAN, False
    biased = (x_bits >> 23) & 0xFF
    fraction = x_bits & 0x7FFFFF
    e = biased - 127
    k = e // 2
    q = e - 2 * k
    y = RSQRT_TABLE[64 * q + (fraction >> 17)]
    scaled = from_parts((1 << 23) | fraction, q - 23)
    t = mul(scaled, from_parts(y * y, -18))
    u = sub(0x3FC00000, scale(t, -1))
    y1 = mul(from_parts(y, -9), u)
    return scale(y1, -k), False


# BF16 conversion and stochastic rounding

def bf16_to_f32(bits):
    return (bits & 0xFFFF) << 16


def round_bf16(f_bits, random16):
    if is_nan(f_bits):
        return 0x7FC0
    high = f_bits >> 16
    low = f_bits & 0xFFFF
    if low + random16 >= 0x10000:
        return (high + 1) & 0xFFFF
    return high


def lfsr_next(state):
    carry = state & 1
    state >>= 1
    if carry:
        state ^= LFSR_TAPS
    return state


# Bank update

def adam_update(row_bits, gradient, params, random32):
    """Return (new row bits, lane fields) for one update."""
    lr, beta1, beta2, c1, c2, eps = params
    w = (row_bits >> 32) & 0xFFFFFFFF
    m = (row_bits >> 16) & 0xFFFF
    v = row_bits & 0xFFFF
    mf = bf16_to_f32(m)
    vf = bf16_to_f32(v)
    m1 = add(mul(beta1, mf), mul(c1, gradient))
    v1 = add(mul(beta2, vf), mul(c2, mul(gradient, gradient)))
    x = add(v1, eps)
    y, clamp = rsqrt(x)
    d = mul(mul(lr, m1), y)
    w1 = sub(w, d)
    m_new = round_bf16(m1, random32 & 0xFFFF)
    v_new = round_bf16(v1, random32 >> 16)
    ovf = ((m_new >> 7) & 0xFF) == 0xFF or ((v_new >> 7) & 0xFF) == 0xFF
    flags = {"clamp": clamp, "nan": is_nan(w1), "inf": is_inf(w1), "ovf": ovf}
    return (w1 << 32) | (m_new << 16) | v_new, w1, flags


def lane_update(bank_row, w1, parity, flags):
    return (1 | (bank_row << 1) | (w1 << 10) | (parity << 43)
            | (int(flags["clamp"]) << 44) | (int(flags["nan"]) << 45)
            | (int(flags["inf"]) << 46) | (int(flags["ovf"]) << 47))


def lane_marker(count, parity):
    return 1 | ((count & 0xFFFFFFFF) << 10) | (1 << 42) | (parity << 43)


# Coalescing window and whole block

class Entry:
    def __init__(self, row, step, gradient):
        self.row = row
        self.step = step
        self.sums = [gradient, 0x80000000]
        self.hits = 1

    def value(self):
        return add(self.sums[0], self.sums[1])


class Engine:
    """Untimed model of the block as seen at its ports."""

    def __init__(self, window_entries=WINDOW_ENTRIES):
        self.window_entries = window_entries
        self.rows = {}
        self.lanes = [[] for _ in range(BANKS)]
        self.core_reset()

    def core_reset(self):
        self.window = []
        self.step = 0
        self.queues = [[] for _ in range(BANKS)]
        self.lfsr = [LFSR_RESET] * BANKS
        self.applied = [0] * BANKS
        self.params = {}
        self.commits = 0
        self.steps_done = 0
        self.errors = 0

    def commit(self, params):
        self.params[self.commits] = tuple(params)
        self.commits += 1

    # Gradient link

    def beat(self, pairs, last):
        """pairs: four tuples (enable, reserved, row, bf16 gradient)."""
        groups = []
        by_row = {}
        for enable, reserved, row, gradient in pairs:
            if not enable:
                continue
            if reserved:
                self.errors = min(self.errors + 1, 0xFFFF)
                continue
            if row not in by_row:
                by_row[row] = []
                groups.append(row)
            by_row[row].append(bf16_to_f32(gradient))
        hit_entries = []
        misses = []
        current = [e for e in self.window if e.step == self.step]
        for row in groups:
            members = by_row[row]
            if len(members) == 1:
                total = members[0]
            elif len(members) == 2:
                total = add(members[0], members[1])
            elif len(members) == 3:
                total = add(add(members[0], members[1]), members[2])
            else:
                total = add(add(members[0], members[1]), add(members[2], members[3]))
            match = [e for e in current if e.row == row]
            if match:
                entry = match[0]
                entry.sums[0 if entry.hits % 2 == 0 else 1] = add(
                    entry.sums[0 if entry.hits % 2 == 0 else 1], total)
                entry.hits += 1
                hit_entries.append(entry)
            else:
                misses.append(Entry(row, self.step, total))
                hit_entries.append(misses[-1])

        # Evict least recent entries of this step
        excess = len(current) + len(misses) - self.window_entries
        if excess > 0:
            victims = [e for e in self.window
                       if e.step == self.step and e not in hit_entries][:excess]
            for entry in victims:
                self.window.remove(entry)
                self.leave(entry)

        # Move taken and hit entries to the recent end
        for entry in hit_entries:
            if entry in self.window:
                self.window.remove(entry)
        self.window.extend(hit_entries)

        if last:
            self.end_step()

    def end_step(self):
        for entry in [e for e in self.window if e.step == self.step]:
            self.window.remove(entry)
            self.leave(entry)
        for bank in range(BANKS):
            self.queues[bank].append(("marker", self.step))
        self.step += 1

    def leave(self, entry):
        self.queues[entry.row & 3].append(("update", entry.step, entry.row >> 2, entry.value()))

    # Banks

    def flush(self):
        for bank in range(BANKS):
            for item in self.queues[bank]:
                if item[0] == "marker":
                    step = item[1]
                    self.lanes[bank].append(lane_marker(self.applied[bank], step & 1))
                    self.applied[bank] = 0
                    if bank == BANKS - 1:
                        self.steps_done += 1
                    continue
                _, step, bank_row, gradient = item
                if step not in self.params:
                    raise ValueError("step %d has no committed parameters" % step)
                row = (bank_row << 2) | bank
                if row not in self.rows:
                    raise ValueError("row %d is used before it is written" % row)
                new_row, w1, flags = adam_update(self.rows[row], gradient,
                                                 self.params[step], self.lfsr[bank])
                self.rows[row] = new_row
                self.lfsr[bank] = lfsr_next(self.lfsr[bank])
                self.applied[bank] += 1
                self.lanes[bank].append(lane_update(bank_row, w1, step & 1, flags))
            self.queues[bank] = []

    def drained(self):
        return not self.window and all(not q for q in self.queues)

    # Row access

    def row_write(self, row, bits):
        self.flush()
        self.rows[row] = bits

    def row_read(self, row):
        self.flush()
        return self.rows[row]

    def forget_rows(self, rows):
        for row in rows:
            self.rows.pop(row, None)
