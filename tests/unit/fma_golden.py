"""Exact golden for one PE step: FP32 s_in + BF16 a * BF16 w, one rounding."""

QNAN = 0x7FC00000


def decode_bf16(bits):
    sign = (bits >> 15) & 1
    exp = (bits >> 7) & 0xFF
    frac = bits & 0x7F
    return sign, exp, frac


def decode_fp32(bits):
    sign = (bits >> 31) & 1
    exp = (bits >> 23) & 0xFF
    frac = bits & 0x7FFFFF
    return sign, exp, frac


def step(a, w, s):
    a_sign, a_exp, a_frac = decode_bf16(a)
    w_sign, w_exp, w_frac = decode_bf16(w)
    s_sign, s_exp, s_frac = decode_fp32(s)
    p_sign = a_sign ^ w_sign

    a_nan = a_exp == 0xFF and a_frac != 0
    w_nan = w_exp == 0xFF and w_frac != 0
    s_nan = s_exp == 0xFF and s_frac != 0
    a_inf = a_exp == 0xFF and a_frac == 0
    w_inf = w_exp == 0xFF and w_frac == 0
    s_inf = s_exp == 0xFF and s_frac == 0
    a_zero = a_exp == 0
    w_zero = w_exp == 0
    s_zero = s_exp == 0

    # NaN and infinity
    if a_nan or w_nan or s_nan:
        return QNAN
    if (a_inf and w_zero) or (w_inf and a_zero):
        return QNAN
    p_inf = a_inf or w_inf
    if p_inf and s_inf and p_sign != s_sign:
        return QNAN
    if p_inf:
        return (p_sign << 31) | 0x7F800000
    if s_inf:
        return (s_sign << 31) | 0x7F800000

    # Exact sum as an integer times 2**-400
    p_zero = a_zero or w_zero
    if p_zero:
        p_mag = 0
    else:
        p_mag = ((0x80 | a_frac) * (0x80 | w_frac)) << (a_exp + w_exp - 268 + 400)
    s_mag = 0 if s_zero else (0x800000 | s_frac) << (s_exp - 150 + 400)
    total = (-p_mag if p_sign else p_mag) + (-s_mag if s_sign else s_mag)

    if total == 0:
        negative = p_zero and s_zero and p_sign and s_sign
        return 0x80000000 if negative else 0

    sign = 1 if total < 0 else 0
    mag = abs(total)

    # Round to 24 significant bits, ties to even, unbounded exponent
    length = mag.bit_length()
    if length > 24:
        drop = length - 24
        kept = mag >> drop
        rest = mag & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            drop += 1
        scale = drop
    else:
        kept = mag << (24 - length)
        scale = length - 24

    # kept is 1.f with 23 fraction bits, value kept * 2**(scale - 400)
    exp = scale - 400 + 23 + 127
    if exp >= 255:
        return (sign << 31) | 0x7F800000
    if exp <= 0:
        return sign << 31
    return (sign << 31) | (exp << 23) | (kept & 0x7FFFFF)
