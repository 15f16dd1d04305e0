"""Self-tests of the reference model and of the generated vector cases."""

import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gemm_model as gm  # noqa: E402
import gen_cases  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
QNAN = 0x7FC00000


# Independent reference, written on Fractions and Python's own float decoding

def ref_operand(bits32):
    sign = bits32 >> 31
    if (bits32 >> 23) & 0xFF == 0:
        return ("zero", sign, Fraction(0))
    x = struct.unpack(">f", struct.pack(">I", bits32))[0]
    if math.isnan(x):
        return ("nan", sign, None)
    if math.isinf(x):
        return ("inf", sign, None)
    return ("num", sign, Fraction(x))


def ref_round(exact):
    negative = exact < 0
    magnitude = abs(exact)
    k = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** k > magnitude:
        k -= 1
    while Fraction(2) ** (k + 1) <= magnitude:
        k += 1
    q = round(magnitude / Fraction(2) ** (k - 23))  # Fraction rounds half to even
    if q == 1 << 24:
        q >>= 1
        k += 1
    if k >= 128:
        return 0xFF800000 if negative else 0x7F800000
    if k < -126:
        return 0x80000000 if negative else 0x00000000
    return (negative << 31) | ((k + 127) << 23) | (q - (1 << 23))


def ref_step(act, weight, psum):
    a = ref_operand(act << 16)
    w = ref_operand(weight << 16)
    s = ref_operand(psum)
    if "nan" in (a[0], w[0], s[0]):
        return QNAN
    p_sign = a[1] ^ w[1]
    if "inf" in (a[0], w[0]):
        if "zero" in (a[0], w[0]):
            return QNAN
        if s[0] == "inf" and s[1] != p_sign:
            return QNAN
        return 0xFF800000 if p_sign else 0x7F800000
    if s[0] == "inf":
        return 0xFF800000 if s[1] else 0x7F800000
    exact = a[2] * w[2] + s[2]
    if exact == 0:
        both_negative_zero = a[2] * w[2] == 0 and p_sign and s[0] == "zero" and s[1]
        return 0x80000000 if both_negative_zero else 0x00000000
    return ref_round(exact)


def ref_column(acts, weights):
    psum = 0
    for a, w in zip(acts, weights):
        psum = ref_step(a, w, psum)
    return psum


def bf16_of(x):
    bits = struct.unpack(">I", struct.pack(">f", x))[0]
    assert bits & 0xFFFF == 0, x
    return bits >> 16


def fp32_of(x):
    return struct.unpack(">I", struct.pack(">f", x))[0]


# Known bit patterns

@pytest.mark.parametrize("value,bits", [
    (1.0, 0x3F80), (-2.0, 0xC000), (0.5, 0x3F00), (3.0, 0x4040), (2.0**-126, 0x0080),
    (-(2.0**127) * (2 - 2.0**-7), 0xFF7F),
])
def test_bf16_patterns(value, bits):
    v = gm.decode_bf16(bits)
    assert v.kind == "finite"
    assert (-1) ** v.sign * Fraction(v.mant) * Fraction(2) ** v.exp == Fraction(value)


@pytest.mark.parametrize("bits,kind,sign", [
    (0x0000, "zero", 0), (0x8000, "zero", 1), (0x0001, "zero", 0), (0x807F, "zero", 1),
    (0x7F80, "inf", 0), (0xFF80, "inf", 1), (0x7FC0, "nan", 0), (0xFF81, "nan", 1),
])
def test_bf16_specials(bits, kind, sign):
    v = gm.decode_bf16(bits)
    assert (v.kind, v.sign) == (kind, sign)


def test_fp32_patterns():
    assert gm.round_to_fp32(0, 1, 0) == 0x3F800000
    assert gm.round_to_fp32(0, 7, 0) == 0x40E00000
    assert gm.round_to_fp32(1, 3, -1) == 0xBFC00000
    assert gm.round_to_fp32(0, (1 << 24) - 1, 104) == 0x7F7FFFFF
    assert gm.decode_fp32(0x00000001).kind == "zero"
    assert gm.decode_fp32(0x807FFFFF) == gm.Value("zero", 1)


