#!/usr/bin/env python3
"""Feed points of the chip's bumps on the engine's M9 straps, as sign-off's [power] sources."""

import argparse
import re
import sys

# Each rail has a 16 um pad on a 50 um grid. VDD pads sit at (25 + 50i, 25 + 50j) um from the
# engine's origin and VSS pads halfway between them, so the two rails form a checkerboard.
PITCH = 50.0
PAD = 16.0
FIRST = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}

# Feed points along each strap under a pad, from one pad edge to the other
POINTS_PER_STRAP = 5


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("bump_sources: the DEF has no special nets")
    straps = {}
    for block in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps.setdefault(net, []).append((float(x1) / units, float(width) / units,
                                               min(float(y1), float(y2)) / units,
                                               max(float(y1), float(y2)) / units))
    return die, straps


def sources(die, straps, net):
    points = []
    x0, y0 = FIRST[net]
    cx = x0
    while cx - PAD / 2 < die[2]:
        cy = y0
        while cy - PAD / 2 < die[3]:
            for x, width, bottom, top in straps.get(net, []):
                if abs(x - cx) > (PAD + width) / 2:
                    continue
                for k in range(POINTS_PER_STRAP):
                    y = cy - PAD / 2 + PAD * k / (POINTS_PER_STRAP - 1)
                    if bottom <= y <= top and die[1] <= y <= die[3]:
                        points.append((x, y))
            cy += PITCH
        cx += PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    lines = [
        "# Bump feed points of the gemm_engine grid, written by scripts/bump_sources.py from the",
        "# routed DEF. Generated; run the script again when the M9 straps or the outline change.",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = sources(die, straps, net)
        if not points:
            sys.exit(f"bump_sources: no M9 strap of {net} lies under a bump")
        body = ",\n    ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n    {body},\n]")
        print(f"{net}: {len(points)} feed points")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
