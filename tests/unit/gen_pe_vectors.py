"""Write PE test vectors: one line of a, w, s_in and the expected sum in hex."""

import argparse
import random

from fma_golden import step

SPECIAL_BF16 = [0x0000, 0x8000, 0x0001, 0x807F, 0x0040, 0x7F80, 0xFF80,
                0x7FC0, 0xFFC1, 0x7F81, 0x3F80, 0xBF80, 0x7F7F, 0xFF7F,
                0x0080, 0x8080, 0x00FF]
SPECIAL_FP32 = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000,
                0xFF800000, 0x7FC00000, 0xFFFFFFFF, 0x7F800001, 0x3F800000,
                0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000,
                0x00FFFFFF]


def bf16(sign, exp, frac):
    return (sign << 15) | (exp << 7) | frac


def fp32(sign, exp, frac):
    return (sign << 31) | (exp << 23) | frac


def clamp_exp(exp):
    return max(1, min(254, exp))


def random_normal_pair(rng, low=1, high=254):
    a = bf16(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(7))
    w = bf16(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(7))
    return a, w


def product_exp(a, w):
    """Unbiased exponent of the product's leading bit, ignoring the carry."""
    return ((a >> 7) & 0xFF) + ((w >> 7) & 0xFF) - 254


def case_random_bits(rng):
    return rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(32)


def case_exp_difference(rng):
    # Sum exponent placed 0 to 45 above or below the product
    a, w = random_normal_pair(rng, 40, 215)
    delta = rng.randint(-45, 45)
    s_exp = clamp_exp(product_exp(a, w) + 127 + delta)
    s = fp32(rng.getrandbits(1), s_exp, rng.getrandbits(23))
    return a, w, s


def case_cancellation(rng):
    # Sum is minus the product plus a few ulps
    a, w = random_normal_pair(rng, 60, 195)
    mant = (0x80 | (a & 0x7F)) * (0x80 | (w & 0x7F))
    exp = product_exp(a, w) + 127
    if mant >= 1 << 15:
        exp += 1
        sig = mant << 8
    else:
        sig = mant << 9
    sig += rng.randint(-3, 3) << rng.randint(0, 8)
    sig = max(1 << 23, min((1 << 24) - 1, sig))
    sign = ((a >> 15) ^ (w >> 15)) ^ 1
    return a, w, fp32(sign, clamp_exp(exp), sig & 0x7FFFFF)


def case_tie(rng):
    # Product worth exactly half an ulp of the sum, or half plus or minus one product ulp
    s_exp = rng.randint(30, 230)
    s = fp32(rng.getrandbits(1), s_exp, rng.getrandbits(23))
    target = s_exp - 127 - 24
    a_exp = rng.randint(max(1, target + 127 - 120), min(254, target + 127 + 120))
    w_exp = target + 254 - a_exp
    if not 1 <= w_exp <= 254:
        a_exp, w_exp = 127, target + 127
    frac_choice = rng.choice([(0, 0), (0, 0), (1, 0), (0x7F, 0), (0x40, 0x40)])
    a = bf16(rng.getrandbits(1), a_exp, frac_choice[0])
    w = bf16(rng.getrandbits(1), clamp_exp(w_exp), frac_choice[1])
    return a, w, s


def case_overflow(rng):
    # Large products and sums near the top of the range
    a = bf16(rng.getrandbits(1), rng.randint(180, 254), rng.getrandbits(7))
    w = bf16(rng.getrandbits(1), rng.randint(100, 254), rng.getrandbits(7))
    s = fp32(rng.getrandbits(1), rng.randint(240, 254), rng.getrandbits(23))
    if rng.random() < 0.3:
        s = fp32(rng.getrandbits(1), 254, 0x7FFFFF - rng.getrandbits(4))
    return a, w, s


def case_underflow(rng):
    # Product and sum near 2**-126, including round-up into the normal range
    a_exp = rng.randint(1, 127)
    w_exp = clamp_exp(rng.randint(-2, 4) + 127 - a_exp)
    a = bf16(rng.getrandbits(1), a_exp, rng.getrandbits(7))
    w = bf16(rng.getrandbits(1), w_exp, rng.getrandbits(7))
    s_exp = rng.choice([0, 1, 1, 2, 3])
    s_frac = rng.getrandbits(23)
    if rng.random() < 0.3:
        s_frac = 0x7FFFFF - rng.getrandbits(3)
    return a, w, fp32(rng.getrandbits(1), s_exp, s_frac)


def case_specials(rng):
    a = rng.choice(SPECIAL_BF16) if rng.random() < 0.7 else rng.getrandbits(16)
    w = rng.choice(SPECIAL_BF16) if rng.random() < 0.7 else rng.getrandbits(16)
    s = rng.choice(SPECIAL_FP32) if rng.random() < 0.7 else rng.getrandbits(32)
    return a, w, s


CASES = [
    (case_random_bits, 3),
    (case_exp_difference, 5),
    (case_cancellation, 3),
    (case_tie, 2),
    (case_overflow, 1),
    (case_underflow, 2),
    (case_specials, 1),
]


def directed():
    vectors = []
    for a in SPECIAL_BF16:
        for w in SPECIAL_BF16:
            for s in SPECIAL_FP32:
                vectors.append((a, w, s))
    # Every exponent difference from -40 to 40 with all-ones fractions
    for delta in range(-40, 41):
        for sign in (0, 1):
            vectors.append((0x3FFF, 0x3FFF, fp32(sign, 127 + delta, 0x7FFFFF)))
            vectors.append((0x3F80, 0x3F80, fp32(sign, 127 + delta, 0x000001)))
    # Exact cancellation of both signs
    vectors.append((0x3F80, 0x3F80, 0xBF800000))
    vectors.append((0xBF80, 0x3F80, 0x3F800000))
    # 1.0 + 2**-24 (tie to even, down) and (1 + 2**-23) + 2**-24 (tie, up)
    vectors.append((0x3F80, 0x3380, 0x3F800000))
    vectors.append((0x3F80, 0x3380, 0x3F800001))
    # Largest finite sum plus half an ulp overflows, less than half does not
    vectors.append((0x7380, 0x3F80, 0x7F7FFFFF))
    vectors.append((0x7300, 0x3F80, 0x7F7FFFFF))
    # Just below 2**-126 rounding up to it, and staying below it
    vectors.append((0x0080, 0xBF80, 0x00FFFFFF))
    vectors.append((0x0080, 0x3F00, 0x80800000))
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = directed()
    weights = [weight for _, weight in CASES]
    makers = [maker for maker, _ in CASES]
    while len(vectors) < args.count:
        maker = rng.choices(makers, weights)[0]
        vectors.append(maker(rng))

    with open(args.output, "w") as out:
        for a, w, s in vectors:
            out.write(f"{a:04x}{w:04x}{s:08x}{step(a, w, s):08x}\n")
    print(f"{len(vectors)} vectors")


if __name__ == "__main__":
    main()
