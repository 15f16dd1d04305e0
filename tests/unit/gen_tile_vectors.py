"""Write tokens, block weights and expected column sums for the array test."""

import argparse
import random

from fma_golden import step

ROWS = 8


def random_bf16(rng):
    roll = rng.random()
    if roll < 0.01:
        return rng.choice([0x0000, 0x8000, 0x0011, 0x7F80, 0xFF80, 0x7FC0])
    return (rng.getrandbits(1) << 15) | (rng.randint(110, 140) << 7) | rng.getrandbits(7)


def random_fp32(rng):
    if rng.random() < 0.05:
        return rng.choice([0x00000000, 0x80000000])
    return (rng.getrandbits(1) << 31) | (rng.randint(110, 140) << 23) | rng.getrandbits(23)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tokens", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--columns", type=int, default=16)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    cols = args.columns

    # Blocks of 1 to 40 tokens, with some single-token blocks for tight bank swaps
    blocks = []
    while sum(blocks) < args.tokens:
        blocks.append(rng.choice([1, 2, rng.randint(3, 40), rng.randint(3, 40)]))
    blocks[-1] -= sum(blocks) - args.tokens

    weights = [[[random_bf16(rng) for _ in range(cols)] for _ in range(ROWS)]
               for _ in blocks]

    with open(args.prefix + "_weights.hex", "w") as out:
        for block in weights:
            for row in block:
                for weight in row:
                    out.write(f"{weight:04x}\n")

    with open(args.prefix + "_tokens.hex", "w") as tokens, \
         open(args.prefix + "_init.hex", "w") as inits, \
         open(args.prefix + "_expect.hex", "w") as expects:
        for block, length in enumerate(blocks):
            for _ in range(length):
                acts = [random_bf16(rng) for _ in range(ROWS)]
                init = [random_fp32(rng) for _ in range(cols)]
                sums = []
                for col in range(cols):
                    value = init[col]
                    for row in range(ROWS):
                        value = step(acts[row], weights[block][row][col], value)
                    sums.append(value)
                act_word = "".join(f"{a:04x}" for a in reversed(acts))
                tokens.write(f"{block:04x}{act_word}\n")
                inits.write("".join(f"{s:08x}" for s in reversed(init)) + "\n")
                expects.write("".join(f"{s:08x}" for s in reversed(sums)) + "\n")

    print(f"{args.tokens} tokens in {len(blocks)} blocks")


if __name__ == "__main__":
    main()
