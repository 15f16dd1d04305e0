"""Bit-exact reference model of the Erythrite-GEMM engine."""

from dataclasses import dataclass
from typing import Mapping, Sequence

PE_COLS = 5

# Array and operand sizes
ROWS = 8
BEAT_BYTES = 16
MAX_BLOCKS = 256
EXPERTS = 64
ADDR_MASK = (1 << 40) - 1

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

ERR_ORDER = 1
ERR_OVERFLOW = 2

ORDER_ROW = 0
ORDER_COLUMN = 1


# Sizes that follow from the PE columns of a tile
# They are module globals, so a caller that keeps a copy of one must take it again after a change.

def set_pe_cols(pe_cols):
    global PE_COLS, COLS, OPERAND_STRIDE, SOUTH_BITS
    PE_COLS = pe_cols
    COLS = 4 * pe_cols
    OPERAND_STRIDE = 1 << (BEAT_BYTES * COLS - 1).bit_length()
    SOUTH_BITS = 32 * COLS


set_pe_cols(PE_COLS)


# Decoded operands

@dataclass(frozen=True)
class Value:
    kind: str  # "zero", "finite", "inf" or "nan"
    sign: int
    mant: int = 0
    exp: int = 0  # finite value is (-1)**sign * mant * 2**exp


def _decode(bits, exp_bits, frac_bits):
    sign = bits >> (exp_bits + frac_bits)
    exp_field = (bits >> frac_bits) & ((1 << exp_bits) - 1)
    frac = bits & ((1 << frac_bits) - 1)
    exp_max = (1 << exp_bits) - 1
    bias = (1 << (exp_bits - 1)) - 1

    # subnormals read as zero of their sign
    if exp_field == 0:
        return Value("zero", sign)
    if exp_field == exp_max:
        return Value("nan", sign) if frac else Value("inf", sign)
    return Value("finite", sign, (1 << frac_bits) | frac, exp_field - bias - frac_bits)


def decode_bf16(bits):
    return _decode(bits & 0xFFFF, 8, 7)


def decode_fp32(bits):
    return _decode(bits & 0xFFFFFFFF, 8, 23)


# Rounding to FP32

def round_to_fp32(sign, mant, exp):
    """FP32 bits of (-1)**sign * mant * 2**exp for mant > 0."""
    width = mant.bit_length()
    if width > 24:
        shift = width - 24
        kept = mant >> shift
        rest = mant & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        mant = kept
        exp += shift
    else:
        mant <<= 24 - width
        exp -= 24 - width

    # mant is now in [2**23, 2**24), so the leading bit has weight 2**(exp + 23)
    lead = exp + 23
    if lead >= 128:
        return NEG_INF if sign else POS_INF
    if lead < -126:
        return NEG_ZERO if sign else POS_ZERO
    return (sign << 31) | ((lead + 127) << 23) | (mant - (1 << 23))


# One PE step

def pe_step(act, weight, psum):
    """s_out for BF16 act and weight and FP32 psum, all given as bit patterns."""
    a = decode_bf16(act)
    w = decode_bf16(weight)
    s = decode_fp32(psum)

    # NaN inputs
    if "nan" in (a.kind, w.kind, s.kind):
        return QNAN

    # Product
    p_sign = a.sign ^ w.sign
    if a.kind == "inf" or w.kind == "inf":
        if a.kind == "zero" or w.kind == "zero":
            return QNAN
        p = Value("inf", p_sign)
    elif a.kind == "zero" or w.kind == "zero":
        p = Value("zero", p_sign)
    else:
        p = Value("finite", p_sign, a.mant * w.mant, a.exp + w.exp)

    # Infinities
    if p.kind == "inf" and s.kind == "inf":
        return QNAN if p.sign != s.sign else (NEG_INF if p.sign else POS_INF)
    if p.kind == "inf" or s.kind == "inf":
        sign = p.sign if p.kind == "inf" else s.sign
        return NEG_INF if sign else POS_INF

    # Exact sum
    terms = [v for v in (p, s) if v.kind == "finite"]
    if not terms:
        return NEG_ZERO if p.sign and s.sign else POS_ZERO
    base = min(v.exp for v in terms)
    total = sum((-1 if v.sign else 1) * (v.mant << (v.exp - base)) for v in terms)
    if total == 0:
        return POS_ZERO
    return round_to_fp32(int(total < 0), abs(total), base)