# Hand-worked steps, one group per rule

ONE, TWO, THREE = 0x3F80, 0x4000, 0x4040
F_ONE = 0x3F800000


@pytest.mark.parametrize("act,weight,psum,result", [
    # plain values
    (ONE, ONE, 0, F_ONE),
    (TWO, THREE, F_ONE, 0x40E00000),
    (0xBF80, THREE, 0x40E00000, 0x40800000),
    # subnormal inputs read as zero
    (0x0001, ONE, F_ONE, F_ONE),
    (ONE, 0x807F, F_ONE, F_ONE),
    (ONE, ONE, 0x00000001, F_ONE),
    (0x0000, ONE, 0x80000005, 0x00000000),
    (0x8000, ONE, 0x80000005, 0x80000000),
    (0x8001, ONE, 0x80000000, 0x80000000),
    # NaN, canonical whatever the payload
    (0x7FC0, ONE, 0, QNAN),
    (ONE, 0xFFFF, 0, QNAN),
    (ONE, ONE, 0x7F800001, QNAN),
    (0x7F81, 0x0000, 0xFF800000, QNAN),
    (0x7F80, 0x0000, 0, QNAN),
    (0x7F80, 0x0001, F_ONE, QNAN),
    (0xFF80, ONE, 0x7F800000, QNAN),
    (0x7F80, 0xBF80, 0x7F800000, QNAN),
    # infinities
    (0x7F80, ONE, 0xFF7FFFFF, 0x7F800000),
    (0x7F80, 0xBF80, 0, 0xFF800000),
    (0x7F80, 0x7F80, 0x7F800000, 0x7F800000),
    (0x0000, ONE, 0xFF800000, 0xFF800000),
    (0x7F7F, 0x7F7F, 0xFF800000, 0xFF800000),
    # signed zeros
    (0x8000, ONE, 0x80000000, 0x80000000),
    (0x8000, ONE, 0x00000000, 0x00000000),
    (0x0000, ONE, 0x80000000, 0x00000000),
    (0x8000, 0x8000, 0x80000000, 0x00000000),
    (ONE, 0xBF80, F_ONE, 0x00000000),
    (0xBF80, ONE, F_ONE, 0x00000000),
    # ties and rounding at 1.0, where the FP32 ulp is 2**-23
    (0x3380, ONE, F_ONE, F_ONE),
    (0x3380, ONE, 0x3F800001, 0x3F800002),
    (0x3300, ONE, 0x3F800001, 0x3F800001),
    (0x3381, ONE, F_ONE, 0x3F800001),
    (0xB380, ONE, 0xBF800001, 0xBF800002),
    (0x3380, ONE, 0x3FFFFFFF, 0x40000000),
    # overflow
    (0x7F7F, 0x7F7F, 0, 0x7F800000),
    (0x7F7F, 0xFF7F, 0, 0xFF800000),
    (0x7380, ONE, 0x7F7FFFFF, 0x7F800000),
    (0x7300, ONE, 0x7F7FFFFF, 0x7F800000),
    (0x7280, ONE, 0x7F7FFFFF, 0x7F7FFFFF),
    (0xF300, ONE, 0xFF7FFFFF, 0xFF800000),
    (0x7F7F, ONE, 0x7F7F0000, 0x7F800000),
    # flush after rounding, near 2**-126
    (0x0080, ONE, 0, 0x00800000),
    (0x0100, 0x3F00, 0, 0x00800000),
    (0x0080, 0x3F00, 0, 0x00000000),
    (0x8080, 0x3F00, 0, 0x80000000),
    (0x3480, 0x8080, 0x00800000, 0x00000000),
    (0x3400, 0x8080, 0x00800000, 0x00000000),
    (0x3300, 0x8080, 0x00800000, 0x00800000),
    (0x3280, 0x8080, 0x00800000, 0x00800000),
    (0x3400, 0x0080, 0x00800000, 0x00800001),
    (0x3480, 0x0080, 0x00800000, 0x00800002),
    (0x3480, 0x0080, 0x80800000, 0x80000000),
    (0x1F80, 0x1F80, 0, 0x00000000),
    (0x9F80, 0x1F80, 0, 0x80000000),
])
def test_hand_worked(act, weight, psum, result):
    assert gm.pe_step(act, weight, psum) == result
    assert ref_step(act, weight, psum) == result


