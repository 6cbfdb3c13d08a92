"""FP32 reference arithmetic"""

QUIET_NAN = 0x7FC00000


def unpack(word):
    """Return (sign, kind, significand, exponent) with value significand * 2**exponent."""
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0xFF:
        return sign, "nan" if fraction else "inf", 0, 0
    if exponent == 0:
        return sign, "zero", 0, 0
    return sign, "finite", (1 << 23) | fraction, exponent - 150


def round_pack(sign, significand, exponent):
    """Round the exact nonzero value significand * 2**exponent to FP32."""
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        rest = significand - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        exponent += shift
    else:
        kept = significand << (24 - length)
        exponent -= 24 - length
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1

    # Magnitude lies in [2**(exponent + 23), 2**(exponent + 24))
    biased = exponent + 23 + 127
    if biased >= 0xFF:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept - (1 << 23))


def add(a, b):
    a_sign, a_kind, a_significand, a_exponent = unpack(a)
    b_sign, b_kind, b_significand, b_exponent = unpack(b)
    if a_kind == "nan" or b_kind == "nan":
        return QUIET_NAN
    if a_kind == "inf" and b_kind == "inf":
        return QUIET_NAN if a_sign != b_sign else (a_sign << 31) | 0x7F800000
    if a_kind == "inf":
        return (a_sign << 31) | 0x7F800000
    if b_kind == "inf":
        return (b_sign << 31) | 0x7F800000
    if a_kind == "zero" and b_kind == "zero":
        return (a_sign & b_sign) << 31
    if a_kind == "zero":
        return b & 0xFFFFFFFF
    if b_kind == "zero":
        return a & 0xFFFFFFFF

    # Sum exactly at the smaller exponent
    base = min(a_exponent, b_exponent)
    a_value = a_significand << (a_exponent - base)
    b_value = b_significand << (b_exponent - base)
    total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), base)


def mul(a, b):
    a_sign, a_kind, a_significand, a_exponent = unpack(a)
    b_sign, b_kind, b_significand, b_exponent = unpack(b)
    sign = a_sign ^ b_sign
    if a_kind == "nan" or b_kind == "nan":
        return QUIET_NAN
    if (a_kind == "inf" and b_kind == "zero") or (a_kind == "zero" and b_kind == "inf"):
        return QUIET_NAN
    if a_kind == "inf" or b_kind == "inf":
        return (sign << 31) | 0x7F800000
    if a_kind == "zero" or b_kind == "zero":
        return sign << 31
    return round_pack(sign, a_significand * b_significand, a_exponent + b_exponent)