def column_sum(acts, weights):
    """Sum of one array column: rows 0 to 7 in order, starting from +0.0."""
    psum = POS_ZERO
    for act, weight in zip(acts, weights, strict=True):
        psum = pe_step(act, weight, psum)
    return psum


# Beat packing

def split_beat(beat, count, width):
    mask = (1 << width) - 1
    return [(beat >> (width * i)) & mask for i in range(count)]


def join_beat(fields, width):
    beat = 0
    for i, field in enumerate(fields):
        beat |= field << (width * i)
    return beat


def south_data(west_data, operand_beats):
    """South data (32 bits per column) for one 128-bit token beat and a block's operand beats."""
    acts = split_beat(west_data, ROWS, 16)
    sums = [column_sum(acts, split_beat(operand_beats[c], ROWS, 16)) for c in range(COLS)]
    return join_beat(sums, 32)


# List build

def asg_word(token_block, expert, last=False, reserved=0):
    return (int(last) << 31) | ((reserved & 0x1FF) << 22) | ((expert & 0x3F) << 16) | (token_block & 0xFFFF)


@dataclass(frozen=True)
class Entry:
    arrival: int
    token_block: int
    expert: int
    slot: int


@dataclass(frozen=True)
class BlockList:
    arrival_list: tuple  # column-ordered list: kept words in arrival order, with slots
    errors: int
    words_taken: int

    @property
    def blocks(self):
        return len(self.arrival_list)

    @property
    def row_list(self):
        return tuple(sorted(self.arrival_list, key=lambda entry: entry.slot))

    def expert_counts(self):
        counts = [0] * EXPERTS
        for entry in self.arrival_list:
            counts[entry.expert] += 1
        return counts


def build_list(words: Sequence[int]) -> BlockList:
    """Take words up to and including the first with LAST set."""
    kept = []
    errors = 0
    taken = 0
    for word in words:
        taken += 1
        last = (word >> 31) & 1
        expert = (word >> 16) & 0x3F
        token_block = word & 0xFFFF

        # Drop rules
        if len(kept) == MAX_BLOCKS:
            errors |= ERR_OVERFLOW
        elif kept and token_block < kept[-1][0]:
            errors |= ERR_ORDER
        else:
            kept.append((token_block, expert))
        if last:
            break
    else:
        raise ValueError("assignment stream ends without a LAST word")

    # Slots by exclusive prefix scan
    counts = [0] * EXPERTS
    for _, expert in kept:
        counts[expert] += 1
    rowptr = [0] * EXPERTS
    for e in range(1, EXPERTS):
        rowptr[e] = rowptr[e - 1] + counts[e - 1]

    fill = [0] * EXPERTS
    entries = []
    for arrival, (token_block, expert) in enumerate(kept):
        entries.append(Entry(arrival, token_block, expert, rowptr[expert] + fill[expert]))
        fill[expert] += 1
    return BlockList(tuple(entries), errors, taken)


# Walk

@dataclass(frozen=True)
class WalkBlock:
    entry: Entry
    base: int

    @property
    def addresses(self):
        return tuple((self.base + BEAT_BYTES * c) & ADDR_MASK for c in range(COLS))


def walk(block_list: BlockList, order: int, opbase: int):
    """Blocks of a walk in walk order, each with its operand base."""
    if order == ORDER_ROW:
        return [WalkBlock(e, (opbase + OPERAND_STRIDE * e.expert) & ADDR_MASK) for e in block_list.row_list]
    if order == ORDER_COLUMN:
        return [WalkBlock(e, (opbase + OPERAND_STRIDE * e.slot) & ADDR_MASK) for e in block_list.arrival_list]
    raise ValueError(f"bad ORDER {order}")


def split_blocks(west):
    """Group (last, data) west beats into blocks at each last beat."""
    blocks, current = [], []
    for last, data in west:
        current.append(data)
        if last:
            blocks.append(current)
            current = []
    return blocks, current


def south_stream(walk_blocks, west, memory: Mapping[int, int]):
    """Expected (last, data) south beats of a walk.

    Beats of the west stream past block N - 1 are left for a later walk and
    produce nothing here.
    """
    blocks, _ = split_blocks(west)
    if len(blocks) < len(walk_blocks):
        raise ValueError(f"west stream holds {len(blocks)} blocks, walk needs {len(walk_blocks)}")

    south = []
    for block, tokens in zip(walk_blocks, blocks):
        operand = [memory[addr] for addr in block.addresses]
        for i, data in enumerate(tokens):
            south.append((int(i == len(tokens) - 1), south_data(data, operand)))
    return south