def test_no_intermediate_rounding():
    # 1 + 2**-24 + 2**-47 lies just above the tie, so it must round up
    assert gm.pe_step(ONE, ONE, 0x33800001) == 0x3F800001
    # 2**60 + (2**36 + 2**13): tie bit plus a far sticky bit
    s_in = gm.round_to_fp32(0, (1 << 23) + 1, 13)
    assert gm.pe_step(0x5D80, ONE, s_in) == 0x5D800001


# Random steps against the references

def random_bf16(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([0x0000, 0x8000, 0x0001, 0x807F, 0x7F80, 0xFF80, 0x7FC0, 0xFF81, 0x7F7F, 0x0080])
    if pick < 0.3:
        return rng.getrandbits(16)
    return (rng.getrandbits(1) << 15) | (rng.randint(100, 154) << 7) | rng.getrandbits(7)


def random_fp32(rng, act, weight):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([0, 0x80000000, 0x00000001, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F7FFFFF, 0x00800000])
    if pick < 0.3:
        return rng.getrandbits(32)
    # near the product, to provoke cancellation and ties
    exponent = ((act >> 7) & 0xFF) + ((weight >> 7) & 0xFF) - 127 + rng.randint(-30, 30)
    exponent = min(max(exponent, 1), 254)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def test_random_against_fractions():
    rng = random.Random(11)
    for _ in range(40000):
        a, w = random_bf16(rng), random_bf16(rng)
        s = random_fp32(rng, a, w)
        assert gm.pe_step(a, w, s) == ref_step(a, w, s), (hex(a), hex(w), hex(s))


def test_random_near_smallest_normal():
    rng = random.Random(14)
    for _ in range(20000):
        if rng.random() < 0.5:
            a = (rng.getrandbits(1) << 15) | (rng.randint(60, 70) << 7) | rng.getrandbits(7)
            w = (rng.getrandbits(1) << 15) | (rng.randint(60, 70) << 7) | rng.getrandbits(7)
            s = (rng.getrandbits(1) << 31) | (rng.randint(0, 3) << 23) | rng.getrandbits(23)
        else:
            # a few ulps either side of 2**-126
            a = (rng.getrandbits(1) << 15) | (rng.randint(100, 107) << 7) | rng.getrandbits(7)
            w = 0x0080 | rng.getrandbits(3)
            s = (rng.getrandbits(1) << 31) | 0x00800000 | rng.getrandbits(3)
        assert gm.pe_step(a, w, s) == ref_step(a, w, s), (hex(a), hex(w), hex(s))


def test_random_against_float32_cast():
    rng = random.Random(12)
    checked = 0
    for _ in range(40000):
        a = (rng.getrandbits(1) << 15) | (rng.randint(110, 144) << 7) | rng.getrandbits(7)
        w = (rng.getrandbits(1) << 15) | (rng.randint(110, 144) << 7) | rng.getrandbits(7)
        s = random_fp32(rng, a, w)
        if (s >> 23) & 0xFF in (0, 0xFF):
            continue
        af, wf, sf = (struct.unpack(">f", struct.pack(">I", x))[0] for x in (a << 16, w << 16, s))
        total = af * wf + sf
        # the C cast to float rounds to nearest even, so use it where the double is exact
        if total == 0 or Fraction(total) != Fraction(af) * Fraction(wf) + Fraction(sf):
            continue
        if not 2.0**-126 <= abs(total) < 2.0**127:
            continue
        assert gm.pe_step(a, w, s) == fp32_of(total), (hex(a), hex(w), hex(s))
        checked += 1
    assert checked > 20000


def test_sizes_follow_pe_cols():
    assert gm.COLS == 4 * gm.PE_COLS and gm.SOUTH_BITS == 32 * gm.COLS
    stride = gm.OPERAND_STRIDE
    assert stride & (stride - 1) == 0
    assert gm.BEAT_BYTES * gm.COLS <= stride < 2 * gm.BEAT_BYTES * gm.COLS


def test_column_order_and_packing():
    cols = gm.COLS

    # row r, column c weight r + 1, so column c sums 1 + 2 + ... + 8
    operand = [gm.join_beat([bf16_of(r + 1.0) for r in range(8)], 16) for _ in range(cols)]
    act = gm.join_beat([ONE] * 8, 16)
    south = gm.south_data(act, operand)
    assert south >> gm.SOUTH_BITS == 0
    assert gm.split_beat(south, cols, 32) == [fp32_of(36.0)] * cols

    # only row 3 active, column c weight c + 1
    operand = [gm.join_beat([bf16_of(c + 1.0) if r == 3 else 0 for r in range(8)], 16) for c in range(cols)]
    act = gm.join_beat([ONE if r == 3 else 0 for r in range(8)], 16)
    assert gm.split_beat(gm.south_data(act, operand), cols, 32) == [fp32_of(c + 1.0) for c in range(cols)]


def test_column_rounds_every_row():
    # 2**24 then seven ones: each step ties and stays at 2**24, though the exact sum is 2**24 + 7
    acts = [bf16_of(2.0**24)] + [ONE] * 7
    assert gm.column_sum(acts, [ONE] * 8) == fp32_of(2.0**24)
    # tiny products are flushed row by row
    assert gm.column_sum([bf16_of(2.0**-127)] * 8, [ONE] * 8) == 0
    rng = random.Random(13)
    for _ in range(2000):
        acts = [random_bf16(rng) for _ in range(8)]
        weights = [random_bf16(rng) for _ in range(8)]
        assert gm.column_sum(acts, weights) == ref_column(acts, weights)


# List build

def words_of(pairs, reserved=0):
    return [gm.asg_word(t, e, last=i == len(pairs) - 1, reserved=reserved) for i, (t, e) in enumerate(pairs)]


def test_list_build_hand_example():
    # four experts, three token blocks, top-2
    blocks = gm.build_list(words_of([(0, 2), (0, 0), (1, 3), (1, 2), (2, 0), (2, 2)]))
    assert blocks.blocks == 6 and blocks.errors == 0 and blocks.words_taken == 6
    # counts 2, 0, 3, 1, so rowptr is 0, 2, 2, 5
    assert blocks.expert_counts()[:4] == [2, 0, 3, 1]
    assert [e.slot for e in blocks.arrival_list] == [2, 0, 5, 3, 1, 4]
    assert [(e.token_block, e.expert, e.arrival) for e in blocks.row_list] == [
        (0, 0, 1), (2, 0, 4), (0, 2, 0), (1, 2, 3), (2, 2, 5), (1, 3, 2)]

    stride = gm.OPERAND_STRIDE
    row = gm.walk(blocks, gm.ORDER_ROW, 0x1000)
    assert [b.base for b in row] == [0x1000 + stride * e for e in (0, 0, 2, 2, 2, 3)]
    col = gm.walk(blocks, gm.ORDER_COLUMN, 0x8000)
    assert [b.base for b in col] == [0x8000 + stride * s for s in (2, 0, 5, 3, 1, 4)]
    assert col[0].addresses == tuple(0x8000 + 2 * stride + 16 * c for c in range(gm.COLS))


def test_reserved_bits_ignored():
    plain = gm.build_list(words_of([(5, 1), (5, 63), (6, 0)]))
    noisy = gm.build_list(words_of([(5, 1), (5, 63), (6, 0)], reserved=0x1FF))
    assert plain == noisy


def test_order_error():
    words = words_of([(3, 1), (5, 2), (4, 1), (5, 0), (2, 2), (5, 3)])
    blocks = gm.build_list(words)
    assert blocks.errors == gm.ERR_ORDER
    assert [(e.token_block, e.expert) for e in blocks.arrival_list] == [(3, 1), (5, 2), (5, 0), (5, 3)]
    assert [e.slot for e in blocks.arrival_list] == [1, 2, 0, 3]


def test_dropped_last_ends_intake():
    words = words_of([(3, 1), (7, 2), (4, 1)]) + words_of([(9, 9)])
    blocks = gm.build_list(words)
    assert blocks.words_taken == 3 and blocks.blocks == 2 and blocks.errors == gm.ERR_ORDER


def test_overflow_error():
    pairs = [(t, t % 5) for t in range(260)]
    blocks = gm.build_list(words_of(pairs))
    assert blocks.blocks == 256 and blocks.errors == gm.ERR_OVERFLOW and blocks.words_taken == 260
    assert [e.token_block for e in blocks.arrival_list] == list(range(256))
    assert blocks.expert_counts()[:5] == [52, 51, 51, 51, 51]
    assert [e.slot for e in blocks.arrival_list[:6]] == [0, 52, 103, 154, 205, 1]


def test_overflow_hides_order():
    # a full list drops the next word for overflow only, even when it is also out of order
    pairs = [(t, t % 7) for t in range(100, 356)] + [(5, 3)]
    blocks = gm.build_list(words_of(pairs))
    assert blocks.blocks == 256 and blocks.errors == gm.ERR_OVERFLOW and blocks.words_taken == 257
    assert [e.token_block for e in blocks.arrival_list] == list(range(100, 356))

    # the same words after an early order drop set both bits
    pairs = [(100, 1), (99, 2)] + pairs[1:]
    blocks = gm.build_list(words_of(pairs))
    assert blocks.blocks == 256 and blocks.errors == gm.ERR_ORDER | gm.ERR_OVERFLOW


def test_duplicate_pairs_are_separate_blocks():
    blocks = gm.build_list(words_of([(1, 4), (1, 4), (1, 4)]))
    assert [(e.arrival, e.slot) for e in blocks.arrival_list] == [(0, 0), (1, 1), (2, 2)]


def test_stream_without_last_is_refused():
    with pytest.raises(ValueError):
        gm.build_list([gm.asg_word(1, 1)])


# Walk

def test_walk_address_wraps():
    blocks = gm.build_list(words_of([(0, 63), (1, 0)]))
    opbase = (1 << 40) - 16 - 63 * gm.OPERAND_STRIDE
    row = gm.walk(blocks, gm.ORDER_ROW, opbase)
    assert row[0].entry.expert == 0 and row[0].addresses[0] == opbase
    assert row[1].base == 0xFF_FFFF_FFF0
    assert row[1].addresses[1] == 0 and row[1].addresses[-1] == 16 * (gm.COLS - 2)
    assert [b.entry.slot for b in gm.walk(blocks, gm.ORDER_COLUMN, 0)] == [1, 0]


def test_south_stream_blocks():
    blocks = gm.build_list(words_of([(0, 1), (1, 0)]))
    walk = gm.walk(blocks, gm.ORDER_ROW, 0)
    memory = {gm.OPERAND_STRIDE * e + 16 * c: gm.join_beat([bf16_of(1.0 + e)] * 8, 16)
              for e in (0, 1) for c in range(gm.COLS)}
    act = gm.join_beat([ONE] * 8, 16)
    west = [(0, act), (1, act), (1, act), (1, act)]
    south = gm.south_stream(walk, west, memory)
    # block 0 is expert 0 (weights 1), block 1 expert 1 (weights 2); the last west block waits
    assert [last for last, _ in south] == [0, 1, 1]
    sums = [fp32_of(8.0)] * 2 + [fp32_of(16.0)]
    assert [gm.split_beat(d, gm.COLS, 32) for _, d in south] == [[x] * gm.COLS for x in sums]
    with pytest.raises(ValueError):
        gm.south_stream(walk, west[:2], memory)


# Generated vector cases

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER, path
    return lines[1:]


def load_case(name, root=CASES_DIR):
    folder = root / name
    if not folder.is_dir():
        pytest.fail(f"missing vector case {folder}")
    files = {p.stem: read_hex(p) for p in folder.glob("*.hex")}
    widths = {"cfg": 8, "asg": 8, "oprow": 32, "opcol": 32, "west_row": 33, "west_col": 33,
              "south_row": gen_cases.SOUTH_DIGITS, "south_col": gen_cases.SOUTH_DIGITS,
              "addr_row": 10, "addr_col": 10,
              "blocks_row": 8, "blocks_col": 8}
    assert sorted(files) == sorted(widths)
    for stem, width in widths.items():
        assert all(len(line) == width for line in files[stem]), stem
    return {stem: [int(line, 16) for line in lines] for stem, lines in files.items()}


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_is_consistent(name):
    check_case(name, CASES_DIR)


def check_case(name, root):
    data = load_case(name, root)
    cfg = data["cfg"]
    assert len(cfg) == 11
    assert len(data["oprow"]) == gm.EXPERTS * gm.COLS and len(data["opcol"]) == gm.MAX_BLOCKS * gm.COLS
    assert cfg[0] == len(data["asg"])
    opbase = {"row": cfg[3] | cfg[4] << 32, "col": cfg[5] | cfg[6] << 32}

    blocks = gm.build_list(data["asg"])
    assert blocks.words_taken == cfg[0]
    assert (blocks.blocks, blocks.errors, cfg[10]) == (cfg[1], cfg[2], cfg[1])
    assert max(blocks.expert_counts()) == cfg[9]

    for walk_name, order, region, index_field in (("row", gm.ORDER_ROW, "oprow", "expert"),
                                                  ("col", gm.ORDER_COLUMN, "opcol", "slot")):
        walk = gm.walk(blocks, order, opbase[walk_name])
        lines = data[f"blocks_{walk_name}"]
        assert len(lines) == len(walk) == cfg[1]
        assert [(line >> 24, line >> 16 & 0xFF, line >> 8 & 0xFF) for line in lines] == [
            (b.entry.expert, b.entry.slot, b.entry.arrival) for b in walk]
        assert data[f"addr_{walk_name}"] == [a for b in walk for a in b.addresses]

        west = [(w >> 128, w & ((1 << 128) - 1)) for w in data[f"west_{walk_name}"]]
        assert len(west) == cfg[7 if walk_name == "row" else 8]
        west_blocks, tail = gm.split_blocks(west)
        assert tail == [] and len(west_blocks) == len(walk)
        assert [len(tokens) for tokens in west_blocks] == [line & 0xFF for line in lines]

        south = data[f"south_{walk_name}"]
        assert len(south) == len(west)
        assert [s >> gm.SOUTH_BITS for s in south] == [last for last, _ in west]

        # recompute with the independent reference, all of the small cases and a sample of the workload
        rng = random.Random(name)
        token = 0
        for block, tokens in zip(walk, west_blocks):
            index = getattr(block.entry, index_field)
            operand = data[region][index * gm.COLS:(index + 1) * gm.COLS]
            for act in tokens:
                if name != "workload" or rng.random() < 0.05:
                    acts = gm.split_beat(act, 8, 16)
                    expect = [ref_column(acts, gm.split_beat(beat, 8, 16)) for beat in operand]
                    assert gm.split_beat(south[token], gm.COLS, 32) == expect, (walk_name, token)
                token += 1


def test_case_intent():
    workload = gm.build_list(load_case("workload")["asg"])
    assert workload.blocks == 40 and sorted(workload.expert_counts())[-1] == 16
    assert workload.expert_counts().count(0) >= 40

    mixed = load_case("mixed")
    blocks = gm.build_list(mixed["asg"])
    pairs = [(e.token_block, e.expert) for e in blocks.arrival_list]
    assert len(set(pairs)) < len(pairs) and blocks.errors == 0
    assert sum(1 for line in mixed["blocks_row"] if line & 0xFF == 1) >= 4

    errors = load_case("errors")
    assert len(errors["asg"]) == 300 and errors["cfg"][1:3] == [256, gm.ERR_OVERFLOW]
    assert errors["asg"][-1] >> 31 == 1 and all(w >> 31 == 0 for w in errors["asg"][:-1])

    # column addresses wrap past 2**40 inside a block in mixed, and carry into bit 32 in errors
    addresses = mixed["addr_col"]
    per_block = [addresses[i:i + gm.COLS] for i in range(0, len(addresses), gm.COLS)]
    assert any(block != sorted(block) for block in per_block)
    assert {a >> 32 for a in errors["addr_col"]} == {0, 1}

    # the first 256 words are kept in order, and words after them come in and out of order
    token_blocks = [word & 0xFFFF for word in errors["asg"]]
    kept = token_blocks[:256]
    late = token_blocks[256:]
    assert kept == sorted(kept)
    assert any(t < kept[-1] for t in late) and any(t >= kept[-1] for t in late)
    assert late[-1] < kept[-1]

    small = gm.build_list(load_case("small")["asg"])
    assert small.blocks == 6 and {e.expert for e in small.arrival_list} == {0, 1, 2, 63}
    assert small.errors == gm.ERR_ORDER and small.words_taken == 7


def test_cases_up_to_date(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for name in gen_cases.CASES:
        fresh = sorted(p.name for p in (tmp_path / name).iterdir())
        committed = sorted(p.name for p in (CASES_DIR / name).glob("*.hex"))
        assert fresh == committed, name
        for file in fresh:
            assert (tmp_path / name / file).read_bytes() == (CASES_DIR / name / file).read_bytes(), f"{name}/{file}"


# Four PE columns, the derivative gemm_engine_c4
# The workload case is left out for its run time. The derivative's workload runs use it.

FOUR_COLUMN_CASES = ["mixed", "errors", "small"]


@pytest.fixture
def four_columns():
    gen_cases.set_pe_cols(4)
    yield
    gen_cases.set_pe_cols(5)


@pytest.fixture(scope="module")
def four_column_cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases_c4")
    gen_cases.main(["--pe-cols", "4", "--out", str(folder), *FOUR_COLUMN_CASES])
    gen_cases.set_pe_cols(5)
    return folder


def test_four_column_sizes(four_columns):
    assert (gm.COLS, gm.SOUTH_BITS, gm.OPERAND_STRIDE) == (16, 512, 256)
    assert (gen_cases.ROW_LINES, gen_cases.SOUTH_DIGITS) == (1024, 129)
    test_sizes_follow_pe_cols()


@pytest.mark.parametrize("name", FOUR_COLUMN_CASES)
def test_four_column_case_is_consistent(four_column_cases, four_columns, name):
    check_case(name, four_column_cases)


def test_released_sizes_after_four_columns(four_columns):
    gen_cases.set_pe_cols(5)
    assert (gm.COLS, gm.SOUTH_BITS, gm.OPERAND_STRIDE, gen_cases.ROW_LINES) == (20, 640, 512, 1280)
